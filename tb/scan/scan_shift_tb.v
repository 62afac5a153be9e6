// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    `include "scan_chains.vh"

    localparam HALF_PERIOD = 5.0;
    localparam MAX_CYCLES = 2 * MAX_LENGTH + 1;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.vh"

    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] idle_out;
    integer seed;
    integer pattern_bits;
    integer errors;
    integer checks [0:CHAINS-1];
    integer chain;
    integer phase;
    integer cycle;
    integer cycles;
    integer longest;
    integer length;
    reg expected;
    reg [31:0] random_word;

    function integer chain_length(input integer index);
        chain_length = CHAIN_LENGTH[32*index +: 32];
    endfunction

    // Report one mismatch, and only the first few in full
    task mismatch(input integer index, input integer at, input reg want, input reg got);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("scan: ERROR chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                         index, at, got, want, at - chain_length(index));
            end
        end
    endtask

    initial begin
        seed = 1;
        pattern_bits = 0;
        errors = 0;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("scan: seed %0d", seed);
        end
        if ($value$plusargs("pattern=%d", pattern_bits)) begin
            $display("scan: %0d pattern bits per chain", pattern_bits);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checks[chain] = 0;
        end

        // Enter shift mode and let the clock gates open before the first edge
        #HALF_PERIOD;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(4 * HALF_PERIOD);

        // Shift the clk chains, then the ring_clk chains, holding the other clock low
        for (phase = 0; phase < 2; phase = phase + 1) begin
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (CHAIN_ON_RING[chain] == phase && chain_length(chain) > longest) begin
                    longest = chain_length(chain);
                end
            end
            if (longest == 0) begin
                $display("scan: ERROR no chain on %0s", phase ? "ring_clk" : "clk");
                errors = errors + 1;
            end
            cycles = longest + ((pattern_bits > 0 && pattern_bits < longest) ? pattern_bits : longest);
            $display("scan: shifting the %0s chains for %0d cycles (longest chain %0d)",
                     phase ? "ring_clk" : "clk", cycles, longest);
            idle_out = scan_out;

            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin

                // Drive a new random bit into every chain of this clock
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    random_word = $random(seed);
                    scan_in[chain] = (CHAIN_ON_RING[chain] == phase) ? random_word[16] : 1'b0;
                end
                sent[cycle] = scan_in;
                #(HALF_PERIOD - 1.0);

                // Compare each output with the bit shifted in one chain length ago
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    length = chain_length(chain);
                    if (CHAIN_ON_RING[chain] == phase) begin
                        if (cycle >= length) begin
                            expected = sent[cycle - length][chain] ^ CHAIN_INVERTS[chain];
                            checks[chain] = checks[chain] + 1;
                            if (scan_out[chain] !== expected) begin
                                mismatch(chain, cycle, expected, scan_out[chain]);
                            end
                        end
                    end else if (scan_out[chain] !== idle_out[chain]) begin
                        errors = errors + 1;
                        if (errors <= 10) begin
                            $display("scan: ERROR chain %0d moved at cycle %0d while its clock was stopped", chain, cycle);
                        end
                    end
                end

                // Pulse the clock of this phase
                #1.0;
                if (phase == 0) begin
                    clk = 1'b1;
                end else begin
                    ring_clk = 1'b1;
                end
                #HALF_PERIOD;
                clk = 1'b0;
                ring_clk = 1'b0;

                if (cycle > 0 && cycle % 2000 == 0) begin
                    $display("scan: %0s cycle %0d of %0d, %0d errors", phase ? "ring_clk" : "clk", cycle, cycles, errors);
                end
            end
        end

        // Every chain must have been compared for at least its pattern
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d on %0s, length %0d, inverts %0d, %0d bits compared",
                     chain, CHAIN_ON_RING[chain] ? "ring_clk" : "clk", chain_length(chain),
                     CHAIN_INVERTS[chain], checks[chain]);
            if (checks[chain] == 0) begin
                $display("scan: ERROR chain %0d was never compared", chain);
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("SCAN PASS %0d chains flushed", CHAINS);
        end else begin
            $display("SCAN FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
