// Completion line selector

module kamenz_line_select (
    input  wire          clk,
    input  wire          rst,
    input  wire [1023:0] ready,
    input  wire [3:0]    group_open,
    input  wire          place_free,
    output reg           read_valid,
    output reg  [1:0]    read_group,
    output reg  [7:0]    read_row
);

    reg  [1:0]  last_group;
    reg  [3:0]  candidate_valid;
    reg  [31:0] candidate_row;
    wire [3:0]  eligible = candidate_valid & group_open;
    wire        launch = place_free && (|eligible);

    // Pick the group in turn after the last one
    reg [1:0] winner;
    reg [1:0] slot;
    integer step;
    always @(*) begin
        winner = last_group;
        for (step = 4; step >= 1; step = step - 1) begin
            slot = last_group + step[1:0];
            if (eligible[slot]) begin
                winner = slot;
            end
        end
    end

    // Find stage. Per group, sweep a pointer up through the ready rows and register the row found.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            reg  [8:0] start;
            wire       row_found;
            wire [7:0] row_index;
            wire       found = row_found && !start[8];
            wire       launched = launch && (winner == g);

            kamenz_row_pick u_pick (
                .request (ready[256*g +: 256]),
                .start   (start[7:0]),
                .found   (row_found),
                .index   (row_index)
            );

            // Move past a launched row and drop the candidate found in the same cycle, which can be
            // that row again. The tag state clears the row one edge after the read register takes
            // it, and the ninth bit keeps row 255 from being found again before then. A group thus
            // launches at most every second cycle, and the four groups share one launch per cycle.
            always @(posedge clk) begin
                if (rst) begin
                    start <= 9'd0;
                end else if (launched) begin
                    start <= {1'b0, candidate_row[8*g +: 8]} + 9'd1;
                end else if (!found) begin
                    start <= 9'd0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    candidate_valid[g] <= 1'b0;
                end else begin
                    candidate_valid[g] <= found && !launched;
                end
            end

            always @(posedge clk) begin
                candidate_row[8*g +: 8] <= row_index;
            end
        end
    endgenerate

    // Launch stage into the read register, which drives the bank read at the next edge
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            last_group <= 2'd3;
        end else begin
            read_valid <= launch;
            if (launch) begin
                last_group <= winner;
            end
        end
    end

    always @(posedge clk) begin
        read_group <= winner;
        read_row <= candidate_row[8*winner +: 8];
    end

endmodule
