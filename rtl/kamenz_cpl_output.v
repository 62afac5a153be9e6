// Completion output stage

module kamenz_cpl_output (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          launch,
    input  wire [1:0]    launch_group,
    input  wire [7:0]    launch_row,
    output reg           flight_valid,
    output reg  [1:0]    flight_group,
    output reg  [7:0]    flight_row,
    input  wire [3:0]    flight_no_data,
    input  wire [3:0]    flight_detail,
    input  wire [2047:0] bank_data,
    output wire          place_free,
    output wire          ha_cpl_valid,
    input  wire          ha_cpl_ready,
    output reg  [529:0]  ha_cpl_data
);

    // Boundary register for ready, with no reset because take also needs a line held
    reg ready_q;

    always @(posedge clk) begin
        ready_q <= ha_cpl_ready;
    end

    // Launched completion while its banks are read
    always @(posedge clk) begin
        if (rst) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= launch;
        end
    end

    always @(posedge clk) begin
        flight_group <= launch_group;
        flight_row <= launch_row;
    end

    // Kind and poison of the launched row, read from the tag state while the banks are read
    wire       no_data = flight_no_data[flight_group];
    wire       detail = flight_detail[flight_group];
    wire [1:0] flight_kind = !no_data ? 2'd0 : detail ? 2'd2 : 2'd1;
    wire       flight_poison = !no_data && detail;

    // Line from banks 2g and 2g + 1
    wire [511:0] line_pairs [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_pair
            assign line_pairs[g] = bank_data[512*g +: 512];
        end
    endgenerate

    wire [12:0] flight_fields = {flight_poison, flight_kind, flight_row, flight_group};

    // Two places, the output register and a held line. The selector counts the line in
    // flight, so a launch needs a place that is free after this edge. A held line stays in
    // the read data of its banks, which holds until their next read, and the count allows
    // no launch until the output register takes the held line at that same edge.
    reg        output_valid;
    reg        hold_valid;
    reg [12:0] hold_fields;

    wire take = output_valid && ready_q;
    wire [1:0] occupied = output_valid + hold_valid + flight_valid - take;
    wire output_open = !output_valid || take;
    wire output_load = output_open && (hold_valid || flight_valid);
    wire hold_load = flight_valid && !(output_open && !hold_valid);

    assign place_free = (occupied < 2'd2);

    // Gate valid with the registered ready. This is the one gate between a register and
    // ha_cpl_valid, and it gives the channel its ready latency of exactly one cycle.
    assign ha_cpl_valid = take;

    always @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            if (output_open) begin
                output_valid <= hold_valid || flight_valid;
            end
            if (hold_load) begin
                hold_valid <= 1'b1;
            end else if (output_open) begin
                hold_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (hold_load) begin
            hold_fields <= flight_fields;
        end
    end

    // Clock-gated output register
    wire output_clk;

    kamenz_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    wire [12:0]  fields = hold_valid ? hold_fields : flight_fields;
    wire [511:0] line = line_pairs[fields[1:0]];

    always @(posedge output_clk) begin
        ha_cpl_data <= {5'd0, fields, line};
    end

endmodule
