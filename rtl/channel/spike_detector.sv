// Spike detector on the synchronized SCL and SDA samples.
module spike_detector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [2:0] spike_samples,
  input  logic [1:0] sample,           // {SDA, SCL}
  input  logic [1:0] sample_previous,
  output logic       spike
);

  logic [3:0] run_length [2];
  logic [1:0] run_spike;

  // RUN LENGTH PER LINE
  // The count saturates above 7, and starts saturated so that the first run is never a spike.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      run_spike[line] = sample[line] != sample_previous[line]
                        && run_length[line] <= {1'b0, spike_samples};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length[0] <= 4'd15;
      run_length[1] <= 4'd15;
      spike <= 1'b0;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if (!enable) begin
          run_length[line] <= 4'd15;
        end else if (sample[line] != sample_previous[line]) begin
          run_length[line] <= 4'd1;
        end else if (run_length[line] != 4'd15) begin
          run_length[line] <= run_length[line] + 4'd1;
        end
      end
      spike <= enable && (|run_spike);
    end
  end

endmodule
