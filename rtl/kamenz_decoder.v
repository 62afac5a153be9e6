// Interleave decoder

module kamenz_decoder #(
    parameter WAYS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [983:0] map,
    input  wire         in_valid,
    input  wire [45:0]  in_address,
    input  wire [9:0]   in_tag,
    input  wire         in_write,
    input  wire [13:0]  in_stamp,
    output wire         busy,
    output wire         out_valid,
    output wire         out_error,
    output wire [3:0]   out_steer,
    output wire [67:0]  out_request,
    output wire [9:0]   out_tag
);

    function automatic [1:0] mod3_add;
        input [1:0] a;
        input [1:0] b;
        reg   [2:0] sum;
        begin
            sum = a + b;
            if (sum >= 3'd3) begin
                sum = sum - 3'd3;
            end
            mod3_add = sum[1:0];
        end
    endfunction

    function automatic [1:0] mod3_digit;
        input [1:0] digit;
        begin
            if (digit == 2'd3) begin
                mod3_digit = 2'd0;
            end else begin
                mod3_digit = digit;
            end
        end
    endfunction

    // Match the eight ranges
    wire [17:0] region = in_address[39:22];
    wire        region_legal = (in_address[45:40] == 6'd0);
    wire [7:0]  range_hit;
    wire [6:0]  range_ctrl [0:7];
    wire [79:0] range_targets [0:7];

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_range
            wire [17:0] base = map[123*r+7 +: 18];
            wire [17:0] limit = map[123*r+25 +: 18];
            assign range_ctrl[r] = map[123*r +: 7];
            assign range_targets[r] = map[123*r+43 +: 80];
            assign range_hit[r] = map[123*r] && region_legal && (region >= base) && (region <= limit);
        end
    endgenerate

    // Pick the lowest range that hits, as a one-hot
    wire [7:0] range_first;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_first
            if (r == 0) begin : g_lowest
                assign range_first[r] = range_hit[r];
            end else begin : g_higher
                assign range_first[r] = range_hit[r] && !(|range_hit[r-1:0]);
            end
        end
    endgenerate

    // Reduce A[39:8] modulo 3 as a tree of two-bit digits
    reg [61:0] residue_tree;
    integer node;
    always @(*) begin
        residue_tree = 62'd0;
        for (node = 0; node < 16; node = node + 1) begin
            residue_tree[2*(node+15) +: 2] = mod3_digit(in_address[8+2*node +: 2]);
        end
        for (node = 14; node >= 0; node = node - 1) begin
            residue_tree[2*node +: 2] = mod3_add(residue_tree[2*(2*node+1) +: 2], residue_tree[2*(2*node+2) +: 2]);
        end
    end

    // Residue of the granule bits below A[8] for every granularity, so that stage 2 only
    // selects one and adds the high part
    reg [13:0] low_residue;
    reg [5:0]  below;
    integer shift;
    always @(*) begin
        for (shift = 0; shift < 7; shift = shift + 1) begin
            below = in_address[7:2] >> shift;
            low_residue[2*shift +: 2] = mod3_add(mod3_add(mod3_digit(below[1:0]), mod3_digit(below[3:2])), mod3_digit(below[5:4]));
        end
    end

    // Select each range's granule bits and their low residue by the range's own granularity,
    // which is static while requests flow, so that the address compare meets only an AND-OR
    // select. Codes 6 and 7 are both 16 KB.
    reg [3:0] hit_granule;
    reg [1:0] hit_residue_low;
    reg       hit_odd;
    reg [2:0] hit_ways;
    reg [2:0] code;
    integer   i;
    always @(*) begin
        hit_granule = 4'd0;
        hit_residue_low = 2'd0;
        hit_odd = 1'b0;
        hit_ways = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            code = (range_ctrl[i][6:4] > 3'd6) ? 3'd6 : range_ctrl[i][6:4];
            hit_granule = hit_granule | ({4{range_first[i]}} & in_address[2+code +: 4]);
            hit_residue_low = hit_residue_low | ({2{range_first[i]}} & low_residue[2*code +: 2]);
            hit_odd = hit_odd | (range_first[i] & code[0]);
            hit_ways = hit_ways | ({3{range_first[i]}} & range_ctrl[i][3:1]);
        end
    end

    // Stage 1 registers
    reg        s1_valid;
    reg        s1_hit;
    reg [7:0]  s1_range;
    reg [2:0]  s1_ways;
    reg [3:0]  s1_granule;
    reg        s1_odd;
    reg [1:0]  s1_residue_high;
    reg [1:0]  s1_residue_low;
    reg [39:0] s1_address;
    reg [9:0]  s1_tag;
    reg        s1_write;
    reg [13:0] s1_stamp;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        s1_hit <= |range_hit;
        s1_range <= range_first;
        s1_ways <= hit_ways;
        s1_granule <= hit_granule;
        s1_odd <= hit_odd;
        s1_residue_high <= residue_tree[1:0];
        s1_residue_low <= hit_residue_low;
        s1_address <= in_address[39:0];
        s1_tag <= in_tag;
        s1_write <= in_write;
        s1_stamp <= in_stamp;
    end

    // Add the residue of the granule bits above A[8], which weighs 2^(6-g), so 2 modulo 3
    // for odd g
    wire [3:0] granule = s1_granule;
    wire [1:0] high_weighted = s1_odd ? {s1_residue_high[0], s1_residue_high[1]} : s1_residue_high;
    wire [1:0] residue = mod3_add(high_weighted, s1_residue_low);

    // Target index from the ways code, for each of the three residues
    function automatic [3:0] target_index;
        input [2:0] ways;
        input [3:0] bits;
        input [1:0] remainder;
        begin
            case (ways)
                3'd0: target_index = 4'd0;
                3'd1: target_index = {3'd0, bits[0]};
                3'd2: target_index = {2'd0, bits[1:0]};
                3'd3: target_index = {1'b0, bits[2:0]};
                3'd4: target_index = bits;
                3'd5: target_index = {2'd0, remainder};
                3'd6: target_index = {2'd0, bits[0], bits[0]} + {2'd0, remainder};
                default: target_index = {1'b0, bits[1:0], 1'b0} + {2'd0, bits[1:0]} + {2'd0, remainder};
            endcase
        end
    endfunction

    // Look up the target for every residue while the residue settles, then pick one
    reg  [79:0] targets;
    integer     select;
    always @(*) begin
        targets = 80'd0;
        for (select = 0; select < 8; select = select + 1) begin
            targets = targets | ({80{s1_range[select]}} & range_targets[select]);
        end
    end

    wire [4:0]  target_list [0:15];

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_target
            assign target_list[t] = targets[5*t +: 5];
        end
    endgenerate

    // Decode every target to a legal port one-hot before the lookup, so that the steer
    // register takes its value straight from the last mux
    wire [2:0] way_list [0:15];
    wire [3:0] steer_list [0:15];

    generate
        for (t = 0; t < 16; t = t + 1) begin : g_steer
            wire legal = (target_list[t][2:0] < WAYS);
            assign way_list[t] = target_list[t][2:0];
            assign steer_list[t] = {4{legal}} & (4'd1 << target_list[t][4:3]);
        end
    endgenerate

    wire [2:0] way_zero = way_list[target_index(s1_ways, granule, 2'd0)];
    wire [2:0] way_one = way_list[target_index(s1_ways, granule, 2'd1)];
    wire [2:0] way_two = way_list[target_index(s1_ways, granule, 2'd2)];
    wire [2:0] way = (residue == 2'd0) ? way_zero : (residue == 2'd1) ? way_one : way_two;

    wire [3:0] steer_zero = steer_list[target_index(s1_ways, granule, 2'd0)];
    wire [3:0] steer_one = steer_list[target_index(s1_ways, granule, 2'd1)];
    wire [3:0] steer_two = steer_list[target_index(s1_ways, granule, 2'd2)];
    wire [3:0] steer = (residue == 2'd0) ? steer_zero : (residue == 2'd1) ? steer_one : steer_two;

    // Stage 2 registers, to be placed beside the decoder. They drive the wires across the bank
    // row to the steering FIFOs with no logic after them, so the crossing carries wire only.
    reg [3:0]  s2_steer;
    reg [67:0] s2_request;

    always @(posedge clk) begin
        if (rst) begin
            s2_steer <= 4'd0;
        end else begin
            s2_steer <= {4{s1_valid && s1_hit}} & steer;
        end
    end

    always @(posedge clk) begin
        s2_request <= {s1_write, way, s1_stamp, s1_tag, s1_address};
    end

    // Decode errors leave from stage 1, since the completion buffer registers them itself
    assign busy = s1_valid;
    assign out_valid = s1_valid;
    assign out_error = !s1_hit || (steer == 4'd0);
    assign out_tag = s1_tag;
    assign out_steer = s2_steer;
    assign out_request = s2_request;

endmodule
