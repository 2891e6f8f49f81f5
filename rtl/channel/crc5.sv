// One data-word step of the HDR-DDR CRC5.
module crc5 (
  input  logic [4:0]  crc_in,
  input  logic [15:0] data,
  output logic [4:0]  crc_out
);

  // x^5 + x^2 + 1, most significant bit first
  always_comb begin
    crc_out = crc_in;
    for (int index = 15; index >= 0; index--) begin
      if (crc_out[4] ^ data[index]) begin
        crc_out = {crc_out[3:0], 1'b0} ^ 5'h05;
      end else begin
        crc_out = {crc_out[3:0], 1'b0};
      end
    end
  end

endmodule
