// Completion line selector

module kamenz_line_select (
    input  wire          clk,
    input  wire          rst,
    input  wire [1023:0] line_ready,
    input  wire [1023:0] no_data,
    input  wire [1023:0] detail,
    input  wire [3:0]    banks_free,
    input  wire          place_free,
    output wire          launch,
    output wire [1:0]    launch_group,
    output wire [7:0]    launch_row,
    output wire          launch_line,
    output wire          launch_detail,
    output wire [3:0]    read_group
);

    reg  [3:0] prefer_no_data;
    reg  [1:0] last_group;
    wire [3:0] eligible;
    wire [3:0] group_line;
    wire [7:0] group_row [0:3];
    wire [3:0] group_detail;

    // Per group, choose the kind first so the bank read is known early, then the row.
    // Lines and no-data completions take turns, so neither starves the other.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire [255:0] lines = line_ready[256*g +: 256];
            wire [255:0] others = no_data[256*g +: 256];
            wire [255:0] details = detail[256*g +: 256];
            wire         any_line = |lines && banks_free[g];
            wire         any_other = |others;
            reg  [7:0]   last_row;

            assign group_line[g] = any_line && (!any_other || !prefer_no_data[g]);
            assign eligible[g] = any_line || any_other;

            kamenz_row_pick u_pick (
                .request (group_line[g] ? lines : others),
                .last    (last_row),
                .index   (group_row[g])
            );

            assign group_detail[g] = details[group_row[g]];

            // Remember the row served
            always @(posedge clk) begin
                if (rst) begin
                    last_row <= 8'd255;
                    prefer_no_data[g] <= 1'b0;
                end else if (launch && (launch_group == g)) begin
                    last_row <= group_row[g];
                    prefer_no_data[g] <= group_line[g];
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
    assign launch_row = group_row[winner];
    assign launch_line = group_line[winner];
    assign launch_detail = group_detail[winner];
    assign read_group = {4{launch}} & group_line & (4'd1 << winner);

endmodule
