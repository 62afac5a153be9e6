// Round-robin row pick

module kamenz_row_pick (
    input  wire [255:0] request,
    input  wire [7:0]   last,
    output wire [7:0]   index
);

    // Mark the rows after the last one served
    wire [15:0] high_after;
    wire [15:0] high_same;
    wire [15:0] low_after;
    wire [255:0] after;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 16; a = a + 1) begin : g_nibble
            assign high_after[a] = (a > last[7:4]);
            assign high_same[a] = (a == last[7:4]);
            assign low_after[a] = (a > last[3:0]);
        end
        for (a = 0; a < 16; a = a + 1) begin : g_high
            for (b = 0; b < 16; b = b + 1) begin : g_low
                assign after[16*a+b] = high_after[a] || (high_same[a] && low_after[b]);
            end
        end
    endgenerate

    wire       later_found;
    wire [7:0] later_index;
    wire [7:0] any_index;

    kamenz_find_first u_later (
        .request (request & after),
        .found   (later_found),
        .index   (later_index)
    );

    kamenz_find_first u_any (
        .request (request),
        .found   (),
        .index   (any_index)
    );

    assign index = later_found ? later_index : any_index;

endmodule
