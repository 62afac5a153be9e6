// CXL.mem request scheduler, top level

module kamenz_sched #(
    parameter WAYS = 4
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,
    input  wire         ha_req0_valid,
    output wire         ha_req0_ready,
    input  wire [95:0]  ha_req0_data,
    input  wire         ha_req1_valid,
    output wire         ha_req1_ready,
    input  wire [95:0]  ha_req1_data,
    output wire         ha_cpl_valid,
    input  wire         ha_cpl_ready,
    output wire [529:0] ha_cpl_data,
    output wire         ll0_req_valid,
    output wire [56:0]  ll0_req_data,
    input  wire         ll0_crd_req,
    input  wire         ll0_crd_rwd,
    input  wire         ll0_rsp_valid,
    input  wire [276:0] ll0_rsp_data,
    output wire         ll1_req_valid,
    output wire [56:0]  ll1_req_data,
    input  wire         ll1_crd_req,
    input  wire         ll1_crd_rwd,
    input  wire         ll1_rsp_valid,
    input  wire [276:0] ll1_rsp_data,
    output wire         ll2_req_valid,
    output wire [56:0]  ll2_req_data,
    input  wire         ll2_crd_req,
    input  wire         ll2_crd_rwd,
    input  wire         ll2_rsp_valid,
    input  wire [276:0] ll2_rsp_data,
    output wire         ll3_req_valid,
    output wire [56:0]  ll3_req_data,
    input  wire         ll3_crd_req,
    input  wire         ll3_crd_rwd,
    input  wire         ll3_rsp_valid,
    input  wire [276:0] ll3_rsp_data,
    input  wire         ring_in_valid,
    input  wire [45:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [45:0]  ring_out_data
);

    // Reset synchronizers
    wire rst;
    wire ring_rst;

    kamenz_reset_sync u_reset_sync (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    kamenz_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .raw_rst_n (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // The flow stitches the top's own chains
    assign scan_out[1:0] = 2'b00;

    // Request lanes
    wire        admit;
    wire [15:0] steer_used;
    wire [1:0]  decode_busy;
    wire [7:0]  decode_steer;
    wire        lane0_valid;
    wire [45:0] lane0_address;
    wire [9:0]  lane0_tag;
    wire        lane0_write;
    wire        lane1_valid;
    wire [45:0] lane1_address;
    wire [9:0]  lane1_tag;
    wire        lane1_write;
    wire [12:0] accept_cycle;

    kamenz_request_lanes u_lanes (
        .clk           (clk),
        .rst           (rst),
        .ha_req0_valid (ha_req0_valid),
        .ha_req0_data  (ha_req0_data),
        .ha_req1_valid (ha_req1_valid),
        .ha_req1_data  (ha_req1_data),
        .ha_req0_ready (ha_req0_ready),
        .ha_req1_ready (ha_req1_ready),
        .admit         (admit),
        .steer_used    (steer_used),
        .decode_busy   (decode_busy),
        .decode_steer  (decode_steer),
        .lane0_valid   (lane0_valid),
        .lane0_address (lane0_address),
        .lane0_tag     (lane0_tag),
        .lane0_write   (lane0_write),
        .lane1_valid   (lane1_valid),
        .lane1_address (lane1_address),
        .lane1_tag     (lane1_tag),
        .lane1_write   (lane1_write),
        .accept_cycle  (accept_cycle)
    );

    // Interleave decoders
    wire [983:0] map;
    wire [1:0]   decode_valid;
    wire [1:0]   decode_error;
    wire [135:0] decode_request;
    wire [19:0]  decode_tag;

    kamenz_decoder #(
        .WAYS (WAYS)
    ) u_decoder0 (
        .clk         (clk),
        .rst         (rst),
        .map         (map),
        .in_valid    (lane0_valid),
        .in_address  (lane0_address),
        .in_tag      (lane0_tag),
        .in_write    (lane0_write),
        .in_stamp    ({accept_cycle, 1'b0}),
        .busy        (decode_busy[0]),
        .out_valid   (decode_valid[0]),
        .out_error   (decode_error[0]),
        .out_steer   (decode_steer[3:0]),
        .out_request (decode_request[67:0]),
        .out_tag     (decode_tag[9:0])
    );

    kamenz_decoder #(
        .WAYS (WAYS)
    ) u_decoder1 (
        .clk         (clk),
        .rst         (rst),
        .map         (map),
        .in_valid    (lane1_valid),
        .in_address  (lane1_address),
        .in_tag      (lane1_tag),
        .in_write    (lane1_write),
        .in_stamp    ({accept_cycle, 1'b1}),
        .busy        (decode_busy[1]),
        .out_valid   (decode_valid[1]),
        .out_error   (decode_error[1]),
        .out_steer   (decode_steer[7:4]),
        .out_request (decode_request[135:68]),
        .out_tag     (decode_tag[19:10])
    );

    // Steering FIFOs
    wire [3:0]   req_valid;
    wire [271:0] req_data;
    wire [3:0]   req_ready;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_steer
            kamenz_steer_fifo u_fifo (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .lane0_valid   (decode_steer[p]),
                .lane0_request (decode_request[67:0]),
                .lane1_valid   (decode_steer[4+p]),
                .lane1_request (decode_request[135:68]),
                .req_valid     (req_valid[p]),
                .req_data      (req_data[68*p +: 68]),
                .req_ready     (req_ready[p]),
                .used          (steer_used[4*p +: 4])
            );
        end
    endgenerate

    // Drain check for a map commit
    wire [3:0] queues_empty;
    wire [3:0] credits_loaded;
    wire       map_loaded;
    wire       drain;
    reg        queues_empty_q;

    always @(posedge clk) begin
        if (rst) begin
            queues_empty_q <= 1'b0;
        end else begin
            queues_empty_q <= &queues_empty;
        end
    end

    wire top_idle = !ha_req0_ready && !ha_req1_ready && !lane0_valid && !lane1_valid
                 && (decode_busy == 2'd0) && (decode_steer == 8'd0) && (steer_used == 16'd0);

    // Permit comes from a register, so that the map's copy gate, whose enable reaches about a hundred
    // gate copies, starts from flops beside it and not from the partitions' late queues_empty outputs.
    // The copy follows one edge later. The lanes stay closed until the map is loaded, so nothing that
    // the drain check saw empty fills in that cycle.
    reg permit;

    always @(posedge clk) begin
        if (rst) begin
            permit <= 1'b0;
        end else begin
            permit <= top_idle && (&queues_empty) && queues_empty_q;
        end
    end

    assign admit = map_loaded && (&credits_loaded) && !drain;

    // Ring node 0
    wire        staging_overflow;
    wire        node0_out_valid;
    wire [45:0] node0_out_data;

    kamenz_map_node u_map_node (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (node0_out_valid),
        .ring_out_data    (node0_out_data),
        .permit           (permit),
        .staging_overflow (staging_overflow),
        .map              (map),
        .map_loaded       (map_loaded),
        .drain            (drain)
    );

    // Port partitions
    wire [3:0]    cpl_valid;
    wire [1023:0] cpl_data;
    wire [39:0]   cpl_tag;
    wire [3:0]    cpl_beat;
    wire [3:0]    cpl_kind;
    wire [3:0]    cpl_poison;
    wire [4:0]    ring_valid;
    wire [229:0]  ring_data;
    wire [3:0]    ll_req_valid;
    wire [227:0]  ll_req_data;
    wire [3:0]    ll_crd_req = {ll3_crd_req, ll2_crd_req, ll1_crd_req, ll0_crd_req};
    wire [3:0]    ll_crd_rwd = {ll3_crd_rwd, ll2_crd_rwd, ll1_crd_rwd, ll0_crd_rwd};
    wire [3:0]    ll_rsp_valid = {ll3_rsp_valid, ll2_rsp_valid, ll1_rsp_valid, ll0_rsp_valid};
    wire [1107:0] ll_rsp_data = {ll3_rsp_data, ll2_rsp_data, ll1_rsp_data, ll0_rsp_data};

    assign ring_valid[0] = node0_out_valid;
    assign ring_data[45:0] = node0_out_data;

    kamenz_port #(
        .WAYS (WAYS)
    ) u_port0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2 +: 2]),
        .scan_out       (scan_out[2 +: 2]),
        .port_id        (2'd0),
        .req_valid      (req_valid[0]),
        .req_ready      (req_ready[0]),
        .req_data       (req_data[0 +: 68]),
        .queues_empty   (queues_empty[0]),
        .credits_loaded (credits_loaded[0]),
        .cpl_valid      (cpl_valid[0]),
        .cpl_data       (cpl_data[0 +: 256]),
        .cpl_tag        (cpl_tag[0 +: 10]),
        .cpl_beat       (cpl_beat[0]),
        .cpl_kind       (cpl_kind[0]),
        .cpl_poison     (cpl_poison[0]),
        .ll_req_valid   (ll_req_valid[0]),
        .ll_req_data    (ll_req_data[0 +: 57]),
        .ll_crd_req     (ll_crd_req[0]),
        .ll_crd_rwd     (ll_crd_rwd[0]),
        .ll_rsp_valid   (ll_rsp_valid[0]),
        .ll_rsp_data    (ll_rsp_data[0 +: 277]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0 +: 46]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[46 +: 46])
    );

    kamenz_port #(
        .WAYS (WAYS)
    ) u_port1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[4 +: 2]),
        .scan_out       (scan_out[4 +: 2]),
        .port_id        (2'd1),
        .req_valid      (req_valid[1]),
        .req_ready      (req_ready[1]),
        .req_data       (req_data[68 +: 68]),
        .queues_empty   (queues_empty[1]),
        .credits_loaded (credits_loaded[1]),
        .cpl_valid      (cpl_valid[1]),
        .cpl_data       (cpl_data[256 +: 256]),
        .cpl_tag        (cpl_tag[10 +: 10]),
        .cpl_beat       (cpl_beat[1]),
        .cpl_kind       (cpl_kind[1]),
        .cpl_poison     (cpl_poison[1]),
        .ll_req_valid   (ll_req_valid[1]),
        .ll_req_data    (ll_req_data[57 +: 57]),
        .ll_crd_req     (ll_crd_req[1]),
        .ll_crd_rwd     (ll_crd_rwd[1]),
        .ll_rsp_valid   (ll_rsp_valid[1]),
        .ll_rsp_data    (ll_rsp_data[277 +: 277]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[46 +: 46]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[92 +: 46])
    );

    kamenz_port #(
        .WAYS (WAYS)
    ) u_port2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[6 +: 2]),
        .scan_out       (scan_out[6 +: 2]),
        .port_id        (2'd2),
        .req_valid      (req_valid[2]),
        .req_ready      (req_ready[2]),
        .req_data       (req_data[136 +: 68]),
        .queues_empty   (queues_empty[2]),
        .credits_loaded (credits_loaded[2]),
        .cpl_valid      (cpl_valid[2]),
        .cpl_data       (cpl_data[512 +: 256]),
        .cpl_tag        (cpl_tag[20 +: 10]),
        .cpl_beat       (cpl_beat[2]),
        .cpl_kind       (cpl_kind[2]),
        .cpl_poison     (cpl_poison[2]),
        .ll_req_valid   (ll_req_valid[2]),
        .ll_req_data    (ll_req_data[114 +: 57]),
        .ll_crd_req     (ll_crd_req[2]),
        .ll_crd_rwd     (ll_crd_rwd[2]),
        .ll_rsp_valid   (ll_rsp_valid[2]),
        .ll_rsp_data    (ll_rsp_data[554 +: 277]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[92 +: 46]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[138 +: 46])
    );

    kamenz_port #(
        .WAYS (WAYS)
    ) u_port3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[8 +: 2]),
        .scan_out       (scan_out[8 +: 2]),
        .port_id        (2'd3),
        .req_valid      (req_valid[3]),
        .req_ready      (req_ready[3]),
        .req_data       (req_data[204 +: 68]),
        .queues_empty   (queues_empty[3]),
        .credits_loaded (credits_loaded[3]),
        .cpl_valid      (cpl_valid[3]),
        .cpl_data       (cpl_data[768 +: 256]),
        .cpl_tag        (cpl_tag[30 +: 10]),
        .cpl_beat       (cpl_beat[3]),
        .cpl_kind       (cpl_kind[3]),
        .cpl_poison     (cpl_poison[3]),
        .ll_req_valid   (ll_req_valid[3]),
        .ll_req_data    (ll_req_data[171 +: 57]),
        .ll_crd_req     (ll_crd_req[3]),
        .ll_crd_rwd     (ll_crd_rwd[3]),
        .ll_rsp_valid   (ll_rsp_valid[3]),
        .ll_rsp_data    (ll_rsp_data[831 +: 277]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[138 +: 46]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[184 +: 46])
    );

    assign ll0_req_valid = ll_req_valid[0];
    assign ll1_req_valid = ll_req_valid[1];
    assign ll2_req_valid = ll_req_valid[2];
    assign ll3_req_valid = ll_req_valid[3];
    assign ll0_req_data = ll_req_data[56:0];
    assign ll1_req_data = ll_req_data[113:57];
    assign ll2_req_data = ll_req_data[170:114];
    assign ll3_req_data = ll_req_data[227:171];

    // Port 3's ring register drives the east edge, keeping five cycles through the ring
    assign ring_out_valid = ring_valid[4];
    assign ring_out_data = ring_data[229:184];

    // Completion buffer
    kamenz_cpl_buffer u_cpl_buffer (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .cpl_valid        (cpl_valid),
        .cpl_data         (cpl_data),
        .cpl_tag          (cpl_tag),
        .cpl_beat         (cpl_beat),
        .cpl_kind         (cpl_kind),
        .cpl_poison       (cpl_poison),
        .error_valid      (decode_valid & decode_error),
        .error_tag        (decode_tag),
        .ha_cpl_valid     (ha_cpl_valid),
        .ha_cpl_ready     (ha_cpl_ready),
        .ha_cpl_data      (ha_cpl_data),
        .staging_overflow (staging_overflow)
    );

endmodule
