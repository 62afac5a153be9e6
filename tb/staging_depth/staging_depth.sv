// Staging depth proof harness

module staging_depth (
    input wire         clk,
    input wire         rst,
    input wire [3:0]   cpl_valid,
    input wire [39:0]  cpl_tag,
    input wire [3:0]   cpl_beat,
    input wire [3:0]   cpl_kind,
    input wire         ha_cpl_ready
);

    wire         staging_overflow;
    wire         ha_cpl_valid;
    wire [529:0] ha_cpl_data;

    // Beat data and poison never decide a grant or a launch, so they are tied to 0
    kamenz_cpl_buffer u_buffer (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .cpl_valid        (cpl_valid),
        .cpl_data         (1024'd0),
        .cpl_tag          (cpl_tag),
        .cpl_beat         (cpl_beat),
        .cpl_kind         (cpl_kind),
        .cpl_poison       (4'd0),
        .error_valid      (2'd0),
        .error_tag        (20'd0),
        .ha_cpl_valid     (ha_cpl_valid),
        .ha_cpl_ready     (ha_cpl_ready),
        .ha_cpl_data      (ha_cpl_data),
        .staging_overflow (staging_overflow)
    );

    // Track each port's last response and an open read
    reg [3:0] last_valid;
    reg [3:0] open_read;
    reg [7:0] open_group;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_link
            always @(posedge clk) begin
                if (rst) begin
                    last_valid[p] <= 1'b0;
                    open_read[p] <= 1'b0;
                end else begin
                    last_valid[p] <= cpl_valid[p];
                    if (cpl_valid[p]) begin
                        open_read[p] <= !cpl_kind[p] && !cpl_beat[p];
                    end
                end
            end

            always @(posedge clk) begin
                if (cpl_valid[p] && !cpl_kind[p] && !cpl_beat[p]) begin
                    open_group[2*p +: 2] <= cpl_tag[10*p +: 2];
                end
            end

            // Keep the link-layer rules: one response in two cycles, and beat 1 of a read as the
            // port's next response after its beat 0, with the same tag group
            always @(*) begin
                if (last_valid[p]) begin
                    assume (!cpl_valid[p]);
                end
                if (cpl_valid[p] && open_read[p]) begin
                    assume (!cpl_kind[p] && cpl_beat[p] && cpl_tag[10*p +: 2] == open_group[2*p +: 2]);
                end
                if (cpl_valid[p] && !open_read[p]) begin
                    assume (cpl_kind[p] || !cpl_beat[p]);
                end
            end
        end
    endgenerate

    // Start in reset, then never reset again
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume (rst == !started);
        if (started) begin
            assert (!staging_overflow);
        end
    end

    // Yosys reads no hierarchical references, so these wires stay undriven here and probes.ys
    // ties them to the flattened buffer. The script then fails on any probe left undriven.
    (* keep *) wire [11:0] probe_used;
    (* keep *) wire [7:0]  probe_read_slot;
    (* keep *) wire [7:0]  probe_write_slot;
    (* keep *) wire [95:0] probe_slot_banks;
    (* keep *) wire [15:0] probe_last;
    (* keep *) wire [3:0]  probe_head_valid;
    (* keep *) wire [31:0] probe_head_banks;
    (* keep *) wire [3:0]  probe_head_waited;
    (* keep *) wire [3:0]  probe_crowded;
    (* keep *) wire [3:0]  probe_pop;
    (* keep *) wire [3:0]  probe_overflow;
    (* keep *) wire        probe_read_valid;
    (* keep *) wire [1:0]  probe_read_group;

`ifdef INVARIANTS
    function one_hot(input [7:0] banks);
        one_hot = (banks != 8'd0) && ((banks & (banks - 8'd1)) == 8'd0);
    endfunction

    function even_bank(input [7:0] banks);
        even_bank = |(banks & 8'h55);
    endfunction

    function [1:0] group_of(input [7:0] banks);
        group_of = {|banks[7:4], |banks[7:6] || |banks[3:2]};
    endfunction

    // Beat 1 of the same group follows beat 0, and any beat 0 follows beat 1
    function follows(input [7:0] before, input [7:0] after);
        follows = one_hot(after) && (even_bank(before) ? (after == (before << 1)) : even_bank(after));
    endfunction

    // Staging FIFO invariants
    wire [3:0] ready_two;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_fifo
            wire [2:0] used = probe_used[3*p +: 3];
            wire [1:0] read_slot = probe_read_slot[2*p +: 2];
            wire [1:0] write_slot = probe_write_slot[2*p +: 2];
            wire [7:0] head = probe_head_banks[8*p +: 8];
            wire       waited = probe_head_waited[p];

            // The slots hold their beats inverted
            wire [7:0] slot_0 = ~probe_slot_banks[24*p +: 8];
            wire [7:0] slot_1 = ~probe_slot_banks[24*p+8 +: 8];
            wire [7:0] slot_2 = ~probe_slot_banks[24*p+16 +: 8];

            // Order the held beats from the head back
            wire [7:0] second = (read_slot == 2'd0) ? slot_0 : (read_slot == 2'd1) ? slot_1 : slot_2;
            wire [7:0] third = (read_slot == 2'd0) ? slot_1 : (read_slot == 2'd1) ? slot_2 : slot_0;
            wire [7:0] fourth = (read_slot == 2'd0) ? slot_2 : (read_slot == 2'd1) ? slot_0 : slot_1;
            wire [7:0] newest = (used == 3'd1) ? head : (used == 3'd2) ? second : (used == 3'd3) ? third : fourth;

            // Expected write slot, modulo 3
            wire [1:0] stored = (used == 3'd0) ? 2'd0 : used[1:0] - 2'd1;
            wire [2:0] slot_sum = read_slot + stored;
            wire [1:0] expected_write_slot = (slot_sum >= 3'd3) ? slot_sum[1:0] - 2'd3 : slot_sum[1:0];

            // Two beats held and free to take a third in this cycle
            assign ready_two[p] = (used == 3'd2) && !last_valid[p];

            always @(*) begin
                if (started) begin
                    // Check count, flags and pointers against each other
                    assert (probe_head_valid[p] == (used != 3'd0));
                    assert (probe_crowded[p] == (used >= 3'd3));
                    assert (!waited || used != 3'd0);
                    assert (waited || used <= 3'd1);
                    assert (waited || used == 3'd0 || last_valid[p]);
                    assert (read_slot != 2'd3);
                    assert (write_slot == expected_write_slot);
                    assert (!probe_overflow[p]);

                    // Check the beat order against the link rules
                    if (used >= 3'd1) begin
                        assert (one_hot(head));
                        assert (even_bank(newest) ? (open_read[p] && open_group[2*p +: 2] == group_of(newest)) : !open_read[p]);
                    end
                    if (used >= 3'd2) begin
                        assert (follows(head, second));
                    end
                    if (used >= 3'd3) begin
                        assert (follows(second, third));
                    end
                    if (used == 3'd4) begin
                        assert (follows(third, fourth));
                    end

                    // A line read meets only a head that arrived in the cycle before
                    if (probe_read_valid && used != 3'd0 && group_of(head) == probe_read_group) begin
                        assert (used == 3'd1 && !waited);
                    end

                    // Three beats last one cycle, after a push, and the head is written then
                    assert (used <= 3'd3);
                    if (used == 3'd3) begin
                        assert (last_valid[p]);
                        assert (probe_pop[p]);
                    end
                end
            end
        end
    endgenerate

    // Ports that would reach three beats if a beat arrives now
    wire [3:0] ready_two_losing = ready_two & probe_head_valid & ~probe_pop;

    always @(*) begin
        if (started) begin
            assert ((probe_crowded & (probe_crowded - 4'd1)) == 4'd0);
            assert ((ready_two_losing & (ready_two_losing - 4'd1)) == 4'd0);
        end
    end
`endif

endmodule
