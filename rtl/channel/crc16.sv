// One data-word step of the HDR-Ternary CRC16 (CCITT polynomial).
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] data,
  output logic [15:0] crc_out
);

  // 0x1021, most significant bit first
  always_comb begin
    crc_out = crc_in;
    for (int index = 15; index >= 0; index--) begin
      if (crc_out[15] ^ data[index]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
