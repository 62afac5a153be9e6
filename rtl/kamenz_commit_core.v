// Commit handshake, core side

module kamenz_commit_core (
    input  wire clk,
    input  wire rst,
    input  wire request_sync,
    input  wire permit,
    output wire copy,
    output wire drain,
    output reg  ack,
    output reg  loaded
);

    // A request that is not yet acknowledged asks the node to drain first
    assign drain = request_sync && !ack;

    // The working registers are stable while the request is high
    assign copy = drain && permit;

    always @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
            loaded <= 1'b0;
        end else if (copy) begin
            ack <= 1'b1;
            loaded <= 1'b1;
        end else if (!request_sync) begin
            ack <= 1'b0;
        end
    end

endmodule
