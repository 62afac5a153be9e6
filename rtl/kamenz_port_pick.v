// Issue pick and link-layer request register

module kamenz_port_pick #(
    parameter WAYS = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [13:0]           latest_stamp,
    input  wire [WAYS-1:0]       read_ready,
    input  wire [WAYS-1:0]       read_clear,
    input  wire [WAYS-1:0]       write_ready,
    input  wire [WAYS-1:0]       write_head_valid,
    input  wire [WAYS-1:0]       at_limit,
    input  wire                  req_credit,
    input  wire                  rwd_credit,
    input  wire [WAYS*53-1:0]    read_heads,
    input  wire [WAYS*53-1:0]    write_heads,
    input  wire [WAYS*14-1:0]    read_hold_stamps,
    input  wire [WAYS*14-1:0]    read_shift_stamps,
    input  wire [WAYS-1:0]       read_hold_loads,
    input  wire [WAYS-1:0]       read_shift_loads,
    input  wire [WAYS*14-1:0]    write_hold_stamps,
    input  wire [WAYS*14-1:0]    write_shift_stamps,
    input  wire [WAYS-1:0]       write_hold_loads,
    input  wire [WAYS-1:0]       write_shift_loads,
    output wire [WAYS-1:0]       grant_read,
    output wire [WAYS-1:0]       grant_write,
    output wire                  issue_read,
    output wire                  issue_write,
    output reg                   ll_req_valid,
    output reg  [56:0]           ll_req_data
);

    localparam HEADS = 2 * WAYS;

    wire [HEADS*14-1:0] hold_stamps = {write_hold_stamps, read_hold_stamps};
    wire [HEADS*14-1:0] shift_stamps = {write_shift_stamps, read_shift_stamps};
    wire [HEADS-1:0]    hold_loads = {write_hold_loads, read_hold_loads};
    wire [HEADS-1:0]    shift_loads = {write_shift_loads, read_shift_loads};
    wire [HEADS-1:0]    grant;
    wire [HEADS*53-1:0] payloads = {write_heads, read_heads};

    // Age of every next head against the latest stamp, without and with its issue
    wire [13:0] hold_age [0:HEADS-1];
    wire [13:0] shift_age [0:HEADS-1];

    genvar i;
    genvar j;
    generate
        for (i = 0; i < HEADS; i = i + 1) begin : g_age
            assign hold_age[i] = latest_stamp - hold_stamps[i * 14 +: 14];
            assign shift_age[i] = latest_stamp - shift_stamps[i * 14 +: 14];
        end
    endgenerate

    // Age matrix over the queue heads, one flop per pair
    localparam PAIRS = HEADS * (HEADS - 1) / 2;

    reg  [PAIRS-1:0] matrix;
    wire [HEADS-1:0] older [0:HEADS-1];

    generate
        for (i = 0; i < HEADS; i = i + 1) begin : g_row
            for (j = 0; j < HEADS; j = j + 1) begin : g_column
                if (i < j) begin : g_stored
                    localparam PAIR = i * (2 * HEADS - i - 1) / 2 + j - i - 1;

                    // Compare every outcome ahead and let the grant select, since at most one head issues
                    wire both_hold = (hold_age[i] > hold_age[j]);
                    wire first_issued = (shift_age[i] > hold_age[j]);
                    wire second_issued = (hold_age[i] > shift_age[j]);
                    wire first_load = grant[i] ? shift_loads[i] : hold_loads[i];
                    wire second_load = grant[j] ? shift_loads[j] : hold_loads[j];

                    always @(posedge clk) begin
                        if (first_load || second_load) begin
                            if (grant[i]) begin
                                matrix[PAIR] <= first_issued;
                            end else if (grant[j]) begin
                                matrix[PAIR] <= second_issued;
                            end else begin
                                matrix[PAIR] <= both_hold;
                            end
                        end
                    end

                    assign older[i][j] = matrix[PAIR];
                end else if (i > j) begin : g_mirror
                    localparam PAIR = j * (2 * HEADS - j - 1) / 2 + i - j - 1;

                    assign older[i][j] = !matrix[PAIR];
                end else begin : g_self
                    assign older[i][j] = 1'b1;
                end
            end
        end
    endgenerate

    // Combine the ready flops with limits and credits
    wire [HEADS-1:0] ready;

    generate
        for (i = 0; i < WAYS; i = i + 1) begin : g_ready
            wire write_younger = write_head_valid[i] && older[i][WAYS + i];

            assign ready[i] = read_ready[i] && !at_limit[i] && req_credit && (read_clear[i] || write_younger);
            assign ready[WAYS + i] = write_ready[i] && !at_limit[i] && rwd_credit;
        end
    endgenerate

    // Grant the ready head that is older than every other ready head

    generate
        for (i = 0; i < HEADS; i = i + 1) begin : g_grant
            assign grant[i] = ready[i] && (&(older[i] | ~ready));
        end
    endgenerate

    assign grant_read = grant[WAYS-1:0];
    assign grant_write = grant[HEADS-1:WAYS];
    assign issue_read = |grant_read;
    assign issue_write = |grant_write;

    // Select the granted head with an AND-OR mux
    wire [52:0] masked [0:HEADS];
    wire [2:0]  masked_way [0:HEADS];

    assign masked[0] = 53'd0;
    assign masked_way[0] = 3'd0;

    generate
        for (i = 0; i < WAYS; i = i + 1) begin : g_select
            localparam [2:0] WAY = i;

            wire       read_grant = grant[i];
            wire       write_grant = grant[WAYS + i];
            wire [2:0] way_grant = {3{read_grant || write_grant}} & WAY;

            assign masked[2 * i + 1] = masked[2 * i] | ({53{read_grant}} & payloads[i * 53 +: 53]);
            assign masked[2 * i + 2] = masked[2 * i + 1] | ({53{write_grant}} & payloads[(WAYS + i) * 53 +: 53]);
            assign masked_way[2 * i + 1] = masked_way[2 * i] | way_grant;
            assign masked_way[2 * i + 2] = masked_way[2 * i + 1];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            ll_req_valid <= 1'b0;
        end else begin
            ll_req_valid <= issue_read || issue_write;
        end
    end

    always @(posedge clk) begin
        ll_req_data <= {issue_write, masked_way[HEADS], masked[HEADS]};
    end

endmodule
