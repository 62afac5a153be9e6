// Commit handshake, ring side

module kamenz_commit_ring (
    input  wire ring_clk,
    input  wire ring_rst,
    input  wire commit_start,
    input  wire config_write,
    input  wire ack_sync,
    input  wire loaded_sync,
    output reg  request,
    output wire busy,
    output reg  committed
);

    localparam IDLE = 2'd0;
    localparam RAISE = 2'd1;
    localparam LOWER = 2'd2;

    reg [1:0] state;

    // Reload by itself after a core reset if a commit has completed
    wire auto_reload = committed && !loaded_sync;

    // Wait for the acknowledge to fall, so a handshake cut by a ring reset has ended first
    assign busy = (state != IDLE) || ack_sync || auto_reload;

    // The node passes commit_start and config_write only for messages that it serves while not busy
    wire start = commit_start || (auto_reload && !ack_sync);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            state <= IDLE;
            request <= 1'b0;
            committed <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RAISE;
                        request <= 1'b1;
                    end else if (config_write) begin
                        committed <= 1'b0;
                    end
                end
                RAISE: begin
                    if (ack_sync) begin
                        state <= LOWER;
                        request <= 1'b0;
                    end
                end
                LOWER: begin
                    if (!ack_sync) begin
                        state <= IDLE;
                        committed <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                    request <= 1'b0;
                end
            endcase
        end
    end

endmodule
