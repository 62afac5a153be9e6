// Completion tag state, one tag group

module kamenz_tag_state (
    input  wire         clk,
    input  wire         rst,
    input  wire         line_valid,
    input  wire [7:0]   line_row,
    input  wire         line_poison,
    input  wire [1:0]   write_done_valid,
    input  wire [15:0]  write_done_row,
    input  wire [1:0]   error_valid,
    input  wire [15:0]  error_row,
    input  wire         clear_valid,
    input  wire [7:0]   clear_row,
    output reg  [255:0] line_ready,
    output reg  [255:0] no_data,
    output reg  [255:0] detail
);

    function [15:0] one_hot;
        input       valid;
        input [3:0] value;
        begin
            one_hot = 16'd0;
            one_hot[value] = valid;
        end
    endfunction

    // Rows from two predecoded nibbles
    function [255:0] row_select;
        input         valid;
        input [7:0]   row;
        reg   [15:0]  high;
        reg   [15:0]  low;
        integer       a;
        begin
            high = one_hot(valid, row[7:4]);
            low = one_hot(1'b1, row[3:0]);
            for (a = 0; a < 16; a = a + 1) begin
                row_select[16*a +: 16] = low & {16{high[a]}};
            end
        end
    endfunction

    wire [255:0] set_line = row_select(line_valid, line_row);
    wire [255:0] set_write_done = row_select(write_done_valid[0], write_done_row[7:0])
                                | row_select(write_done_valid[1], write_done_row[15:8]);
    wire [255:0] set_error = row_select(error_valid[0], error_row[7:0])
                           | row_select(error_valid[1], error_row[15:8]);
    wire [255:0] clear = row_select(clear_valid, clear_row);
    wire [255:0] set_any = set_line | set_write_done | set_error;

    // State per row
    always @(posedge clk) begin
        if (rst) begin
            line_ready <= 256'd0;
            no_data <= 256'd0;
        end else begin
            line_ready <= set_line | (line_ready & ~clear);
            no_data <= set_write_done | set_error | (no_data & ~clear);
        end
    end

    // Detail is the poison of a line, or 1 for a decode error among no-data completions
    always @(posedge clk) begin
        detail <= (detail & ~set_any) | (set_line & {256{line_poison}}) | set_error;
    end

endmodule
