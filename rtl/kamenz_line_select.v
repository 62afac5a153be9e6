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

    reg  [15:0] older;
    reg  [3:0]  candidate_valid;
    reg  [31:0] candidate_row;
    wire [3:0]  eligible = candidate_valid & group_open;
    wire        launch = place_free && (|eligible);

    // Pick the eligible group that launched least recently. A plain round robin after the last
    // group can serve a group with a backlog just before a cycle in which every other group is
    // held off, and with one line per cycle arriving that cycle is never made up. Bit 4i + j of
    // older is set while group i launched less recently than group j.
    reg [3:0] pick;
    reg [1:0] winner;
    integer   first;
    integer   second;
    always @(*) begin
        for (first = 0; first < 4; first = first + 1) begin
            pick[first] = eligible[first];
            for (second = 0; second < 4; second = second + 1) begin
                if (second != first && eligible[second] && !older[4*first+second]) begin
                    pick[first] = 1'b0;
                end
            end
        end
        winner = {pick[3] || pick[2], pick[3] || pick[1]};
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
        end else begin
            read_valid <= launch;
        end
    end

    // Move the launched group to the back of the order, starting from groups 0 to 3 oldest first
    integer member;
    integer other;
    always @(posedge clk) begin
        if (rst) begin
            older <= 16'b0000_1000_1100_1110;
        end else if (launch) begin
            for (member = 0; member < 4; member = member + 1) begin
                for (other = 0; other < 4; other = other + 1) begin
                    if (member == winner) begin
                        older[4*member+other] <= 1'b0;
                    end else if (other == winner) begin
                        older[4*member+other] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        read_group <= winner;
        read_row <= candidate_row[8*winner +: 8];
    end

endmodule
