// Free-running 48-bit timestamp of core cycles.
module timestamp #(
  parameter logic [47:0] START = 48'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] count
);

  // Two 24-bit halves. The carry into the upper half is decoded one cycle
  // early, so both halves step on the same edge and no adder spans 48 bits.
  logic low_wraps_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= START;
      low_wraps_next <= (START[23:0] == 24'hFFFFFF);
    end else begin
      count[23:0] <= count[23:0] + 24'd1;
      low_wraps_next <= (count[23:0] == 24'hFFFFFE);
      if (low_wraps_next) begin
        count[47:24] <= count[47:24] + 24'd1;
      end
    end
  end

endmodule
