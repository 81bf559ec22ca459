// CRC-32 byte step

module hv_crc32_byte (
  input  wire [31:0] crc,
  input  wire [7:0]  data,
  output reg  [31:0] next
);

  integer bit_index;

  // reflected IEEE 802.3 polynomial, least significant bit first
  always @* begin
    next = crc;
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      next = (next >> 1) ^ (32'hEDB88320 & {32{next[0] ^ data[bit_index]}});
  end

endmodule
