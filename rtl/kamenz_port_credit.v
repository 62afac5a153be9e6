// Credit pool

module kamenz_port_credit (
    input  wire       clk,
    input  wire       rst,
    input  wire       credit_return,
    input  wire       load,
    input  wire [7:0] load_value,
    input  wire [7:0] loaded_value,
    input  wire       use_credit,
    output wire       available,
    output reg        over_return
);

    reg       returned;
    reg [7:0] pool;
    reg       nonzero;

    wire at_loaded = (pool == loaded_value);
    wire overflow = returned && !use_credit && at_loaded;

    reg [7:0] pool_next;

    // Add the returned credit and take the used one
    always @(*) begin
        if (load) begin
            pool_next = load_value;
        end else if (overflow) begin
            pool_next = pool;
        end else if (returned && !use_credit) begin
            pool_next = pool + 8'd1;
        end else if (use_credit && !returned) begin
            pool_next = pool - 8'd1;
        end else begin
            pool_next = pool;
        end
    end

    // Register the link-layer return
    always @(posedge clk) begin
        if (rst) begin
            returned <= 1'b0;
        end else begin
            returned <= credit_return;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pool <= 8'd0;
            nonzero <= 1'b0;
            over_return <= 1'b0;
        end else begin
            pool <= pool_next;
            nonzero <= (pool_next != 8'd0);
            if (overflow && !load) begin
                over_return <= 1'b1;
            end
        end
    end

    // A credit in the input register counts at once
    assign available = nonzero || returned;

endmodule
