// Response input register

module kamenz_port_response (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         rsp_valid,
    input  wire [276:0] rsp_data,
    output reg          valid,
    output wire [255:0] beat_data,
    output wire [15:0]  tag,
    output wire         beat,
    output wire         write_done,
    output wire         poison,
    output wire [1:0]   devload,
    output wire         completion
);

    reg [276:0] held;
    wire        held_clk;

    // Load the wide register only when a response arrives
    kamenz_clock_gate u_gate (
        .clk         (clk),
        .enable      (rsp_valid),
        .scan_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held <= rsp_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
        end else begin
            valid <= rsp_valid;
        end
    end

    assign beat_data = held[255:0];
    assign tag = held[271:256];
    assign beat = held[272];
    assign write_done = held[273];
    assign poison = held[274];
    assign devload = held[276:275];

    // Take the completion at beat 1 of a read or at a write completion
    assign completion = valid && (beat || write_done);

endmodule
