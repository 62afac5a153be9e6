// Staging depth proof stubs

// Free selector: may launch any group whose banks the launch rule leaves free, except the group
// that it launched in the cycle before, as the line selector does
module kamenz_line_select (
    input  wire          clk,
    input  wire          rst,
    input  wire [1023:0] ready,
    input  wire [3:0]    group_open,
    input  wire          place_free,
    output reg           read_valid,
    output reg  [1:0]    read_group,
    output wire [7:0]    read_row
);

    (* anyseq *) wire       launch;
    (* anyseq *) wire [1:0] group;

    always @(*) begin
        if (launch) begin
            assume (group_open[group]);
            assume (!(read_valid && read_group == group));
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= launch;
        end
        read_group <= group;
    end

    assign read_row = 8'd0;

endmodule

// Output stage with room for every line and no held group
module kamenz_cpl_output (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          read_valid,
    input  wire [1:0]    read_group,
    input  wire [7:0]    read_row,
    input  wire [3:0]    read_no_data,
    input  wire [3:0]    read_detail,
    input  wire [2047:0] bank_data,
    output wire          place_free,
    output wire [3:0]    group_open,
    output wire          ha_cpl_valid,
    input  wire          ha_cpl_ready,
    output wire [529:0]  ha_cpl_data
);

    assign place_free = 1'b1;
    assign group_open = 4'hf;
    assign ha_cpl_valid = 1'b0;
    assign ha_cpl_data = 530'd0;

endmodule

// Tag state and banks without content
module kamenz_tag_state (
    input  wire         clk,
    input  wire         rst,
    input  wire         line_valid,
    input  wire [15:0]  line_high,
    input  wire [15:0]  line_low,
    input  wire         line_poison,
    input  wire [1:0]   write_done_valid,
    input  wire [15:0]  write_done_row,
    input  wire [1:0]   error_valid,
    input  wire [15:0]  error_row,
    input  wire         clear_valid,
    input  wire [7:0]   clear_row,
    output wire [255:0] ready,
    input  wire [7:0]   lookup_row,
    output wire         lookup_no_data,
    output wire         lookup_detail
);

    assign ready = 256'd0;
    assign lookup_no_data = 1'b0;
    assign lookup_detail = 1'b0;

endmodule

module kamenz_bank_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    assign read_data = 256'd0;

endmodule

// Clock gate as a cell of its own, which ungate.py replaces by an enable on every flop behind it
(* blackbox *)
module kamenz_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);
endmodule
