// Beat staging FIFO

module kamenz_stage_fifo (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cpl_valid,
    input  wire [255:0] cpl_data,
    input  wire [9:0]   cpl_tag,
    input  wire         cpl_beat,
    input  wire         cpl_kind,
    input  wire         cpl_poison,
    output wire         head_valid,
    output wire [2:0]   head_bank,
    output wire [7:0]   head_row,
    output wire [255:0] head_data,
    output wire         head_poison,
    output reg          head_waited,
    input  wire         pop,
    output reg          write_done_valid,
    output reg  [9:0]   write_done_tag,
    output reg          overflow
);

    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;
    reg       beat0_poison;

    wire beat_valid = cpl_valid && !cpl_kind;
    wire full = (count == 3'd4);
    wire push = beat_valid && (!full || pop);

    // Carry beat 0's poison into beat 1, which sets the line's state
    wire line_poison = cpl_beat ? (beat0_poison || cpl_poison) : cpl_poison;

    // Entries: data, row, bank, poison
    wire [267:0] entries [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [267:0] value;

            kamenz_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == e)),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {line_poison, cpl_tag[1:0], cpl_beat, cpl_tag[9:2], cpl_data};
            end

            assign entries[e] = value;
        end
    endgenerate

    wire [267:0] head = entries[read_pointer];

    assign head_valid = (count != 3'd0);
    assign head_data = head[255:0];
    assign head_row = head[263:256];
    assign head_bank = head[266:264];
    assign head_poison = head[267];

    // Pointers, count and the waited flag
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            head_waited <= 1'b0;
        end else begin
            write_pointer <= write_pointer + push;
            read_pointer <= read_pointer + pop;
            count <= count + push - pop;
            head_waited <= head_valid && !pop;
        end
    end

    // Hold beat 0's poison
    always @(posedge clk) begin
        if (push && !cpl_beat) begin
            beat0_poison <= cpl_poison;
        end
    end

    // Write completions skip the FIFO
    always @(posedge clk) begin
        if (rst) begin
            write_done_valid <= 1'b0;
        end else begin
            write_done_valid <= cpl_valid && cpl_kind;
        end
    end

    always @(posedge clk) begin
        write_done_tag <= cpl_tag;
    end

    // Sticky overflow
    always @(posedge clk) begin
        if (rst) begin
            overflow <= 1'b0;
        end else if (beat_valid && full && !pop) begin
            overflow <= 1'b1;
        end
    end

endmodule
