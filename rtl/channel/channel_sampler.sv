// Two-flop synchronizers on the four channel pads.
module channel_sampler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] pad_in,
  output logic [3:0] sample
);

  // Idle bus level is high on every pad.
  for (genvar pad = 0; pad < 4; pad++) begin : g_pad
    sync_2ff #(
      .RESET_VALUE(1'b1)
    ) u_sync (
      .clk     (clk),
      .rst_n   (rst_n),
      .data_in (pad_in[pad]),
      .data_out(sample[pad])
    );
  end

endmodule
