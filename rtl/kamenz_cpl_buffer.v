// Completion buffer

module kamenz_cpl_buffer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [3:0]    cpl_valid,
    input  wire [1023:0] cpl_data,
    input  wire [39:0]   cpl_tag,
    input  wire [3:0]    cpl_beat,
    input  wire [3:0]    cpl_kind,
    input  wire [3:0]    cpl_poison,
    input  wire [1:0]    error_valid,
    input  wire [19:0]   error_tag,
    output wire          ha_cpl_valid,
    input  wire          ha_cpl_ready,
    output wire [529:0]  ha_cpl_data,
    output wire          staging_overflow
);

    // Staging FIFOs, one per port
    wire [3:0]    head_valid;
    wire [31:0]   head_banks;
    wire [31:0]   head_row;
    wire [63:0]   head_high;
    wire [63:0]   head_low;
    wire [1023:0] head_data;
    wire [3:0]    head_poison;
    wire [3:0]    head_waited;
    wire [15:0]   next_groups;
    wire [3:0]    crowded;
    wire [3:0]    pop;
    wire [3:0]    write_done_valid;
    wire [39:0]   write_done_tag;
    wire [3:0]    overflow;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            kamenz_stage_fifo u_stage (
                .clk              (clk),
                .rst              (rst),
                .scan_en          (scan_en),
                .cpl_valid        (cpl_valid[p]),
                .cpl_data         (cpl_data[256*p +: 256]),
                .cpl_tag          (cpl_tag[10*p +: 10]),
                .cpl_beat         (cpl_beat[p]),
                .cpl_kind         (cpl_kind[p]),
                .cpl_poison       (cpl_poison[p]),
                .head_valid       (head_valid[p]),
                .head_banks       (head_banks[8*p +: 8]),
                .head_row         (head_row[8*p +: 8]),
                .head_high        (head_high[16*p +: 16]),
                .head_low         (head_low[16*p +: 16]),
                .head_data        (head_data[256*p +: 256]),
                .head_poison      (head_poison[p]),
                .head_waited      (head_waited[p]),
                .next_groups      (next_groups[4*p +: 4]),
                .crowded          (crowded[p]),
                .pop              (pop[p]),
                .write_done_valid (write_done_valid[p]),
                .write_done_tag   (write_done_tag[10*p +: 10]),
                .overflow         (overflow[p])
            );
        end
    endgenerate

    // The four sticky bits are ORed and registered here, so that the STATUS
    // synchronizer of the ring domain samples one register of this domain.
    reg overflow_any;
    always @(posedge clk) begin
        if (rst) begin
            overflow_any <= 1'b0;
        end else begin
            overflow_any <= |overflow;
        end
    end

    assign staging_overflow = overflow_any;

    // Line selector
    wire [1023:0] ready;
    wire [7:0]    bank_single;
    wire [3:0]    banks_free;
    wire [3:0]    hold_open;
    wire          place_free;
    wire          read_valid;
    wire [1:0]    read_group;
    wire [7:0]    read_row;
    wire [3:0]    read_no_data;
    wire [3:0]    read_detail;

    // A group read at the next edge must meet no beat that has waited by then. A head waits if
    // it loses its bank now, and a beat from a store counts as waited, so each bank of the group
    // may have one request at most and no FIFO may hold a beat of the group behind its head.
    // Any other read could take a bank cycle that four ports at full rate never give back.
    wire [3:0] group_behind = next_groups[3:0] | next_groups[7:4] | next_groups[11:8] | next_groups[15:12];

    assign banks_free[0] = bank_single[0] && bank_single[1] && !group_behind[0];
    assign banks_free[1] = bank_single[2] && bank_single[3] && !group_behind[1];
    assign banks_free[2] = bank_single[4] && bank_single[5] && !group_behind[2];
    assign banks_free[3] = bank_single[6] && bank_single[7] && !group_behind[3];

    kamenz_line_select u_select (
        .clk        (clk),
        .rst        (rst),
        .ready      (ready),
        .group_open (banks_free & hold_open),
        .place_free (place_free),
        .read_valid (read_valid),
        .read_group (read_group),
        .read_row   (read_row)
    );

    // Banks and write arbiters. Beat b of group g lives in bank 2g + b.
    wire [31:0]   grants;
    wire [2047:0] bank_data;
    wire [3:0]    line_valid;
    wire [63:0]   line_high;
    wire [63:0]   line_low;
    wire [3:0]    line_poison;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [3:0]   request;
            wire [3:0]   choice;
            wire [3:0]   grant;
            localparam integer GROUP = b / 2;
            wire         read_request = read_valid && (read_group == GROUP[1:0]);
            reg  [7:0]   write_row;
            reg  [15:0]  write_high;
            reg  [15:0]  write_low;
            reg  [255:0] write_data;
            reg          write_poison;
            integer      q;

            for (p = 0; p < 4; p = p + 1) begin : g_request
                assign request[p] = head_valid[p] && head_banks[8*p+b];
            end

            assign bank_single[b] = !((request[0] && request[1]) || (request[0] && request[2]) || (request[0] && request[3])
                                   || (request[1] && request[2]) || (request[1] && request[3]) || (request[2] && request[3]));

            kamenz_bank_arbiter u_arbiter (
                .clk          (clk),
                .rst          (rst),
                .request      (request),
                .waited       (head_waited),
                .crowded      (crowded),
                .read_request (read_request),
                .choice       (choice),
                .grant        (grant)
            );

            // Select the chosen port's beat, ahead of the grant that the line read gates
            always @(*) begin
                write_row = 8'd0;
                write_high = 16'd0;
                write_low = 16'd0;
                write_data = 256'd0;
                write_poison = 1'b0;
                for (q = 0; q < 4; q = q + 1) begin
                    write_row = write_row | ({8{choice[q]}} & head_row[8*q +: 8]);
                    write_high = write_high | ({16{choice[q]}} & head_high[16*q +: 16]);
                    write_low = write_low | ({16{choice[q]}} & head_low[16*q +: 16]);
                    write_data = write_data | ({256{choice[q]}} & head_data[256*q +: 256]);
                    write_poison = write_poison | (choice[q] & head_poison[q]);
                end
            end

            kamenz_bank_sram u_bank (
                .clk          (clk),
                .enable       ((|grant) || read_request),
                .write_enable (|grant),
                .address      (read_request ? read_row : write_row),
                .write_data   (write_data),
                .read_data    (bank_data[256*b +: 256])
            );

            assign grants[4*b +: 4] = grant;

            // Beat 1 written makes the line ready
            if (b % 2 == 1) begin : g_line
                assign line_valid[b/2] = |grant;
                assign line_high[16*(b/2) +: 16] = write_high;
                assign line_low[16*(b/2) +: 16] = write_low;
                assign line_poison[b/2] = write_poison;
            end
        end
    endgenerate

    // Pop every port whose head was written
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pop
            assign pop[p] = grants[p] || grants[4+p] || grants[8+p] || grants[12+p]
                         || grants[16+p] || grants[20+p] || grants[24+p] || grants[28+p];
        end
    endgenerate

    // Merge the write completions of ports 0 and 1, and of ports 2 and 3. A port sends
    // at most one response every two cycles, so a completion held back by a collision
    // always finds the next cycle free.
    wire [1:0]  merged_valid;
    wire [19:0] merged_tag;

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_merge
            wire       first = write_done_valid[2*m];
            wire       second = write_done_valid[2*m+1];
            reg        held_valid;
            reg  [9:0] held_tag;

            assign merged_valid[m] = held_valid || first || second;
            assign merged_tag[10*m +: 10] = held_valid ? held_tag :
                                            first ? write_done_tag[20*m +: 10] : write_done_tag[20*m+10 +: 10];

            always @(posedge clk) begin
                if (rst) begin
                    held_valid <= 1'b0;
                end else begin
                    held_valid <= !held_valid && first && second;
                end
            end

            always @(posedge clk) begin
                held_tag <= write_done_tag[20*m+10 +: 10];
            end
        end
    endgenerate

    // Register the decode errors, which come late in the decoder's second stage
    reg [1:0]  error_seen;
    reg [19:0] error_seen_tag;

    always @(posedge clk) begin
        if (rst) begin
            error_seen <= 2'b00;
        end else begin
            error_seen <= error_valid;
        end
    end

    always @(posedge clk) begin
        error_seen_tag <= error_tag;
    end

    // Tag state by group
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire [1:0]  done_here;
            wire [15:0] done_row;
            wire [1:0]  error_here;
            wire [15:0] error_row;

            assign done_here[0] = merged_valid[0] && (merged_tag[1:0] == g);
            assign done_here[1] = merged_valid[1] && (merged_tag[11:10] == g);
            assign done_row = {merged_tag[19:12], merged_tag[9:2]};
            assign error_here[0] = error_seen[0] && (error_seen_tag[1:0] == g);
            assign error_here[1] = error_seen[1] && (error_seen_tag[11:10] == g);
            assign error_row = {error_seen_tag[19:12], error_seen_tag[9:2]};

            kamenz_tag_state u_state (
                .clk              (clk),
                .rst              (rst),
                .line_valid       (line_valid[g]),
                .line_high        (line_high[16*g +: 16]),
                .line_low         (line_low[16*g +: 16]),
                .line_poison      (line_poison[g]),
                .write_done_valid (done_here),
                .write_done_row   (done_row),
                .error_valid      (error_here),
                .error_row        (error_row),
                .clear_valid      (read_valid && (read_group == g)),
                .clear_row        (read_row),
                .ready            (ready[256*g +: 256]),
                .lookup_row       (read_row),
                .lookup_no_data   (read_no_data[g]),
                .lookup_detail    (read_detail[g])
            );
        end
    endgenerate

    // Output stage
    kamenz_cpl_output u_output (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .read_valid   (read_valid),
        .read_group   (read_group),
        .read_row     (read_row),
        .read_no_data (read_no_data),
        .read_detail  (read_detail),
        .bank_data    (bank_data),
        .place_free   (place_free),
        .group_open   (hold_open),
        .ha_cpl_valid (ha_cpl_valid),
        .ha_cpl_ready (ha_cpl_ready),
        .ha_cpl_data  (ha_cpl_data)
    );

endmodule
