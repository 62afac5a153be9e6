// Completion tag state, one tag group

module kamenz_tag_state (
    input  wire         clk,
    input  wire         rst,
    input  wire         line_valid,
    input  wire [15:0]  line_high,
    input  wire [15:0]  line_low,
    input  wire         line_poison,
    input  wire [1:0]   write_done_valid,
    input  wire [15:0]  write_done_row,
    input  wire [1:0]   error_valid,
    input  wire [15:0]  error_row,
    input  wire         clear_valid,
    input  wire [7:0]   clear_row,
    output wire [255:0] ready,
    input  wire [7:0]   lookup_row,
    output wire         lookup_no_data,
    output wire         lookup_detail
);

    function automatic [15:0] one_hot;
        input       valid;
        input [3:0] value;
        begin
            one_hot = 16'd0;
            one_hot[value] = valid;
        end
    endfunction

    // Rows from two predecoded nibbles
    function automatic [255:0] row_select;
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

    // Register the written line's row, which comes decoded from the staging FIFO heads, and
    // set it ready one cycle after the bank write. The bank grant and the fanout to 256 rows
    // do not fit in one cycle across the die, and the line is in its bank by then anyway.
    reg        written_valid;
    reg [15:0] written_high;
    reg [15:0] written_low;
    reg        written_poison;

    always @(posedge clk) begin
        if (rst) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= line_valid;
        end
    end

    always @(posedge clk) begin
        written_high <= line_high;
        written_low <= line_low;
        written_poison <= line_poison;
    end

    reg [255:0] set_line;
    integer     block;
    always @(*) begin
        for (block = 0; block < 16; block = block + 1) begin
            set_line[16*block +: 16] = written_low & {16{written_valid && written_high[block]}};
        end
    end

    wire [255:0] set_write_done = row_select(write_done_valid[0], write_done_row[7:0])
                                | row_select(write_done_valid[1], write_done_row[15:8]);
    wire [255:0] set_error = row_select(error_valid[0], error_row[7:0])
                           | row_select(error_valid[1], error_row[15:8]);
    wire [255:0] clear = row_select(clear_valid, clear_row);

    // Ready per row, held inverted so that the flop's QN feeds the selector directly
    reg [255:0] ready_inverted;

    always @(posedge clk) begin
        if (rst) begin
            ready_inverted <= {256{1'b1}};
        end else begin
            ready_inverted <= ~(set_line | set_write_done | set_error | (ready & ~clear));
        end
    end

    assign ready = ~ready_inverted;

    // Kind of each row, written when the row is set. One tag has one completion at a
    // time, so no row is set twice in one cycle, nor set while it is ready.
    reg [255:0] no_data;
    reg [255:0] detail;

    always @(posedge clk) begin
        no_data <= (no_data | set_write_done | set_error) & ~set_line;
        detail <= set_error | (set_line & {256{written_poison}}) | (detail & ~(set_line | set_write_done));
    end

    // Read the kind of the row in the read register
    assign lookup_no_data = no_data[lookup_row];
    assign lookup_detail = detail[lookup_row];

endmodule
