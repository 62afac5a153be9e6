// Queues, filter and limit of one way

module kamenz_port_way (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [13:0] latest_stamp,
    input  wire        enqueue,
    input  wire        enqueue_write,
    input  wire [39:0] enqueue_address,
    input  wire [9:0]  enqueue_tag,
    input  wire [13:0] enqueue_stamp,
    input  wire [2:0]  enqueue_hash,
    input  wire        grant_read,
    input  wire        grant_write,
    input  wire        completion,
    input  wire        write_done,
    input  wire [2:0]  done_hash,
    input  wire [1:0]  devload,
    input  wire        throttle_enable,
    input  wire        copy,
    input  wire [5:0]  copy_maximum,
    input  wire [5:0]  maximum,
    input  wire [5:0]  minimum,
    output wire [52:0] read_payload,
    output wire [52:0] write_payload,
    output wire        write_head_valid,
    output reg         read_ready,
    output reg         read_clear,
    output reg         write_ready,
    output wire        at_limit,
    output wire        underflow,
    output wire [13:0] read_hold_stamp,
    output wire [13:0] read_shift_stamp,
    output wire        read_hold_load,
    output wire        read_shift_load,
    output wire [13:0] write_hold_stamp,
    output wire [13:0] write_shift_stamp,
    output wire        write_hold_load,
    output wire        write_shift_load,
    output wire        nearly_full,
    output wire        empty_next
);

    wire [5:0]  read_tail_row;
    wire [5:0]  write_tail_row;
    wire [5:0]  read_fetch_row;
    wire [5:0]  write_fetch_row;
    wire        read_unfetched;
    wire        write_unfetched;
    wire        read_room;
    wire        write_room;
    wire        read_nearly_full;
    wire        write_nearly_full;
    wire        read_empty_next;
    wire        write_empty_next;
    wire        write_hold_empty;
    wire        write_shift_empty;
    wire        read_hold_valid;
    wire        read_shift_valid;
    wire        write_hold_valid;
    wire        write_shift_valid;
    wire [23:0] read_hold_key;
    wire [23:0] read_shift_key;
    wire [23:0] write_hold_key;
    wire [23:0] write_shift_key;
    wire [73:0] read_head;
    wire [73:0] write_head;

    // Pick the refill read: first a starved queue while the other queue holds an
    // entry or has one in flight, then the issuing queue, then the read queue
    wire read_starved;
    wire write_starved;
    wire read_held;
    wire write_held;
    wire take_read = grant_read && read_unfetched;
    wire take_write = grant_write && write_unfetched;
    wire idle_read = read_unfetched && read_room;
    wire idle_write = write_unfetched && write_room;
    wire starved_read_first = read_starved && write_held;
    wire starved_write_first = write_starved && read_held;

    wire fetch_read = starved_read_first || (!starved_write_first && (take_read || (!take_write && idle_read)));
    wire fetch_write = !fetch_read && (take_write || idle_write);

    // Queue SRAM, read queue in rows 0 to 63 and write queue in rows 64 to 127
    wire [63:0] read_data;

    kamenz_queue_sram u_sram (
        .clk           (clk),
        .write_enable  (enqueue),
        .write_address ({enqueue_write, enqueue_write ? write_tail_row : read_tail_row}),
        .write_data    ({enqueue_stamp, enqueue_tag, enqueue_address}),
        .read_enable   (fetch_read || fetch_write),
        .read_address  (fetch_read ? {1'b0, read_fetch_row} : {1'b1, write_fetch_row}),
        .read_data     (read_data)
    );

    // Recompute the hash of the row read
    wire [2:0] read_data_hash;

    kamenz_port_hash u_hash (
        .address (read_data[39:0]),
        .hash    (read_data_hash)
    );

    // Store each read's note beside its queue row
    wire [55:0]  enqueued;
    wire [55:0]  issued;
    wire [7:0]   outstanding_kept;
    wire [111:0] stamps;
    wire [6:0]   fetch_note;
    reg  [6:0]   note_in_flight;

    kamenz_port_note_store u_notes (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (enqueue && !enqueue_write),
        .write_row    (read_tail_row),
        .write_note   (enqueued[enqueue_hash * 7 +: 7]),
        .read_row     (read_fetch_row),
        .read_note    (fetch_note)
    );

    always @(posedge clk) begin
        if (fetch_read) begin
            note_in_flight <= fetch_note;
        end
    end

    kamenz_port_queue u_read_queue (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .enqueue         (enqueue && !enqueue_write),
        .issue           (grant_read),
        .fetch           (fetch_read),
        .fetch_entry     ({note_in_flight, read_data_hash, read_data}),
        .tail_row        (read_tail_row),
        .fetch_row       (read_fetch_row),
        .unfetched       (read_unfetched),
        .room            (read_room),
        .nearly_full     (read_nearly_full),
        .empty_next      (read_empty_next),
        .hold_empty      (),
        .shift_empty     (),
        .starved         (read_starved),
        .held            (read_held),
        .head_valid      (),
        .head            (read_head),
        .hold_valid      (read_hold_valid),
        .hold_load       (read_hold_load),
        .hold_key        (read_hold_key),
        .shift_valid     (read_shift_valid),
        .shift_load      (read_shift_load),
        .shift_key       (read_shift_key)
    );

    kamenz_port_queue u_write_queue (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .enqueue         (enqueue && enqueue_write),
        .issue           (grant_write),
        .fetch           (fetch_write),
        .fetch_entry     ({7'd0, read_data_hash, read_data}),
        .tail_row        (write_tail_row),
        .fetch_row       (write_fetch_row),
        .unfetched       (write_unfetched),
        .room            (write_room),
        .nearly_full     (write_nearly_full),
        .empty_next      (write_empty_next),
        .hold_empty      (write_hold_empty),
        .shift_empty     (write_shift_empty),
        .starved         (write_starved),
        .held            (write_held),
        .head_valid      (write_head_valid),
        .head            (write_head),
        .hold_valid      (write_hold_valid),
        .hold_load       (write_hold_load),
        .hold_key        (write_hold_key),
        .shift_valid     (write_shift_valid),
        .shift_load      (write_shift_load),
        .shift_key       (write_shift_key)
    );

    kamenz_port_filter u_filter (
        .clk              (clk),
        .rst              (rst),
        .enqueue_write    (enqueue && enqueue_write),
        .enqueue_hash     (enqueue_hash),
        .issue_write      (grant_write),
        .issue_hash       (write_head[66:64]),
        .issue_stamp      (write_head[63:50]),
        .write_done       (write_done),
        .done_hash        (done_hash),
        .enqueued         (enqueued),
        .issued           (issued),
        .outstanding_kept (outstanding_kept),
        .stamps           (stamps)
    );

    kamenz_port_limit u_limit (
        .clk             (clk),
        .rst             (rst),
        .issue           (grant_read || grant_write),
        .completion      (completion),
        .devload         (devload),
        .throttle_enable (throttle_enable),
        .copy            (copy),
        .copy_maximum    (copy_maximum),
        .maximum         (maximum),
        .minimum         (minimum),
        .at_limit        (at_limit),
        .underflow       (underflow)
    );

    // Filter state as it will be if the write head issues now
    wire [2:0]   issue_hash = write_head[66:64];
    wire [55:0]  write_issued;
    wire [7:0]   write_outstanding;
    wire [111:0] write_stamps;

    genvar bucket;
    generate
        for (bucket = 0; bucket < 8; bucket = bucket + 1) begin : g_bucket
            wire hit = (issue_hash == bucket);

            assign write_issued[bucket * 7 +: 7] = issued[bucket * 7 +: 7] + {6'd0, hit};
            assign write_outstanding[bucket] = outstanding_kept[bucket] || hit;
            assign write_stamps[bucket * 14 +: 14] = hit ? write_head[63:50] : stamps[bucket * 14 +: 14];
        end
    endgenerate

    // Check the next read head for each outcome of the pick
    wire hold_blocked;
    wire hold_clear;
    wire shift_blocked;
    wire shift_clear;
    wire write_blocked;
    wire write_clear;

    kamenz_port_read_check u_hold_check (
        .latest_stamp (latest_stamp),
        .key          (read_hold_key),
        .issued       (issued),
        .outstanding  (outstanding_kept),
        .stamps       (stamps),
        .write_empty  (write_hold_empty),
        .blocked      (hold_blocked),
        .clear        (hold_clear)
    );

    kamenz_port_read_check u_shift_check (
        .latest_stamp (latest_stamp),
        .key          (read_shift_key),
        .issued       (issued),
        .outstanding  (outstanding_kept),
        .stamps       (stamps),
        .write_empty  (write_hold_empty),
        .blocked      (shift_blocked),
        .clear        (shift_clear)
    );

    kamenz_port_read_check u_write_check (
        .latest_stamp (latest_stamp),
        .key          (read_hold_key),
        .issued       (write_issued),
        .outstanding  (write_outstanding),
        .stamps       (write_stamps),
        .write_empty  (write_shift_empty),
        .blocked      (write_blocked),
        .clear        (write_clear)
    );

    // Check the next write head for a write of its hash outstanding
    wire write_hold_ready = write_hold_valid && !outstanding_kept[write_hold_key[16:14]];
    wire write_shift_ready = write_shift_valid && !write_outstanding[write_shift_key[16:14]];

    // Select by the grant, which arrives late
    always @(posedge clk) begin
        if (rst) begin
            read_ready <= 1'b0;
            read_clear <= 1'b0;
            write_ready <= 1'b0;
        end else if (grant_read) begin
            read_ready <= read_shift_valid && !shift_blocked;
            read_clear <= shift_clear;
            write_ready <= write_hold_ready;
        end else if (grant_write) begin
            read_ready <= read_hold_valid && !write_blocked;
            read_clear <= write_clear;
            write_ready <= write_shift_ready;
        end else begin
            read_ready <= read_hold_valid && !hold_blocked;
            read_clear <= hold_clear;
            write_ready <= write_hold_ready;
        end
    end

    wire [7:0] outstanding_next = grant_write ? write_outstanding : outstanding_kept;

    assign read_hold_stamp = read_hold_key[13:0];
    assign read_shift_stamp = read_shift_key[13:0];
    assign write_hold_stamp = write_hold_key[13:0];
    assign write_shift_stamp = write_shift_key[13:0];
    assign read_payload = {read_head[66:64], read_head[49:0]};
    assign write_payload = {write_head[66:64], write_head[49:0]};
    assign nearly_full = read_nearly_full || write_nearly_full;
    assign empty_next = read_empty_next && write_empty_next && (outstanding_next == 8'd0);

endmodule
