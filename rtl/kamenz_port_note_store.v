// Read note store, 64 x 7 flops

module kamenz_port_note_store (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       write_enable,
    input  wire [5:0] write_row,
    input  wire [6:0] write_note,
    input  wire [5:0] read_row,
    output wire [6:0] read_note
);

    wire [6:0] rows [0:63];

    genvar row;
    generate
        for (row = 0; row < 64; row = row + 1) begin : g_row
            wire       row_clk;
            reg  [6:0] note;

            kamenz_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && (write_row == row)),
                .scan_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                note <= write_note;
            end

            assign rows[row] = note;
        end
    endgenerate

    assign read_note = rows[read_row];

endmodule
