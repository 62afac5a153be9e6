// Sweeping row pick

module kamenz_row_pick (
    input  wire [255:0] request,
    input  wire [7:0]   start,
    output wire         found,
    output wire [7:0]   index
);

    // Open the blocks from the start block up, and mask the start block below the start row
    wire [15:0]  block_open = {16{1'b1}} << start[7:4];
    wire [15:0]  start_block = 16'd1 << start[7:4];
    wire [15:0]  row_open = {16{1'b1}} << start[3:0];
    wire [255:0] rows;

    genvar a;
    generate
        for (a = 0; a < 16; a = a + 1) begin : g_block
            assign rows[16*a +: 16] = request[16*a +: 16] & (row_open | {16{!start_block[a]}});
        end
    endgenerate

    kamenz_find_first u_first (
        .request_inverted (~rows),
        .block_open       (block_open),
        .found            (found),
        .index            (index)
    );

endmodule
