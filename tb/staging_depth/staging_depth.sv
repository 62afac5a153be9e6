// Staging depth proof harness

module staging_depth (
    input wire         clk,
    input wire         rst,
    input wire [3:0]   cpl_valid,
    input wire [39:0]  cpl_tag,
    input wire [3:0]   cpl_beat,
    input wire [3:0]   cpl_kind,
    input wire         ha_cpl_ready
);

    wire         staging_overflow;
    wire         ha_cpl_valid;
    wire [529:0] ha_cpl_data;

    // Beat data and poison never decide a grant or a launch, so they are tied to 0
    kamenz_cpl_buffer u_buffer (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .cpl_valid        (cpl_valid),
        .cpl_data         (1024'd0),
        .cpl_tag          (cpl_tag),
        .cpl_beat         (cpl_beat),
        .cpl_kind         (cpl_kind),
        .cpl_poison       (4'd0),
        .error_valid      (2'd0),
        .error_tag        (20'd0),
        .ha_cpl_valid     (ha_cpl_valid),
        .ha_cpl_ready     (ha_cpl_ready),
        .ha_cpl_data      (ha_cpl_data),
        .staging_overflow (staging_overflow)
    );

    // Track each port's last response and an open read
    reg [3:0] last_valid;
    reg [3:0] open_read;
    reg [7:0] open_group;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_link
            always @(posedge clk) begin
                if (rst) begin
                    last_valid[p] <= 1'b0;
                    open_read[p] <= 1'b0;
                end else begin
                    last_valid[p] <= cpl_valid[p];
                    if (cpl_valid[p]) begin
                        open_read[p] <= !cpl_kind[p] && !cpl_beat[p];
                    end
                end
            end

            always @(posedge clk) begin
                if (cpl_valid[p] && !cpl_kind[p] && !cpl_beat[p]) begin
                    open_group[2*p +: 2] <= cpl_tag[10*p +: 2];
                end
            end

            // Keep the link-layer rules: one response in two cycles, and beat 1 of a read as the
            // port's next response after its beat 0, with the same tag group
            always @(*) begin
                if (last_valid[p]) begin
                    assume (!cpl_valid[p]);
                end
                if (cpl_valid[p] && open_read[p]) begin
                    assume (!cpl_kind[p] && cpl_beat[p] && cpl_tag[10*p +: 2] == open_group[2*p +: 2]);
                end
                if (cpl_valid[p] && !open_read[p]) begin
                    assume (cpl_kind[p] || !cpl_beat[p]);
                end
            end
        end
    endgenerate

    // Start in reset, then never reset again
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume (rst == !started);
        if (started) begin
            assert (!staging_overflow);
        end
    end

endmodule
