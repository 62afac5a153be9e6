// Configuration copy, core side

module kamenz_port_config #(
    parameter WAYS = 4
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              scan_en,
    input  wire              request,
    input  wire [WAYS*6-1:0] working_maximum,
    input  wire [WAYS*6-1:0] working_minimum,
    input  wire [15:0]       working_credits,
    input  wire              working_throttle,
    output wire              copy,
    output wire              ack,
    output wire              loaded,
    output wire              load_credits,
    output reg  [WAYS*6-1:0] maximum,
    output reg  [WAYS*6-1:0] minimum,
    output reg  [15:0]       credits,
    output reg               throttle
);

    wire request_sync;

    kamenz_sync u_request_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (request),
        .sync_out (request_sync)
    );

    // Give permit at once because a port node has nothing to drain
    kamenz_commit_core u_commit (
        .clk          (clk),
        .rst          (rst),
        .request_sync (request_sync),
        .permit       (1'b1),
        .copy         (copy),
        .drain        (),
        .ack          (ack),
        .loaded       (loaded)
    );

    // Only the first copy after a core reset loads the credits
    assign load_credits = copy && !loaded;

    // Core copies, clocked only at a copy or a reset
    wire limits_clk;
    wire credits_clk;

    kamenz_clock_gate u_limits_gate (
        .clk         (clk),
        .enable      (copy || rst),
        .scan_enable (scan_en),
        .gated_clk   (limits_clk)
    );

    kamenz_clock_gate u_credits_gate (
        .clk         (clk),
        .enable      (load_credits || rst),
        .scan_enable (scan_en),
        .gated_clk   (credits_clk)
    );

    always @(posedge limits_clk) begin
        if (rst) begin
            maximum <= {WAYS*6{1'b0}};
            minimum <= {WAYS*6{1'b0}};
            throttle <= 1'b0;
        end else begin
            maximum <= working_maximum;
            minimum <= working_minimum;
            throttle <= working_throttle;
        end
    end

    always @(posedge credits_clk) begin
        if (rst) begin
            credits <= 16'd0;
        end else begin
            credits <= working_credits;
        end
    end

endmodule
