// Sequential model comparison

`timescale 1ns/10ps

`define KAMENZ_PAIR_SCAN(name, index) \
    name``_ASAP7_75t_R own_``name (.QN(own_out[index]), .D(d), .SE(se), .SI(si), .CLK(clk)); \
    name``_ASAP7_75t_KIT kit_``name (.QN(kit_out[index]), .D(d), .SE(se), .SI(si), .CLK(clk)); \
    initial names[index] = `"name`";

`define KAMENZ_PAIR_QN(name, index) \
    name``_ASAP7_75t_R own_``name (.QN(own_out[index]), .D(d), .CLK(clk)); \
    name``_ASAP7_75t_KIT kit_``name (.QN(kit_out[index]), .D(d), .CLK(clk)); \
    initial names[index] = `"name`";

`define KAMENZ_PAIR_Q(name, index) \
    name``_ASAP7_75t_R own_``name (.Q(own_out[index]), .D(d), .CLK(clk)); \
    name``_ASAP7_75t_KIT kit_``name (.Q(kit_out[index]), .D(d), .CLK(clk)); \
    initial names[index] = `"name`";

`define KAMENZ_PAIR_GATE(name, index) \
    name``_ASAP7_75t_R own_``name (.GCLK(own_out[index]), .ENA(d), .SE(se), .CLK(clk)); \
    name``_ASAP7_75t_KIT kit_``name (.GCLK(kit_out[index]), .ENA(d), .SE(se), .CLK(clk)); \
    initial names[index] = `"name`";

module sequential_models_tb;

    localparam CELLS = 32;
    localparam CYCLES = 4000;

    reg clk = 1'b0;
    reg d = 1'b0;
    reg se = 1'b0;
    reg si = 1'b0;
    wire [CELLS-1:0] own_out;
    wire [CELLS-1:0] kit_out;
    reg [8*12-1:0] names [0:CELLS-1];
    reg [31:0] random_word;
    integer seed;
    integer cycle;
    integer index;
    integer errors;
    integer compared;

    `KAMENZ_PAIR_SCAN(SDFHx1, 0)
    `KAMENZ_PAIR_SCAN(SDFHx2, 1)
    `KAMENZ_PAIR_SCAN(SDFHx3, 2)
    `KAMENZ_PAIR_SCAN(SDFHx4, 3)
    `KAMENZ_PAIR_SCAN(SDFLx1, 4)
    `KAMENZ_PAIR_SCAN(SDFLx2, 5)
    `KAMENZ_PAIR_SCAN(SDFLx3, 6)
    `KAMENZ_PAIR_SCAN(SDFLx4, 7)
    `KAMENZ_PAIR_QN(DFFHQNx1, 8)
    `KAMENZ_PAIR_QN(DFFHQNx2, 9)
    `KAMENZ_PAIR_QN(DFFHQNx3, 10)
    `KAMENZ_PAIR_Q(DFFHQx4, 11)
    `KAMENZ_PAIR_QN(DFFLQNx1, 12)
    `KAMENZ_PAIR_QN(DFFLQNx2, 13)
    `KAMENZ_PAIR_QN(DFFLQNx3, 14)
    `KAMENZ_PAIR_Q(DFFLQx4, 15)
    `KAMENZ_PAIR_Q(DHLx1, 16)
    `KAMENZ_PAIR_Q(DHLx2, 17)
    `KAMENZ_PAIR_Q(DHLx3, 18)
    `KAMENZ_PAIR_Q(DLLx1, 19)
    `KAMENZ_PAIR_Q(DLLx2, 20)
    `KAMENZ_PAIR_Q(DLLx3, 21)
    `KAMENZ_PAIR_GATE(ICGx1, 22)
    `KAMENZ_PAIR_GATE(ICGx2, 23)
    `KAMENZ_PAIR_GATE(ICGx2p67DC, 24)
    `KAMENZ_PAIR_GATE(ICGx3, 25)
    `KAMENZ_PAIR_GATE(ICGx4DC, 26)
    `KAMENZ_PAIR_GATE(ICGx4, 27)
    `KAMENZ_PAIR_GATE(ICGx5, 28)
    `KAMENZ_PAIR_GATE(ICGx5p33DC, 29)
    `KAMENZ_PAIR_GATE(ICGx6p67DC, 30)
    `KAMENZ_PAIR_GATE(ICGx8DC, 31)

    // Compare every output once settled after each clock edge and again before the next
    task compare_outputs;
        begin
            for (index = 0; index < CELLS; index = index + 1) begin
                compared = compared + 1;
                if (own_out[index] !== kit_out[index]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("models: ERROR %0s at %0t: own model %b, kit model %b",
                                 names[index], $time, own_out[index], kit_out[index]);
                    end
                end
            end
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        seed = 7;
        errors = 0;
        compared = 0;
        $display("models: comparing %0d sequential cells with the kit's models for %0d cycles", CELLS, CYCLES);

        // Change the inputs only in the middle of each clock phase, away from every edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #1.0;
            if (cycle > 4) begin
                compare_outputs;
            end
            #1.5;
            random_word = $random(seed);
            d = random_word[3];
            se = random_word[9];
            si = random_word[17];
            #1.5;
            if (cycle > 4) begin
                compare_outputs;
            end
            #1.0;
            clk = !clk;
        end

        if (errors == 0 && compared > 0) begin
            $display("MODELS PASS %0d comparisons", compared);
        end else begin
            $display("MODELS FAIL %0d of %0d comparisons differ", errors, compared);
        end
        $finish;
    end

endmodule
