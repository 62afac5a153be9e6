// Counting filter of one way

module kamenz_port_filter (
    input  wire         clk,
    input  wire         rst,
    input  wire         enqueue_write,
    input  wire [2:0]   enqueue_hash,
    input  wire         issue_write,
    input  wire [2:0]   issue_hash,
    input  wire [13:0]  issue_stamp,
    input  wire         write_done,
    input  wire [2:0]   done_hash,
    output wire [55:0]  enqueued,
    output wire [55:0]  issued,
    output wire [7:0]   outstanding_kept,
    output wire [111:0] stamps
);

    reg [6:0]  enqueued_count [0:7];
    reg [6:0]  issued_count [0:7];
    reg [7:0]  outstanding;
    reg [13:0] outstanding_stamp [0:7];

    genvar bucket;
    generate
        for (bucket = 0; bucket < 8; bucket = bucket + 1) begin : g_bucket
            wire enqueue_hit = enqueue_write && (enqueue_hash == bucket);
            wire issue_hit = issue_write && (issue_hash == bucket);
            wire done_hit = write_done && (done_hash == bucket);

            wire [6:0] issued_bucket_next = issued_count[bucket] + {6'd0, issue_hit};

            // Set at issue, cleared when the completion is taken
            wire outstanding_bucket_next = issue_hit || (outstanding[bucket] && !done_hit);

            always @(posedge clk) begin
                if (rst) begin
                    enqueued_count[bucket] <= 7'd0;
                    issued_count[bucket] <= 7'd0;
                    outstanding[bucket] <= 1'b0;
                end else begin
                    if (enqueue_hit) begin
                        enqueued_count[bucket] <= enqueued_count[bucket] + 7'd1;
                    end
                    issued_count[bucket] <= issued_bucket_next;
                    outstanding[bucket] <= outstanding_bucket_next;
                end
            end

            // Keep the stamp of the outstanding write
            always @(posedge clk) begin
                if (issue_hit) begin
                    outstanding_stamp[bucket] <= issue_stamp;
                end
            end

            // Leave out the write issuing now, which the way adds itself
            assign enqueued[bucket * 7 +: 7] = enqueued_count[bucket];
            assign issued[bucket * 7 +: 7] = issued_count[bucket];
            assign outstanding_kept[bucket] = outstanding[bucket] && !done_hit;
            assign stamps[bucket * 14 +: 14] = outstanding_stamp[bucket];
        end
    endgenerate

endmodule
