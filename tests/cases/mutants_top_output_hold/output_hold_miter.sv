// Output hold miter

module output_hold_miter (
    // Share the reset, ha_cpl_ready and what the rest of the completion buffer derives from reads
    // with valid set (ready rows, free banks, bank data). Sharing the latter is sound while the
    // two copies agree on those reads, which is asserted below.
    input wire          rst,
    input wire [1023:0] ready,
    input wire [3:0]    banks_free,
    input wire [2047:0] bank_data,
    input wire          ha_cpl_ready,

    // Give each copy its own tag state lookups, because they follow read_row even with no read
    input wire [3:0]    base_no_data,
    input wire [3:0]    base_detail,
    input wire [3:0]    mutant_no_data,
    input wire [3:0]    mutant_detail
);

    // Clock from the solver step, so that the clock gate latch sees both phases
    (* gclk *) wire step;
    reg clk = 1'b0;

    always @(posedge step) begin
        clk <= !clk;
    end

    wire         base_place_free;
    wire [3:0]   base_hold_open;
    wire         base_read_valid;
    wire [1:0]   base_read_group;
    wire [7:0]   base_read_row;
    wire         base_cpl_valid;
    wire [529:0] base_cpl_data;
    wire         mutant_place_free;
    wire [3:0]   mutant_hold_open;
    wire         mutant_read_valid;
    wire [1:0]   mutant_read_group;
    wire [7:0]   mutant_read_row;
    wire         mutant_cpl_valid;
    wire [529:0] mutant_cpl_data;

    // Unmutated copy, with scan_en at 0, since a mutant is judged in the functional mode
    kamenz_line_select u_base_select (
        .clk        (clk),
        .rst        (rst),
        .ready      (ready),
        .group_open (banks_free & base_hold_open),
        .place_free (base_place_free),
        .read_valid (base_read_valid),
        .read_group (base_read_group),
        .read_row   (base_read_row)
    );

    kamenz_cpl_output u_base_output (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .read_valid   (base_read_valid),
        .read_group   (base_read_group),
        .read_row     (base_read_row),
        .read_no_data (base_no_data),
        .read_detail  (base_detail),
        .bank_data    (bank_data),
        .place_free   (base_place_free),
        .group_open   (base_hold_open),
        .ha_cpl_valid (base_cpl_valid),
        .ha_cpl_ready (ha_cpl_ready),
        .ha_cpl_data  (base_cpl_data)
    );

    // Mutated copy
    kamenz_line_select u_mutant_select (
        .clk        (clk),
        .rst        (rst),
        .ready      (ready),
        .group_open (banks_free & mutant_hold_open),
        .place_free (mutant_place_free),
        .read_valid (mutant_read_valid),
        .read_group (mutant_read_group),
        .read_row   (mutant_read_row)
    );

    kamenz_cpl_output u_mutant_output (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .read_valid   (mutant_read_valid),
        .read_group   (mutant_read_group),
        .read_row     (mutant_read_row),
        .read_no_data (mutant_no_data),
        .read_detail  (mutant_detail),
        .bank_data    (bank_data),
        .place_free   (mutant_place_free),
        .group_open   (mutant_hold_open),
        .ha_cpl_valid (mutant_cpl_valid),
        .ha_cpl_ready (ha_cpl_ready),
        .ha_cpl_data  (mutant_cpl_data)
    );

    // Start in reset, and check from the first clock edge that took it
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            checking <= 1'b1;
        end
    end

    always @(*) begin
        if (!checking) begin
            assume (rst);
        end
        if (base_read_row == mutant_read_row) begin
            assume (base_no_data == mutant_no_data && base_detail == mutant_detail);
        end

        if (checking) begin
            // Outputs to the banks, the tag state and the home agent
            assert (base_read_valid == mutant_read_valid);
            if (base_read_valid) begin
                assert (base_read_group == mutant_read_group && base_read_row == mutant_read_row);
            end
            assert (base_cpl_valid == mutant_cpl_valid);
            if (base_cpl_valid) begin
                assert (base_cpl_data == mutant_cpl_data);
            end

            // Selector state. The launch order must be a strict order of the four groups, or the
            // induction step may start where two groups or none come first.
            assert (u_base_select.older == u_mutant_select.older);
            for (int first = 0; first < 4; first++) begin
                for (int second = 0; second < 4; second++) begin
                    if (second != first) begin
                        assert (u_base_select.older[4 * first + second] != u_base_select.older[4 * second + first]);
                        for (int third = 0; third < 4; third++) begin
                            if (third != first && third != second
                                && u_base_select.older[4 * first + second] && u_base_select.older[4 * second + third]) begin
                                assert (u_base_select.older[4 * first + third]);
                            end
                        end
                    end
                end
            end
            assert (u_base_select.candidate_valid == u_mutant_select.candidate_valid);
            for (int g = 0; g < 4; g++) begin
                if (u_base_select.candidate_valid[g]) begin
                    assert (u_base_select.candidate_row[8 * g +: 8] == u_mutant_select.candidate_row[8 * g +: 8]);
                end
            end
            assert (u_base_select.g_group[0].start == u_mutant_select.g_group[0].start);
            assert (u_base_select.g_group[1].start == u_mutant_select.g_group[1].start);
            assert (u_base_select.g_group[2].start == u_mutant_select.g_group[2].start);
            assert (u_base_select.g_group[3].start == u_mutant_select.g_group[3].start);

            // Output stage places
            assert (u_base_output.ready_q == u_mutant_output.ready_q);
            assert (u_base_output.flight_valid == u_mutant_output.flight_valid);
            if (u_base_output.flight_valid) begin
                assert (u_base_output.flight_fields == u_mutant_output.flight_fields);
            end
            assert (u_base_output.output_valid == u_mutant_output.output_valid);
            if (u_base_output.output_valid) begin
                assert (base_cpl_data == mutant_cpl_data);
            end
            assert (u_base_output.hold0_valid == u_mutant_output.hold0_valid);
            if (u_base_output.hold0_valid) begin
                assert (u_base_output.hold0_fields == u_mutant_output.hold0_fields);
            end
            assert (u_base_output.hold1_valid == u_mutant_output.hold1_valid);
            if (u_base_output.hold1_valid) begin
                assert (u_base_output.hold1_fields == u_mutant_output.hold1_fields);
            end

            // The open groups differ only while the selector cannot launch
            if (base_place_free) begin
                assert (base_hold_open == mutant_hold_open);
            end
        end
    end

endmodule

config output_hold_config;
    design work.output_hold_miter;
    instance output_hold_miter.u_base_select liblist base;
    instance output_hold_miter.u_base_output liblist base;
    instance output_hold_miter.u_mutant_select liblist mutant;
    instance output_hold_miter.u_mutant_output liblist mutant;
endconfig
