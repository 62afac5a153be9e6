// Completion line selector

module kamenz_line_select (
    input  wire          clk,
    input  wire          rst,
    input  wire [1023:0] ready,
    input  wire [3:0]    banks_free,
    input  wire          place_free,
    output wire          launch,
    output wire [1:0]    launch_group,
    output wire [7:0]    launch_row,
    output wire [31:0]   group_row,
    output wire [3:0]    read_group
);

    reg  [1:0] last_group;
    wire [3:0] eligible;

    // Per group, sweep a pointer up through the ready rows. Every launch reads the
    // group's banks, so a group waits while either bank holds a waited beat.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            reg  [8:0] start;
            wire       row_found;
            wire       found = row_found && !start[8];

            kamenz_row_pick u_pick (
                .request (ready[256*g +: 256]),
                .start   (start[7:0]),
                .found   (row_found),
                .index   (group_row[8*g +: 8])
            );

            assign eligible[g] = found && banks_free[g];

            // Move past the row served, and go back to row 0 once no row is left above.
            // The tag state clears a launched row one cycle late, so the pointer has a
            // ninth bit to keep row 255 from being found again in that cycle.
            always @(posedge clk) begin
                if (rst) begin
                    start <= 9'd0;
                end else if (launch && (launch_group == g)) begin
                    start <= {1'b0, group_row[8*g +: 8]} + 9'd1;
                end else if (!found) begin
                    start <= 9'd0;
                end
            end
        end
    endgenerate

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

    always @(posedge clk) begin
        if (rst) begin
            last_group <= 2'd3;
        end else if (launch) begin
            last_group <= winner;
        end
    end

    assign launch = place_free && (|eligible);
    assign launch_group = winner;
    assign launch_row = group_row[8*winner +: 8];
    assign read_group = {4{launch}} & (4'd1 << winner);

endmodule
