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
    output wire [3:0]   next_groups,
    output wire         crowded,
    input  wire         pop,
    output reg          write_done_valid,
    output reg  [9:0]   write_done_tag,
    output reg          overflow
);

    // The head sits in registers of its own and three store slots hold the beats behind it,
    // so that the arbiters, the tag state and the banks start from flops
    reg [2:0] used;
    reg [1:0] write_slot;
    reg [1:0] read_slot;
    reg       beat0_poison;

    wire full = (used == 3'd4);
    wire beat_valid = cpl_valid && !cpl_kind;

    // Refuse a beat at a full FIFO even when the head leaves in the same cycle, so that the
    // push does not wait for the bank grant. The overflow bit records the refusal.
    wire push = beat_valid && !full;

    // A beat goes to the head when nothing else is left, and to the store otherwise
    wire empty_after_pop = (used == 3'd0) || ((used == 3'd1) && pop);
    wire to_store = push && !empty_after_pop;
    wire from_store = pop && (used >= 3'd2);
    wire [2:0] used_next = used + {2'd0, push} - {2'd0, pop};

    // Carry beat 0's poison into beat 1, which sets the line's state
    wire line_poison = cpl_beat ? (beat0_poison || cpl_poison) : cpl_poison;

    // Store the bank one-hot, so that the arbiters need no decoder
    wire [2:0]  bank = {cpl_tag[1:0], cpl_beat};
    wire [7:0]  banks = 8'd1 << bank;
    wire [16:0] arriving_head = {line_poison, banks, cpl_tag[9:2]};

    // Store slots: poison, banks, row, data. A slot is written at every push behind a held
    // head, because the slot at the write pointer is free whether or not the head leaves in
    // that cycle, and so the late pop never reaches the slots' clock gates.
    wire [16:0]  slot_head [0:2];
    wire [255:0] slot_data [0:2];

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_slot
            wire slot_clk;
            reg [272:0] value;

            kamenz_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (used != 3'd0) && (write_slot == e)),
                .scan_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= ~{arriving_head, cpl_data};
            end

            assign slot_head[e] = ~value[272:256];
            assign slot_data[e] = ~value[255:0];
        end
    endgenerate

    // Load the head from the arriving beat while at most one beat is held, and from the store
    // at a pop otherwise. With one beat held the head loads only at a pop, so the select
    // comes from the count alone and the late pop reaches only the enable.
    wire        head_load = ((used == 3'd0) && beat_valid) || pop;
    wire        head_from_beat = (used < 3'd2);
    wire [16:0] next_head = head_from_beat ? arriving_head : slot_head[read_slot];
    wire [2:0]  slot_select = {3{!head_from_beat}} & (3'd1 << read_slot);
    wire        head_clk;

    kamenz_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .scan_enable (scan_en),
        .gated_clk   (head_clk)
    );

    // Hold the head's data inverted, so that each flop's QN drives the banks with no inverter
    reg [255:0] head_data_inverted;

    always @(posedge head_clk) begin
        head_data_inverted <= ~(({256{head_from_beat}} & cpl_data)
                              | ({256{slot_select[0]}} & slot_data[0])
                              | ({256{slot_select[1]}} & slot_data[1])
                              | ({256{slot_select[2]}} & slot_data[2]));
        head_poison <= next_head[16];
        head_banks <= next_head[15:8];
        head_row <= next_head[7:0];
        head_high <= 16'd1 << next_head[7:4];
        head_low <= 16'd1 << next_head[3:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= !empty_after_pop || push;
        end
    end

    // Count, slot pointers modulo 3 and the waited flag. A beat that comes up from the store
    // has already waited behind the head, so it starts as waited. Otherwise a port with beats
    // held loses every tie to newer beats of the other ports, and its FIFO fills.
    always @(posedge clk) begin
        if (rst) begin
            used <= 3'd0;
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            head_waited <= 1'b0;
        end else begin
            used <= used_next;
            if (to_store) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
            if (from_store) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end
            head_waited <= (head_valid && !pop) || from_store;
        end
    end

    assign head_data = ~head_data_inverted;

    // Crowded comes from a register of its own, set from the next count, so that the eight bank
    // arbiters start from a flop and not from a compare behind the count. It equals (used >= 3) at
    // every edge.
    reg        crowded_q;

    always @(posedge clk) begin
        if (rst) begin
            crowded_q <= 1'b0;
        end else begin
            crowded_q <= (used_next >= 3'd3);
        end
    end

    assign crowded = crowded_q;

    // Tag group of the beat behind the head
    wire [7:0] next_banks = slot_head[read_slot][15:8];

    assign next_groups[0] = (used >= 3'd2) && (next_banks[0] || next_banks[1]);
    assign next_groups[1] = (used >= 3'd2) && (next_banks[2] || next_banks[3]);
    assign next_groups[2] = (used >= 3'd2) && (next_banks[4] || next_banks[5]);
    assign next_groups[3] = (used >= 3'd2) && (next_banks[6] || next_banks[7]);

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
