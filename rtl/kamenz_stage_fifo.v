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
    output reg          head_valid,
    output reg  [7:0]   head_banks,
    output reg  [7:0]   head_row,
    output reg  [15:0]  head_high,
    output reg  [15:0]  head_low,
    output wire [255:0] head_data,
    output reg          head_poison,
    output reg          head_waited,
    input  wire         pop,
    output reg          write_done_valid,
    output reg  [9:0]   write_done_tag,
    output reg          overflow
);

    // Pointers count modulo 8 over four entries, so that fill and empty need no count register
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg       beat0_poison;

    wire [2:0] used = write_pointer - read_pointer;
    wire       full = (used == 3'd4);
    wire       beat_valid = cpl_valid && !cpl_kind;

    // Refuse a beat at a full FIFO even when the head leaves in the same cycle, so that the
    // push does not wait for the bank grant. The overflow bit records the refusal.
    wire push = beat_valid && !full;

    // Carry beat 0's poison into beat 1, which sets the line's state
    wire line_poison = cpl_beat ? (beat0_poison || cpl_poison) : cpl_poison;

    // Store the bank one-hot, so that the arbiters need no decoder
    wire [2:0] bank = {cpl_tag[1:0], cpl_beat};
    wire [7:0] banks = 8'd1 << bank;

    // Entries: poison, banks, row, data
    wire [16:0]  entry_head [0:3];
    wire [255:0] entry_data [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [272:0] value;

            kamenz_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer[1:0] == e)),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {line_poison, banks, cpl_tag[9:2], cpl_data};
            end

            assign entry_head[e] = value[272:256];
            assign entry_data[e] = value[255:0];
        end
    endgenerate

    assign head_data = entry_data[read_pointer[1:0]];

    // Keep the head's bank, row and poison in flops, so that the arbiters and the tag state
    // start from registers. The head comes from the beat arriving when nothing else is left.
    wire [1:0]   next_read = read_pointer[1:0] + 2'd1;
    wire [16:0]  next_stored = entry_head[next_read];
    wire         empty_after_pop = (used == 3'd0) || ((used == 3'd1) && pop);
    wire [16:0]  arriving_head = {line_poison, banks, cpl_tag[9:2]};
    wire [16:0]  next_head = empty_after_pop ? arriving_head : next_stored;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= !empty_after_pop || push;
        end
    end

    always @(posedge clk) begin
        if (empty_after_pop || pop) begin
            head_poison <= next_head[16];
            head_banks <= next_head[15:8];
            head_row <= next_head[7:0];
            head_high <= 16'd1 << next_head[7:4];
            head_low <= 16'd1 << next_head[3:0];
        end
    end

    // Pointers and the waited flag
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            head_waited <= 1'b0;
        end else begin
            write_pointer <= write_pointer + push;
            read_pointer <= read_pointer + pop;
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
        end else if (beat_valid && full) begin
            overflow <= 1'b1;
        end
    end

endmodule
