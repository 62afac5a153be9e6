// Read head check against the writes of its hash

module kamenz_port_read_check (
    input  wire [13:0]  latest_stamp,
    input  wire [23:0]  key,
    input  wire [55:0]  issued,
    input  wire [7:0]   outstanding,
    input  wire [111:0] stamps,
    input  wire         write_empty,
    output wire         blocked,
    output wire         clear
);

    wire [13:0] stamp = key[13:0];
    wire [2:0]  hash = key[16:14];
    wire [6:0]  note = key[23:17];

    // Compare ages against the latest stamp, since raw stamps wrap
    wire [13:0] read_age = latest_stamp - stamp;
    wire [13:0] write_age = latest_stamp - stamps[hash * 14 +: 14];

    assign blocked = outstanding[hash] && (write_age > read_age);
    assign clear = (issued[hash * 7 +: 7] == note) || write_empty;

endmodule
