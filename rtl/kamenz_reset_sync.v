// Reset synchronizer

module kamenz_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    // Assert and release on the clock, which runs during reset
    always @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
    end

    // Bypass in test mode so that scan controls the reset directly
    assign rst = test_mode ? !raw_rst_n : !stage2;

endmodule
