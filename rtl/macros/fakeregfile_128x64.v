// Simulation model of the queue register file macro

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read one cycle after the address; a read of the row being written is not allowed and gives X
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
