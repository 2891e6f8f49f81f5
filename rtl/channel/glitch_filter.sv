// Glitch filter over one or two equal samples.
module glitch_filter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       filter2,
  input  logic [3:0] sample,
  output logic [3:0] sample_previous,
  output logic [3:0] level,
  output logic [3:0] level_previous
);

  logic [3:0] level_next;

  always_comb begin
    for (int pad = 0; pad < 4; pad++) begin
      if (!filter2 || sample[pad] == sample_previous[pad]) begin
        level_next[pad] = sample[pad];
      end else begin
        level_next[pad] = level[pad];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_previous <= 4'hF;
      level <= 4'hF;
      level_previous <= 4'hF;
    end else begin
      sample_previous <= sample;
      level <= level_next;
      level_previous <= level;
    end
  end

endmodule
