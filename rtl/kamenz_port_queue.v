// Queue pointers and head buffer

module kamenz_port_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        enqueue,
    input  wire        issue,
    input  wire        fetch,
    input  wire [73:0] fetch_entry,
    output wire [5:0]  tail_row,
    output wire [5:0]  fetch_row,
    output wire        unfetched,
    output wire        room,
    output wire        nearly_full,
    output wire        empty_next,
    output wire        hold_empty,
    output wire        shift_empty,
    output wire        starved,
    output wire        held,
    output reg         head_valid,
    output wire [73:0] head,
    output wire        hold_valid,
    output wire        hold_load,
    output wire [23:0] hold_key,
    output wire        shift_valid,
    output wire        shift_load,
    output wire [23:0] shift_key
);

    reg [6:0]  tail;
    reg [6:0]  fetch_pointer;
    reg [6:0]  count;
    reg        second_valid;
    reg        in_flight;
    reg [73:0] first_entry;
    reg [73:0] second_entry;

    // Move the second entry up, or take the SRAM data
    wire from_second = issue && second_valid;
    wire arrive = in_flight;

    wire first_load = (issue && (second_valid || arrive)) || (!head_valid && arrive);
    wire second_load = arrive && (issue ? second_valid : head_valid);

    wire [73:0] first_next = from_second ? second_entry : fetch_entry;

    wire first_valid_next = issue ? (second_valid || arrive) : (head_valid || arrive);
    wire second_valid_next = issue ? (second_valid && arrive) : (second_valid || (head_valid && arrive));

    wire [6:0] count_next = count + {6'd0, enqueue} - {6'd0, issue};

    always @(posedge clk) begin
        if (rst) begin
            tail <= 7'd0;
            fetch_pointer <= 7'd0;
            count <= 7'd0;
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            in_flight <= 1'b0;
        end else begin
            if (enqueue) begin
                tail <= tail + 7'd1;
            end
            if (fetch) begin
                fetch_pointer <= fetch_pointer + 7'd1;
            end
            count <= count_next;
            head_valid <= first_valid_next;
            second_valid <= second_valid_next;
            in_flight <= fetch;
        end
    end

    // Head buffer entries
    wire first_clk;
    wire second_clk;

    kamenz_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .scan_enable (scan_en),
        .gated_clk   (first_clk)
    );

    kamenz_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .scan_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge first_clk) begin
        first_entry <= first_next;
    end

    always @(posedge second_clk) begin
        second_entry <= fetch_entry;
    end

    assign tail_row = tail[5:0];
    assign fetch_row = fetch_pointer[5:0];
    assign unfetched = (fetch_pointer != tail);

    // Entries wait in the SRAM while the head buffer is empty with no read in flight
    assign starved = unfetched && !head_valid && !in_flight;
    assign held = head_valid || in_flight;

    // At most one of head, second entry and read in flight may be held
    assign room = !((head_valid && second_valid) || (head_valid && in_flight) || (second_valid && in_flight));

    // Keep two free entries because the ready register acts one cycle late
    assign nearly_full = (count > 7'd62);

    assign empty_next = (count_next == 7'd0);

    // Offer the next head both with and without an issue, so that the grant only selects
    wire [6:0] count_entered = count + {6'd0, enqueue};

    assign hold_empty = (count_entered == 7'd0);
    assign shift_empty = (count_entered == 7'd1);

    assign head = first_entry;
    assign hold_valid = head_valid || arrive;
    assign hold_load = !head_valid && arrive;
    assign hold_key = head_valid ? first_entry[73:50] : fetch_entry[73:50];
    assign shift_valid = second_valid || arrive;
    assign shift_load = shift_valid;
    assign shift_key = second_valid ? second_entry[73:50] : fetch_entry[73:50];

endmodule
