// Port partition

module kamenz_port #(
    parameter WAYS = 4
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire [1:0]   port_id,
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [67:0]  req_data,
    output reg          queues_empty,
    output wire         credits_loaded,
    output wire         cpl_valid,
    output wire [255:0] cpl_data,
    output wire [9:0]   cpl_tag,
    output wire         cpl_beat,
    output wire         cpl_kind,
    output wire         cpl_poison,
    output wire         ll_req_valid,
    output wire [56:0]  ll_req_data,
    input  wire         ll_crd_req,
    input  wire         ll_crd_rwd,
    input  wire         ll_rsp_valid,
    input  wire [276:0] ll_rsp_data,
    input  wire         ring_in_valid,
    input  wire [45:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [45:0]  ring_out_data
);

    // Scan chains are stitched by the flow
    assign scan_out = 2'b00;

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

    // Ring node and configuration copy
    wire              request;
    wire              ack;
    wire              copy;
    wire              load_credits;
    wire [WAYS*6-1:0] working_maximum;
    wire [WAYS*6-1:0] working_minimum;
    wire [15:0]       working_credits;
    wire              working_throttle;
    wire [WAYS*6-1:0] maximum;
    wire [WAYS*6-1:0] minimum;
    wire [15:0]       credits;
    wire              throttle;
    wire              req_over_return;
    wire              rwd_over_return;
    wire [WAYS-1:0]   underflow;

    kamenz_port_ring #(
        .WAYS (WAYS)
    ) u_ring (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .scan_en          (scan_en),
        .port_id          (port_id),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .ack              (ack),
        .loaded           (credits_loaded),
        .core_status      ({underflow, rwd_over_return, req_over_return}),
        .request          (request),
        .working_maximum  (working_maximum),
        .working_minimum  (working_minimum),
        .working_credits  (working_credits),
        .working_throttle (working_throttle)
    );

    kamenz_port_config #(
        .WAYS (WAYS)
    ) u_config (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .request          (request),
        .working_maximum  (working_maximum),
        .working_minimum  (working_minimum),
        .working_credits  (working_credits),
        .working_throttle (working_throttle),
        .copy             (copy),
        .ack              (ack),
        .loaded           (credits_loaded),
        .load_credits     (load_credits),
        .maximum          (maximum),
        .minimum          (minimum),
        .credits          (credits),
        .throttle         (throttle)
    );

    // Credit pools
    wire issue_read;
    wire issue_write;
    wire req_credit;
    wire rwd_credit;

    kamenz_port_credit u_req_credit (
        .clk           (clk),
        .rst           (rst),
        .credit_return (ll_crd_req),
        .load          (load_credits),
        .load_value    (working_credits[7:0]),
        .loaded_value  (credits[7:0]),
        .use_credit    (issue_read),
        .available     (req_credit),
        .over_return   (req_over_return)
    );

    kamenz_port_credit u_rwd_credit (
        .clk           (clk),
        .rst           (rst),
        .credit_return (ll_crd_rwd),
        .load          (load_credits),
        .load_value    (working_credits[15:8]),
        .loaded_value  (credits[15:8]),
        .use_credit    (issue_write),
        .available     (rwd_credit),
        .over_return   (rwd_over_return)
    );

    // Response input register
    wire [15:0] response_tag;
    wire        write_done;
    wire [1:0]  devload;
    wire        completion;

    kamenz_port_response u_response (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .rsp_valid  (ll_rsp_valid),
        .rsp_data   (ll_rsp_data),
        .valid      (cpl_valid),
        .beat_data  (cpl_data),
        .tag        (response_tag),
        .beat       (cpl_beat),
        .write_done (write_done),
        .poison     (cpl_poison),
        .devload    (devload),
        .completion (completion)
    );

    assign cpl_tag = response_tag[9:0];
    assign cpl_kind = write_done;

    // Request fields
    wire        take = req_valid && req_ready;
    wire [39:0] enqueue_address = req_data[39:0];
    wire [9:0]  enqueue_tag = req_data[49:40];
    wire [13:0] enqueue_stamp = req_data[63:50];
    wire [2:0]  enqueue_way = req_data[66:64];
    wire        enqueue_write = req_data[67];
    wire [2:0]  enqueue_hash;

    kamenz_port_hash u_enqueue_hash (
        .address (enqueue_address),
        .hash    (enqueue_hash)
    );

    // Track the latest stamp as the reference for ages
    reg [13:0] latest_stamp;

    always @(posedge clk) begin
        if (rst) begin
            latest_stamp <= 14'd0;
        end else if (take) begin
            latest_stamp <= enqueue_stamp;
        end
    end

    // Ways
    wire [WAYS*53-1:0] read_heads;
    wire [WAYS*53-1:0] write_heads;
    wire [WAYS-1:0]    write_head_valid;
    wire [WAYS-1:0]    read_ready;
    wire [WAYS-1:0]    read_clear;
    wire [WAYS-1:0]    write_ready;
    wire [WAYS-1:0]    at_limit;
    wire [WAYS*14-1:0] read_hold_stamps;
    wire [WAYS*14-1:0] read_shift_stamps;
    wire [WAYS-1:0]    read_hold_loads;
    wire [WAYS-1:0]    read_shift_loads;
    wire [WAYS*14-1:0] write_hold_stamps;
    wire [WAYS*14-1:0] write_shift_stamps;
    wire [WAYS-1:0]    write_hold_loads;
    wire [WAYS-1:0]    write_shift_loads;
    wire [WAYS-1:0]    nearly_full;
    wire [WAYS-1:0]    empty_next;
    wire [WAYS-1:0]    grant_read;
    wire [WAYS-1:0]    grant_write;

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            localparam [2:0] WAY = way;

            wire        way_response = (response_tag[15:13] == WAY);

            kamenz_port_way u_way (
                .clk              (clk),
                .rst              (rst),
                .scan_en          (scan_en),
                .latest_stamp        (latest_stamp),
                .enqueue          (take && (enqueue_way == WAY)),
                .enqueue_write    (enqueue_write),
                .enqueue_address  (enqueue_address),
                .enqueue_tag      (enqueue_tag),
                .enqueue_stamp    (enqueue_stamp),
                .enqueue_hash     (enqueue_hash),
                .grant_read       (grant_read[way]),
                .grant_write      (grant_write[way]),
                .completion       (completion && way_response),
                .write_done       (cpl_valid && write_done && way_response),
                .done_hash        (response_tag[12:10]),
                .devload          (devload),
                .throttle_enable  (throttle),
                .copy             (copy),
                .copy_maximum     (working_maximum[way * 6 +: 6]),
                .maximum          (maximum[way * 6 +: 6]),
                .minimum          (minimum[way * 6 +: 6]),
                .read_payload     (read_heads[way * 53 +: 53]),
                .write_payload    (write_heads[way * 53 +: 53]),
                .write_head_valid (write_head_valid[way]),
                .read_ready       (read_ready[way]),
                .read_clear       (read_clear[way]),
                .write_ready      (write_ready[way]),
                .at_limit         (at_limit[way]),
                .underflow        (underflow[way]),
                .read_hold_stamp   (read_hold_stamps[way * 14 +: 14]),
                .read_shift_stamp  (read_shift_stamps[way * 14 +: 14]),
                .read_hold_load    (read_hold_loads[way]),
                .read_shift_load   (read_shift_loads[way]),
                .write_hold_stamp  (write_hold_stamps[way * 14 +: 14]),
                .write_shift_stamp (write_shift_stamps[way * 14 +: 14]),
                .write_hold_load   (write_hold_loads[way]),
                .write_shift_load  (write_shift_loads[way]),
                .nearly_full      (nearly_full[way]),
                .empty_next       (empty_next[way])
            );
        end
    endgenerate

    // Issue pick
    kamenz_port_pick #(
        .WAYS (WAYS)
    ) u_pick (
        .clk               (clk),
        .rst               (rst),
        .latest_stamp         (latest_stamp),
        .read_ready        (read_ready),
        .read_clear        (read_clear),
        .write_ready       (write_ready),
        .write_head_valid  (write_head_valid),
        .at_limit          (at_limit),
        .req_credit        (req_credit),
        .rwd_credit        (rwd_credit),
        .read_heads        (read_heads),
        .write_heads       (write_heads),
        .read_hold_stamps   (read_hold_stamps),
        .read_shift_stamps  (read_shift_stamps),
        .read_hold_loads    (read_hold_loads),
        .read_shift_loads   (read_shift_loads),
        .write_hold_stamps  (write_hold_stamps),
        .write_shift_stamps (write_shift_stamps),
        .write_hold_loads   (write_hold_loads),
        .write_shift_loads  (write_shift_loads),
        .grant_read        (grant_read),
        .grant_write       (grant_write),
        .issue_read        (issue_read),
        .issue_write       (issue_write),
        .ll_req_valid      (ll_req_valid),
        .ll_req_data       (ll_req_data)
    );

    // Ready and empty status registers
    always @(posedge clk) begin
        if (rst) begin
            req_ready <= 1'b0;
            queues_empty <= 1'b0;
        end else begin
            req_ready <= !(|nearly_full);
            queues_empty <= (&empty_next) && !take;
        end
    end

endmodule
