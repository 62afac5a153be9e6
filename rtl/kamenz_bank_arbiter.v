// Completion bank write arbiter

module kamenz_bank_arbiter (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] request,
    input  wire [3:0] waited,
    input  wire       read_request,
    output reg  [3:0] choice,
    output reg  [3:0] grant,
    output wire       read_grant,
    output wire       any_waited
);

    reg [1:0] last;

    // A beat that has waited a cycle beats a line read, and a line read beats a fresh beat
    wire [3:0] waited_request = request & waited;
    assign any_waited = |waited_request;
    assign read_grant = read_request && !any_waited;

    wire [3:0] candidates = any_waited ? waited_request : request;

    // Serve candidates in turn after the last one. The line read, which comes late from
    // the selector, only gates the choice at the end.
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

    wire write_open = any_waited || !read_request;

    always @(*) begin
        grant = choice & {4{write_open}};
    end

    always @(posedge clk) begin
        if (rst) begin
            last <= 2'd3;
        end else if (write_open && (|candidates)) begin
            last <= winner;
        end
    end

endmodule
