// Masked pattern match on records with an occurrence counter.
module trigger_comparator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [31:0] record,
  // SETTINGS
  input  logic [31:0] pattern,
  input  logic [31:0] mask,        // 1 = bit compared
  input  logic [15:0] target,      // 0 counts as 1
  input  logic        enable,
  input  logic        clear,       // clears the occurrence counter
  // STATUS
  output logic [15:0] count,
  output logic        hit
);

  logic        match;
  logic [16:0] count_next;
  logic        reached;

  assign match = record_valid & enable & (((record ^ pattern) & mask) == '0);
  assign count_next = {1'b0, count} + 17'd1;
  assign reached = count_next >= {1'b0, target};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      hit <= 1'b0;
    end else begin
      hit <= match & reached;
      if (clear) begin
        count <= '0;
      end else if (match && !count_next[16]) begin
        count <= count_next[15:0];
      end
    end
  end

endmodule
