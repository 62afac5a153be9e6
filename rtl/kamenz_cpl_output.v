// Completion output stage

module kamenz_cpl_output (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          read_valid,
    input  wire [1:0]    read_group,
    input  wire [7:0]    read_row,
    input  wire [3:0]    read_no_data,
    input  wire [3:0]    read_detail,
    input  wire [2047:0] bank_data,
    output wire          place_free,
    output wire [3:0]    group_open,
    output wire          ha_cpl_valid,
    input  wire          ha_cpl_ready,
    output reg  [529:0]  ha_cpl_data
);

    // Boundary register for ready, with no reset because take also needs a line in the output register
    reg ready_q;

    always @(posedge clk) begin
        ready_q <= ha_cpl_ready;
    end

    // Kind and poison of the row being read, from the tag state
    wire       no_data = read_no_data[read_group];
    wire       detail = read_detail[read_group];
    wire [1:0] read_kind = !no_data ? 2'd0 : detail ? 2'd2 : 2'd1;
    wire       read_poison = !no_data && detail;

    // Line whose banks were read at the last edge
    reg        flight_valid;
    reg [12:0] flight_fields;

    always @(posedge clk) begin
        if (rst) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        flight_fields <= {read_poison, read_kind, read_row, read_group};
    end

    // Three places: the output register and two held lines. A held line keeps its data in the
    // read data of its banks, which holds until their next read.
    reg        output_valid;
    reg        hold0_valid;
    reg        hold1_valid;
    reg [12:0] hold0_fields;
    reg [12:0] hold1_fields;

    wire take = output_valid && ready_q;
    wire output_open = !output_valid || take;
    wire output_load = output_open && (hold0_valid || flight_valid);

    // Holds after this edge, oldest first. The place count keeps the line in flight from
    // finding both holds taken.
    wire next_hold0_valid = output_open ? (hold0_valid && (hold1_valid || flight_valid)) : (hold0_valid || flight_valid);
    wire next_hold1_valid = output_open ? (hold0_valid && hold1_valid && flight_valid) : (hold1_valid || (hold0_valid && flight_valid));
    wire [12:0] next_hold0_fields = output_open ? (hold1_valid ? hold1_fields : flight_fields) : (hold0_valid ? hold0_fields : flight_fields);
    wire [12:0] next_hold1_fields = output_open ? flight_fields : (hold1_valid ? hold1_fields : flight_fields);

    // Count the lines held and in flight, the one in the read register included
    wire [2:0] lines = {2'd0, output_valid} + {2'd0, hold0_valid} + {2'd0, hold1_valid} + {2'd0, flight_valid} + {2'd0, read_valid};

    assign place_free = (lines - {2'd0, take}) <= 3'd2;

    // A group may be launched only if no line of it is held after this edge, because its read
    // at the next edge would replace the held data
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_open
            assign group_open[g] = !(next_hold0_valid && (next_hold0_fields[1:0] == g))
                                && !(next_hold1_valid && (next_hold1_fields[1:0] == g));
        end
    endgenerate

    // Gate valid with the registered ready. This is the one gate between a register and
    // ha_cpl_valid, and it gives the channel its ready latency of exactly one cycle.
    assign ha_cpl_valid = take;

    always @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
            hold0_valid <= 1'b0;
            hold1_valid <= 1'b0;
        end else begin
            if (output_open) begin
                output_valid <= hold0_valid || flight_valid;
            end
            hold0_valid <= next_hold0_valid;
            hold1_valid <= next_hold1_valid;
        end
    end

    always @(posedge clk) begin
        hold0_fields <= next_hold0_fields;
        hold1_fields <= next_hold1_fields;
    end

    // Line from banks 2g and 2g + 1
    wire [511:0] line_pairs [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_pair
            assign line_pairs[g] = bank_data[512*g +: 512];
        end
    endgenerate

    // Clock-gated output register
    wire output_clk;

    kamenz_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    wire [12:0]  fields = hold0_valid ? hold0_fields : flight_fields;
    wire [511:0] line = line_pairs[fields[1:0]];

    always @(posedge output_clk) begin
        ha_cpl_data <= {5'd0, fields, line};
    end

endmodule
