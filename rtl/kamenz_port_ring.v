// Ring node of a port

module kamenz_port_ring #(
    parameter WAYS = 4
) (
    input  wire              ring_clk,
    input  wire              ring_rst,
    input  wire              scan_en,
    input  wire [1:0]        port_id,
    input  wire              ring_in_valid,
    input  wire [45:0]       ring_in_data,
    output reg               ring_out_valid,
    output reg  [45:0]       ring_out_data,
    input  wire              ack,
    input  wire              loaded,
    input  wire [WAYS+1:0]   core_status,
    output wire              request,
    output wire [WAYS*6-1:0] working_maximum,
    output wire [WAYS*6-1:0] working_minimum,
    output wire [15:0]       working_credits,
    output wire              working_throttle
);

    // Message fields
    wire [31:0] data = ring_in_data[31:0];
    wire [7:0]  address = ring_in_data[39:32];
    wire [2:0]  node = ring_in_data[42:40];
    wire [1:0]  op = ring_in_data[44:43];
    wire        done = ring_in_data[45];

    wire busy;
    wire committed;

    // Serve messages for this node that no node has served
    wire mine = ring_in_valid && !done && (node == {1'b0, port_id} + 3'd1);

    wire read_op = mine && (op == 2'd0);
    wire write_op = mine && (op == 2'd1) && !busy;
    wire commit_op = mine && (op == 2'd2) && !busy;

    wire [WAYS-1:0] limit_hit;
    wire            credits_hit = (address == 8'h10);
    wire            throttle_hit = (address == 8'h11);
    wire            config_write = write_op && ((|limit_hit) || credits_hit || throttle_hit);

    // Bring the handshake and status into the ring domain. Both keep sampling the
    // core through a ring reset, so that the first message served after it reads
    // the core's state and busy still sees an acknowledge that the reset cut short.
    wire [1:0]      handshake_sync;
    wire [WAYS+1:0] status_sync;

    kamenz_sync #(
        .WIDTH (2)
    ) u_handshake_sync (
        .clk      (ring_clk),
        .rst      (1'b0),
        .async_in ({loaded, ack}),
        .sync_out (handshake_sync)
    );

    kamenz_sync #(
        .WIDTH (WAYS + 2)
    ) u_status_sync (
        .clk      (ring_clk),
        .rst      (1'b0),
        .async_in (core_status),
        .sync_out (status_sync)
    );

    kamenz_commit_ring u_commit (
        .ring_clk     (ring_clk),
        .ring_rst     (ring_rst),
        .commit_start (commit_op),
        .config_write (config_write),
        .ack_sync     (handshake_sync[0]),
        .loaded_sync  (handshake_sync[1]),
        .request      (request),
        .busy         (busy),
        .committed    (committed)
    );

    // Working registers, no reset
    wire [31:0] limit_value [0:WAYS-1];

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            wire      way_clk;
            reg [5:0] maximum;
            reg [5:0] minimum;

            localparam [7:0] LIMIT_ADDRESS = way;

            assign limit_hit[way] = (address == LIMIT_ADDRESS);

            kamenz_clock_gate u_gate (
                .clk         (ring_clk),
                .enable      (write_op && limit_hit[way]),
                .scan_enable (scan_en),
                .gated_clk   (way_clk)
            );

            always @(posedge way_clk) begin
                maximum <= data[5:0];
                minimum <= data[13:8];
            end

            assign limit_value[way] = {18'd0, minimum, 2'd0, maximum};
            assign working_maximum[way * 6 +: 6] = maximum;
            assign working_minimum[way * 6 +: 6] = minimum;
        end
    endgenerate

    wire        credits_clk;
    reg  [15:0] credits;
    reg         throttle;

    kamenz_clock_gate u_credits_gate (
        .clk         (ring_clk),
        .enable      (write_op && (credits_hit || throttle_hit)),
        .scan_enable (scan_en),
        .gated_clk   (credits_clk)
    );

    always @(posedge credits_clk) begin
        if (credits_hit) begin
            credits <= data[15:0];
        end
        if (throttle_hit) begin
            throttle <= data[0];
        end
    end

    assign working_credits = credits;
    assign working_throttle = throttle;

    // Read the addressed register
    wire [31:0] status = {{(32 - WAYS - 5){1'b0}}, status_sync, handshake_sync[1], committed, busy};

    reg [31:0] read_value;
    integer    index;

    always @(*) begin
        read_value = 32'd0;
        for (index = 0; index < WAYS; index = index + 1) begin
            if (limit_hit[index]) begin
                read_value = limit_value[index];
            end
        end
        if (credits_hit) begin
            read_value = {16'd0, credits};
        end
        if (throttle_hit) begin
            read_value = {31'd0, throttle};
        end
        if (address == 8'h20) begin
            read_value = status;
        end
    end

    // Pass the message on after one cycle
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= {done || read_op || write_op || commit_op, op, node, address, read_op ? read_value : data};
    end

endmodule
