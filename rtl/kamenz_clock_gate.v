// Clock gate

module kamenz_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

    reg enable_latched;

    // Hold the enable while the clock is high
    always @(*) begin
        if (!clk) begin
            enable_latched = enable | scan_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
