// Request steering FIFO

module kamenz_steer_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        lane0_valid,
    input  wire [67:0] lane0_request,
    input  wire        lane1_valid,
    input  wire [67:0] lane1_request,
    output reg         req_valid,
    output wire [67:0] req_data,
    input  wire        req_ready,
    output wire [3:0]  used
);

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;

    // Order the incoming requests, lane 0 first
    wire [1:0]  incoming = lane0_valid + lane1_valid;
    wire [67:0] first = lane0_valid ? lane0_request : lane1_request;
    wire [67:0] second = lane1_request;

    wire taken = req_valid && req_ready;
    wire output_free = !req_valid || taken;
    wire fifo_empty = (count == 4'd0);
    wire bypass = output_free && fifo_empty && (incoming != 2'd0);
    wire pop = output_free && !fifo_empty;

    // A bypass sends the first request straight to the output register
    wire        slot0_write = bypass ? (incoming == 2'd2) : (incoming != 2'd0);
    wire [67:0] slot0_data = bypass ? second : first;
    wire        slot1_write = !bypass && (incoming == 2'd2);
    wire [2:0]  slot1_pointer = write_pointer + 3'd1;

    // The two slots always differ in parity, so even and odd entries each share one input
    wire [67:0] even_data = write_pointer[0] ? second : slot0_data;
    wire [67:0] odd_data = write_pointer[0] ? slot0_data : second;

    // Entries
    wire [67:0] entries [0:7];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire slot0_here = slot0_write && (write_pointer == e);
            wire slot1_here = slot1_write && (slot1_pointer == e);
            wire entry_clk;
            reg [67:0] value;

            kamenz_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot0_here || slot1_here),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= (e % 2 == 0) ? even_data : odd_data;
            end

            assign entries[e] = value;
        end
    endgenerate

    wire [67:0] head = entries[read_pointer];

    // Pointers and count
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            write_pointer <= write_pointer + slot0_write + slot1_write;
            read_pointer <= read_pointer + pop;
            count <= count + slot0_write + slot1_write - pop;
        end
    end

    // Output register
    wire output_load = pop || bypass;
    wire output_clk;

    kamenz_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
        end else if (output_free) begin
            req_valid <= output_load;
        end
    end

    // Hold the request inverted, so that its QN drives the partition with no inverter
    reg [67:0] request_inverted;

    always @(posedge output_clk) begin
        request_inverted <= ~(pop ? head : first);
    end

    assign req_data = ~request_inverted;

    assign used = count + req_valid;

endmodule
