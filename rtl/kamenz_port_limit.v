// Outstanding count and throttled limit

module kamenz_port_limit (
    input  wire       clk,
    input  wire       rst,
    input  wire       issue,
    input  wire       completion,
    input  wire [1:0] devload,
    input  wire       throttle_enable,
    input  wire       copy,
    input  wire [5:0] copy_maximum,
    input  wire [5:0] maximum,
    input  wire [5:0] minimum,
    output reg        at_limit,
    output reg        underflow
);

    reg [5:0] outstanding;
    reg [5:0] limit;

    wire empty_completion = completion && (outstanding == 6'd0);
    wire decrement = completion && !empty_completion;

    reg [5:0] outstanding_next;
    reg [5:0] limit_next;

    // Count issues up and completions down, stopping at zero
    always @(*) begin
        if (issue && !decrement) begin
            outstanding_next = outstanding + 6'd1;
        end else if (decrement && !issue) begin
            outstanding_next = outstanding - 6'd1;
        end else begin
            outstanding_next = outstanding;
        end
    end

    // Restart at the maximum on a commit, else follow DevLoad
    always @(*) begin
        if (copy) begin
            limit_next = copy_maximum;
        end else if (completion && throttle_enable) begin
            case (devload)
                2'd0: limit_next = (limit < maximum) ? limit + 6'd1 : limit;
                2'd1: limit_next = limit;
                2'd2: limit_next = (limit > minimum) ? limit - 6'd1 : limit;
                default: limit_next = minimum;
            endcase
        end else begin
            limit_next = limit;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            outstanding <= 6'd0;
            limit <= 6'd0;
            at_limit <= 1'b1;
            underflow <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            limit <= limit_next;
            at_limit <= (outstanding_next >= limit_next);
            if (empty_completion) begin
                underflow <= 1'b1;
            end
        end
    end

endmodule
