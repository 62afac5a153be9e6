// Lowest set bit of 256

module kamenz_find_first (
    input  wire [255:0] request_inverted,
    input  wire [15:0]  block_open,
    output wire         found,
    output wire [7:0]   index
);

    function automatic [3:0] lowest;
        input [15:0] bits;
        integer b;
        begin
            lowest = 4'd0;
            for (b = 15; b >= 0; b = b - 1) begin
                if (bits[b]) begin
                    lowest = b[3:0];
                end
            end
        end
    endfunction

    // Take the requests inverted, which the row masks give at no cost and the search wants
    wire [255:0] request = ~request_inverted;

    // Find the lowest bit in each block of 16, then the lowest open block
    wire [15:0] block_found;
    wire [3:0]  block_index [0:15];

    genvar a;
    generate
        for (a = 0; a < 16; a = a + 1) begin : g_block
            assign block_found[a] = block_open[a] && (|request[16*a +: 16]);
            assign block_index[a] = lowest(request[16*a +: 16]);
        end
    endgenerate

    wire [3:0] block = lowest(block_found);

    assign found = |block_found;
    assign index = {block, block_index[block]};

endmodule
