// Line hash

module kamenz_port_hash (
    input  wire [39:0] address,
    output reg  [2:0]  hash
);

    integer bit_index;

    // Fold every third address bit into each hash bit
    always @(*) begin
        hash = 3'd0;
        for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
            hash[bit_index % 3] = hash[bit_index % 3] ^ address[bit_index];
        end
    end

endmodule
