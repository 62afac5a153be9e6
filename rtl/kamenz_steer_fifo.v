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

    // Work out every count, pointer and slot from flops first, and let the lane valids,
    // which arrive late over the wires from the decoders, only choose among them
    wire taken = req_valid && req_ready;
    wire output_free = !req_valid || taken;
    wire fifo_empty = (count == 4'd0);
    wire pop = output_free && !fifo_empty;
    wire bypass_open = output_free && fifo_empty;
    wire one = lane0_valid ^ lane1_valid;
    wire both = lane0_valid && lane1_valid;

    // A bypass sends the first request straight to the output register
    wire        bypass = bypass_open && (lane0_valid || lane1_valid);
    wire        slot0_write = (one && !bypass_open) || both;
    wire        slot1_write = both && !bypass_open;
    wire [67:0] first = lane0_valid ? lane0_request : lane1_request;
    wire [67:0] second = lane1_request;
    wire [67:0] slot0_data = (lane0_valid && !(both && bypass_open)) ? lane0_request : lane1_request;
    wire [2:0]  slot1_pointer = write_pointer + 3'd1;

    wire [3:0] count_none = count - {3'd0, pop};
    wire [3:0] count_one = count + {3'd0, !bypass_open} - {3'd0, pop};
    wire [3:0] count_both = count + 4'd1 + {3'd0, !bypass_open} - {3'd0, pop};
    wire [2:0] write_one = write_pointer + {2'd0, !bypass_open};
    wire [2:0] write_both = write_pointer + 3'd1 + {2'd0, !bypass_open};

    // The two slots always differ in parity, so even and odd entries each share one input
    wire [67:0] even_data = write_pointer[0] ? second : slot0_data;
    wire [67:0] odd_data = write_pointer[0] ? slot0_data : second;

    // Entries
    wire [67:0] entries [0:7];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire at_slot0 = (write_pointer == e);
            wire at_slot1 = (slot1_pointer == e);
            wire slot0_here = slot0_write && at_slot0;
            wire slot1_here = slot1_write && at_slot1;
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
            write_pointer <= both ? write_both : one ? write_one : write_pointer;
            read_pointer <= read_pointer + {2'd0, pop};
            count <= both ? count_both : one ? count_one : count_none;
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
