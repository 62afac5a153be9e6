// Completion bank write arbiter

module kamenz_bank_arbiter (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] request,
    input  wire [3:0] waited,
    input  wire [3:0] crowded,
    input  wire       read_request,
    output reg  [3:0] choice,
    output wire [3:0] grant
);

    reg [1:0] last;

    // Serve FIFOs holding three beats or more first, then beats that have waited a cycle, each
    // in turn after the last port served. Waited first alone can leave one port behind every
    // tie at both banks of a group until its FIFO overflows.
    wire [3:0] crowded_request = request & crowded;
    wire [3:0] waited_request = request & waited;
    wire [3:0] candidates = (|crowded_request) ? crowded_request : (|waited_request) ? waited_request : request;

    reg [1:0] winner;
    reg [1:0] slot;
    integer step;
    always @(*) begin
        choice = 4'd0;
        winner = last;
        for (step = 4; step >= 1; step = step - 1) begin
            slot = last + step[1:0];
            if (candidates[slot]) begin
                choice = 4'd0;
                choice[slot] = 1'b1;
                winner = slot;
            end
        end
    end

    // A registered line read always takes the bank. The selector launches it only when no
    // beat at this bank will have waited by then, so a waited beat still never loses to a read.
    assign grant = choice & {4{!read_request}};

    always @(posedge clk) begin
        if (rst) begin
            last <= 2'd3;
        end else if (!read_request && (|candidates)) begin
            last <= winner;
        end
    end

endmodule
