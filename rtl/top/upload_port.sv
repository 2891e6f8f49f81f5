// Upload port: records as two 16-bit beats with a forwarded clock at half the core rate.
module upload_port (
  input  logic        clk,
  input  logic        rst_sync_n,        // divider, rst_n only
  input  logic        rst_n,             // upload reset
  input  logic        test_mode,
  input  logic        hold,
  input  logic        stop,
  input  logic        record_ready,
  input  logic [31:0] record_data,
  output logic        record_take,
  output logic        record_sent,
  output logic        busy,
  input  logic [7:0]  scan_tail,         // last bit of scan chain k
  output logic        upload_clk,
  output logic        upload_valid,
  output logic [15:0] upload_data
);

  // CLOCK DIVIDER
  // This flop drives the upload_clk pad. It falls on the edges that load new
  // beats, so data and valid change on the forwarded falling edge.
  logic clock_phase;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clock_phase <= 1'b0;
    end else begin
      clock_phase <= ~clock_phase;
    end
  end

  // BEATS
  logic        beat_load;
  logic        second_due;
  logic        second_shown;
  logic [15:0] low_half;
  logic        valid_q;
  logic [15:0] data_q;

  assign beat_load = clock_phase;
  assign record_take = beat_load && !second_due && record_ready && !hold && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      second_shown <= 1'b0;
      low_half <= '0;
      valid_q <= 1'b0;
      data_q <= '0;
    end else if (beat_load) begin
      if (second_due) begin
        second_due <= 1'b0;
        second_shown <= 1'b1;
        valid_q <= 1'b0;
        data_q <= low_half;
      end else if (record_take) begin
        second_due <= 1'b1;
        second_shown <= 1'b0;
        valid_q <= 1'b1;
        data_q <= record_data[31:16];
        low_half <= record_data[15:0];
      end else begin
        second_shown <= 1'b0;
        valid_q <= 1'b0;
        data_q <= '0;
      end
    end
  end

  assign busy = second_due | second_shown;
  assign record_sent = record_take;

  // PAD OUTPUTS
  // In test mode the first eight data pads carry the scan chain outputs.
  assign upload_clk = clock_phase;
  assign upload_valid = valid_q;
  assign upload_data[15:8] = data_q[15:8];

  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    assign upload_data[k] = test_mode ? scan_tail[k] : data_q[k];
  end

endmodule
