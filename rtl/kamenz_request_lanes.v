// Home-agent request lanes

module kamenz_request_lanes (
    input  wire        clk,
    input  wire        rst,
    input  wire        ha_req0_valid,
    input  wire [95:0] ha_req0_data,
    input  wire        ha_req1_valid,
    input  wire [95:0] ha_req1_data,
    output reg         ha_req0_ready,
    output reg         ha_req1_ready,
    input  wire        admit,
    input  wire [15:0] steer_used,
    input  wire [1:0]  decode_busy,
    input  wire [7:0]  decode_steer,
    output wire        lane0_valid,
    output reg  [45:0] lane0_address,
    output reg  [9:0]  lane0_tag,
    output reg         lane0_write,
    output wire        lane1_valid,
    output reg  [45:0] lane1_address,
    output reg  [9:0]  lane1_tag,
    output reg         lane1_write,
    output reg  [12:0] accept_cycle
);

    reg [12:0] cycle;

    // Count requests that can still land in a steering FIFO. Requests taken at the
    // coming edge are bounded by the ready registers, because the valid pins must
    // meet their input registers with no logic between. Requests in the decoders'
    // second stage already know their port and count against it alone.
    wire [4:0] in_flight = {4'd0, lane0_valid} + {4'd0, lane1_valid} + {4'd0, decode_busy[0]} + {4'd0, decode_busy[1]} + {4'd0, ha_req0_ready} + {4'd0, ha_req1_ready};

    reg [4:0] port_load;
    reg       room_one;
    reg       room_two;
    integer   port;

    // Check every port against its FIFO and output register
    always @(*) begin
        room_one = 1'b1;
        room_two = 1'b1;
        for (port = 0; port < 4; port = port + 1) begin
            port_load = {1'b0, steer_used[4*port +: 4]} + {4'd0, decode_steer[port]} + {4'd0, decode_steer[4+port]} + in_flight;
            if (port_load + 5'd1 > 5'd9) begin
                room_one = 1'b0;
            end
            if (port_load + 5'd2 > 5'd9) begin
                room_two = 1'b0;
            end
        end
    end

    // Register ready
    always @(posedge clk) begin
        if (rst) begin
            ha_req0_ready <= 1'b0;
            ha_req1_ready <= 1'b0;
        end else begin
            ha_req0_ready <= admit && room_one;
            ha_req1_ready <= admit && room_two;
        end
    end

    // Run the age counter
    always @(posedge clk) begin
        if (rst) begin
            cycle <= 13'd0;
        end else begin
            cycle <= cycle + 13'd1;
        end
    end

    // Take the lanes at edge 0. Valid is registered raw, with no reset, and qualified by a
    // copy of ready, so that no gate sits between the pins and their registers.
    reg lane0_seen;
    reg lane1_seen;
    reg lane0_open;
    reg lane1_open;

    always @(posedge clk) begin
        lane0_seen <= ha_req0_valid;
        lane1_seen <= ha_req1_valid;
    end

    always @(posedge clk) begin
        if (rst) begin
            lane0_open <= 1'b0;
            lane1_open <= 1'b0;
        end else begin
            lane0_open <= ha_req0_ready;
            lane1_open <= ha_req1_ready;
        end
    end

    assign lane0_valid = lane0_seen && lane0_open;
    assign lane1_valid = lane1_seen && lane1_open;

    always @(posedge clk) begin
        lane0_address <= ha_req0_data[45:0];
        lane0_tag <= ha_req0_data[55:46];
        lane0_write <= ha_req0_data[56];
        lane1_address <= ha_req1_data[45:0];
        lane1_tag <= ha_req1_data[55:46];
        lane1_write <= ha_req1_data[56];
        accept_cycle <= cycle;
    end

endmodule
