// Ring node 0, interleave map

module kamenz_map_node (
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         ring_in_valid,
    input  wire [45:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [45:0]  ring_out_data,
    input  wire         permit,
    input  wire         staging_overflow,
    output wire [983:0] map,
    output wire         map_loaded,
    output wire         drain
);

    // Message register, taken raw at the boundary. A delayed copy of the reset masks it,
    // so the first message served is the one taken at the third edge after the release.
    reg        message_seen;
    reg [45:0] message;
    reg        ring_rst_q;

    always @(posedge ring_clk) begin
        message_seen <= ring_in_valid;
        message <= ring_in_data;
        ring_rst_q <= ring_rst;
    end

    wire message_valid = message_seen && !ring_rst_q;

    wire [31:0] message_data = message[31:0];
    wire [7:0]  message_address = message[39:32];
    wire [2:0]  message_node = message[42:40];
    wire [1:0]  message_op = message[44:43];
    wire        message_done = message[45];

    // Serve messages for node 0
    wire busy;
    wire committed;
    wire for_node = message_valid && (message_node == 3'd0) && !message_done && (message_op != 2'd3);
    wire serve_read = for_node && (message_op == 2'd0);
    wire serve_write = for_node && (message_op == 2'd1) && !busy;
    wire serve_commit = for_node && (message_op == 2'd2) && !busy;

    wire [2:0] register_range = message_address[5:3];
    wire [2:0] register_field = message_address[2:0];
    wire       map_address = (message_address[7:6] == 2'b00) && (register_field < 3'd6);
    wire       status_address = (message_address == 8'h40);
    wire       config_write = serve_write && map_address;

    // Working registers, no reset
    wire [983:0] working;
    wire [31:0]  field_value [0:47];

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_range
            wire [5:0] field_write;
            wire [5:0] field_clk;
            reg  [6:0]  ctrl;
            reg  [17:0] base;
            reg  [17:0] limit;
            reg  [29:0] targets_a;
            reg  [29:0] targets_b;
            reg  [19:0] targets_c;

            genvar f;
            for (f = 0; f < 6; f = f + 1) begin : g_field
                assign field_write[f] = config_write && (register_range == r) && (register_field == f);

                kamenz_clock_gate u_gate (
                    .clk         (ring_clk),
                    .enable      (field_write[f]),
                    .scan_enable (scan_en),
                    .gated_clk   (field_clk[f])
                );
            end

            always @(posedge field_clk[0]) begin
                ctrl <= message_data[6:0];
            end

            always @(posedge field_clk[1]) begin
                base <= message_data[17:0];
            end

            always @(posedge field_clk[2]) begin
                limit <= message_data[17:0];
            end

            always @(posedge field_clk[3]) begin
                targets_a <= message_data[29:0];
            end

            always @(posedge field_clk[4]) begin
                targets_b <= message_data[29:0];
            end

            always @(posedge field_clk[5]) begin
                targets_c <= message_data[19:0];
            end

            assign working[123*r +: 123] = {targets_c, targets_b, targets_a, limit, base, ctrl};
            assign field_value[6*r] = {25'd0, ctrl};
            assign field_value[6*r+1] = {14'd0, base};
            assign field_value[6*r+2] = {14'd0, limit};
            assign field_value[6*r+3] = {2'd0, targets_a};
            assign field_value[6*r+4] = {2'd0, targets_b};
            assign field_value[6*r+5] = {12'd0, targets_c};
        end
    endgenerate

    // Commit handshake
    wire request;
    wire request_sync;
    wire ack;
    wire ack_sync;
    wire loaded;
    wire loaded_sync;
    wire overflow_sync;
    wire copy;

    kamenz_commit_ring u_commit_ring (
        .ring_clk     (ring_clk),
        .ring_rst     (ring_rst),
        .commit_start (serve_commit),
        .config_write (config_write),
        .ack_sync     (ack_sync),
        .loaded_sync  (loaded_sync),
        .request      (request),
        .busy         (busy),
        .committed    (committed)
    );

    kamenz_sync u_request_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (request),
        .sync_out (request_sync)
    );

    kamenz_commit_core u_commit_core (
        .clk          (clk),
        .rst          (rst),
        .request_sync (request_sync),
        .permit       (permit),
        .copy         (copy),
        .drain        (drain),
        .ack          (ack),
        .loaded       (loaded)
    );

    // Keep sampling the core through a ring reset, so that busy still sees an
    // acknowledge that the reset cut short.
    kamenz_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk      (ring_clk),
        .rst      (1'b0),
        .async_in ({staging_overflow, loaded, ack}),
        .sync_out ({overflow_sync, loaded_sync, ack_sync})
    );

    assign map_loaded = loaded;

    // Core copy of the map. Only the range enables are reset, because the decoders
    // read nothing else of a disabled range. The copy is held inverted, because the
    // flop has only QN, and neither the copy nor the decoders then need an inverter.
    wire copy_clk;
    reg [983:0] map_inverted;

    kamenz_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy || rst),
        .scan_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    integer range;
    always @(posedge copy_clk) begin
        map_inverted <= ~working;
        for (range = 0; range < 8; range = range + 1) begin
            map_inverted[123*range] <= !working[123*range] || rst;
        end
    end

    assign map = ~map_inverted;

    // Read value
    wire [31:0] status_value = {28'd0, overflow_sync, loaded_sync, committed, busy};
    wire [31:0] read_value = map_address ? field_value[6 * register_range + register_field] :
                             status_address ? status_value : 32'd0;

    // Pass the message on to port 0
    assign ring_out_valid = message_valid;
    assign ring_out_data = {message_done || serve_read || serve_write || serve_commit,
                            message[44:32],
                            serve_read ? read_value : message_data};

endmodule
