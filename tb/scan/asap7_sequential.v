// ASAP7 sequential cells for Verilator

// The kit's models build these cells from UDP tables, which Verilator evaluates without
// non-blocking semantics: a flop behind a clock gate then takes its chain neighbour's new
// value. These models give the same functions with non-blocking updates, and
// sequential_models_tb.v compares them with the kit's models in Icarus.

`define KAMENZ_SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(edge_kind CLK) QN <= !(SE ? SI : D); \
endmodule

`define KAMENZ_FLOP_QN(name, edge_kind) \
module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(edge_kind CLK) QN <= !D; \
endmodule

`define KAMENZ_FLOP_Q(name, edge_kind) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(edge_kind CLK) Q <= D; \
endmodule

`define KAMENZ_LATCH(name, open_level) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(CLK or D) if (CLK == open_level) Q = D; \
endmodule

`define KAMENZ_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latched; \
    always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
endmodule

`define KAMENZ_SEQUENTIAL(vt) \
`KAMENZ_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`KAMENZ_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`KAMENZ_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`KAMENZ_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`KAMENZ_SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`KAMENZ_SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`KAMENZ_SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`KAMENZ_SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge) \
`KAMENZ_FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
`KAMENZ_FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
`KAMENZ_FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
`KAMENZ_FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
`KAMENZ_FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
`KAMENZ_FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
`KAMENZ_FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
`KAMENZ_FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
`KAMENZ_LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
`KAMENZ_LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
`KAMENZ_LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
`KAMENZ_LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
`KAMENZ_LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
`KAMENZ_LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
`KAMENZ_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`KAMENZ_CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`KAMENZ_SEQUENTIAL(L)
`KAMENZ_SEQUENTIAL(R)
`KAMENZ_SEQUENTIAL(SL)
