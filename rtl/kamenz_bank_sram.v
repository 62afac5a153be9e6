// Completion bank SRAM, 256 x 256, one port

module kamenz_bank_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
