// Two address tables on the same inputs, as written and with one entry left out of free_found.
module tracker_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        assign_request,
  input logic        rename_request,
  input logic        clear_request,
  input logic [6:0]  address,
  input logic [6:0]  old_address,
  input logic        use_id,
  input logic [63:0] id,
  input logic [3:0]  read_index
);

  logic [71:0] golden_entry;
  logic [71:0] mutant_entry;

  address_tracker_golden golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .assign_request(assign_request),
    .rename_request(rename_request),
    .clear_request (clear_request),
    .address       (address),
    .old_address   (old_address),
    .use_id        (use_id),
    .id            (id),
    .read_index    (read_index),
    .read_entry    (golden_entry)
  );

  address_tracker mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .assign_request(assign_request),
    .rename_request(rename_request),
    .clear_request (clear_request),
    .address       (address),
    .old_address   (old_address),
    .use_id        (use_id),
    .id            (id),
    .read_index    (read_index),
    .read_entry    (mutant_entry)
  );

  // Both tables start from one reset, after which the inputs are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      assert (golden_entry == mutant_entry);
    end
  end

endmodule
