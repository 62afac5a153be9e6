// Four-state reset testbench

`timescale 1ps/1ps

module four_state_tb;

    `include "four_state_count.vh"

    localparam CLK_PERIOD = 1176;
    localparam RING_PERIOD = 5000;
    localparam CORE_RESET_CYCLES = 16;
    localparam RING_RESET_CYCLES = 8;
    localparam INPUT_DELAY = 100;
    localparam NAME_BYTES = 40;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b0;

    // Idle inputs
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [9:0] scan_in = 10'd0;
    reg ha_req0_valid = 1'b0;
    reg [95:0] ha_req0_data = 96'd0;
    reg ha_req1_valid = 1'b0;
    reg [95:0] ha_req1_data = 96'd0;
    reg ha_cpl_ready = 1'b1;
    reg [3:0] ll_crd_req = 4'd0;
    reg [3:0] ll_crd_rwd = 4'd0;
    reg [3:0] ll_rsp_valid = 4'd0;
    reg [276:0] ll_rsp_data = 277'd0;
    reg ring_in_valid = 1'b0;
    reg [45:0] ring_in_data = 46'd0;

    wire [9:0] scan_out;
    wire ha_req0_ready;
    wire ha_req1_ready;
    wire ha_cpl_valid;
    wire [529:0] ha_cpl_data;
    wire [3:0] ll_req_valid;
    wire [56:0] ll_req_data [0:3];
    wire ring_out_valid;
    wire [45:0] ring_out_data;

    kamenz_sched dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ha_req0_valid  (ha_req0_valid),
        .ha_req0_ready  (ha_req0_ready),
        .ha_req0_data   (ha_req0_data),
        .ha_req1_valid  (ha_req1_valid),
        .ha_req1_ready  (ha_req1_ready),
        .ha_req1_data   (ha_req1_data),
        .ha_cpl_valid   (ha_cpl_valid),
        .ha_cpl_ready   (ha_cpl_ready),
        .ha_cpl_data    (ha_cpl_data),
        .ll0_req_valid  (ll_req_valid[0]),
        .ll0_req_data   (ll_req_data[0]),
        .ll0_crd_req    (ll_crd_req[0]),
        .ll0_crd_rwd    (ll_crd_rwd[0]),
        .ll0_rsp_valid  (ll_rsp_valid[0]),
        .ll0_rsp_data   (ll_rsp_data),
        .ll1_req_valid  (ll_req_valid[1]),
        .ll1_req_data   (ll_req_data[1]),
        .ll1_crd_req    (ll_crd_req[1]),
        .ll1_crd_rwd    (ll_crd_rwd[1]),
        .ll1_rsp_valid  (ll_rsp_valid[1]),
        .ll1_rsp_data   (ll_rsp_data),
        .ll2_req_valid  (ll_req_valid[2]),
        .ll2_req_data   (ll_req_data[2]),
        .ll2_crd_req    (ll_crd_req[2]),
        .ll2_crd_rwd    (ll_crd_rwd[2]),
        .ll2_rsp_valid  (ll_rsp_valid[2]),
        .ll2_rsp_data   (ll_rsp_data),
        .ll3_req_valid  (ll_req_valid[3]),
        .ll3_req_data   (ll_req_data[3]),
        .ll3_crd_req    (ll_crd_req[3]),
        .ll3_crd_rwd    (ll_crd_rwd[3]),
        .ll3_rsp_valid  (ll_rsp_valid[3]),
        .ll3_rsp_data   (ll_rsp_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    reg [8*NAME_BYTES-1:0] names [0:CHECKED-1];
    reg is_data [0:CHECKED-1];
    integer unknown_samples [0:CHECKED-1];
    integer first_unknown [0:CHECKED-1];
    integer valid_samples [0:CHECKED-1];
    integer cycle = 0;
    integer samples = 0;
    integer check_cycles = 400;
    integer ring_phase = 1300;
    integer index;
    integer failed;
    integer unchecked;
    integer ring_release;
    reg checking = 1'b0;

    task check_control(input integer which, input reg unknown);
        begin
            if (unknown) begin
                if (unknown_samples[which] == 0) begin
                    first_unknown[which] = cycle;
                end
                unknown_samples[which] = unknown_samples[which] + 1;
            end
        end
    endtask

    task check_data(input integer which, input reg valid, input reg unknown);
        begin
            if (valid) begin
                valid_samples[which] = valid_samples[which] + 1;
                check_control(which, unknown);
            end
        end
    endtask

    `include "four_state_checks.vh"

    // Start both clocks at their periods, the ring clock at an offset
    always #(CLK_PERIOD / 2) clk = !clk;

    initial begin
        if ($value$plusargs("ring_phase=%d", ring_phase)) begin
            $display("four_state: ring_clk starts %0d ps late", ring_phase);
        end
        ring_release = ring_phase + (RING_RESET_CYCLES - 1) * RING_PERIOD + RING_PERIOD / 2 + INPUT_DELAY;
        #ring_phase;
        forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
    end

    // Hold the ring reset for its minimum length from power-up
    initial begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #INPUT_DELAY;
        ring_rst_n = 1'b1;
        $display("four_state: ring_rst_n released at %0d ps after %0d ring_clk edges", $time, RING_RESET_CYCLES);
    end

    // Hold the core reset for its minimum length, placed so that it ends with the ring reset
    initial begin
        #1;
        @(posedge clk);
        while ($time + CORE_RESET_CYCLES * CLK_PERIOD < ring_release) begin
            @(posedge clk);
        end
        #INPUT_DELAY;
        rst_n = 1'b0;
        $display("four_state: rst_n asserted at %0d ps", $time);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #INPUT_DELAY;
        rst_n = 1'b1;
        $display("four_state: rst_n released at %0d ps after %0d clk edges", $time, CORE_RESET_CYCLES);
    end

    // Sample every output in the middle of each clk and ring_clk cycle
    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            samples = samples + 1;
            check_outputs;
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            samples = samples + 1;
            check_outputs;
        end
    end

    initial begin
        if ($value$plusargs("cycles=%d", check_cycles)) begin
            $display("four_state: checking %0d clk cycles", check_cycles);
        end
        name_outputs;
        for (index = 0; index < CHECKED; index = index + 1) begin
            unknown_samples[index] = 0;
            valid_samples[index] = 0;
            first_unknown[index] = -1;
        end

        // Check from the first clk edge after both resets are released
        wait (ring_rst_n);
        wait (rst_n);
        @(posedge clk);
        checking = 1'b1;
        $display("four_state: checking %0d outputs from %0d ps", CHECKED, $time);
        repeat (check_cycles) begin
            @(posedge clk);
            if (cycle % 100 == 0) begin
                $display("four_state: cycle %0d, %0d samples", cycle, samples);
            end
        end
        checking = 1'b0;

        // Name every output that was ever unknown
        failed = 0;
        unchecked = 0;
        for (index = 0; index < CHECKED; index = index + 1) begin
            if (unknown_samples[index] > 0) begin
                failed = failed + 1;
                $display("four_state: ERROR %0s unknown in %0d samples, first in cycle %0d%0s",
                         names[index], unknown_samples[index], first_unknown[index],
                         is_data[index] ? " while its valid was high" : "");
            end else if (is_data[index] && valid_samples[index] == 0) begin
                unchecked = unchecked + 1;
            end
        end
        $display("four_state: %0d data outputs were not checked, because their valid was never high", unchecked);
        if (failed == 0) begin
            $display("FOUR_STATE PASS %0d outputs known in %0d samples over %0d clk cycles", CHECKED, samples, cycle);
        end else begin
            $display("FOUR_STATE FAIL %0d of %0d outputs unknown", failed, CHECKED);
        end
        $finish;
    end

endmodule
