// Clock gate, mapped to the kit's integrated clock-gating cell

module kamenz_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
