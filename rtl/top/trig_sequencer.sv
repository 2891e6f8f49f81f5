// Cross-channel trigger sequencer with eight stages.
module trig_sequencer #(
  parameter int HITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [HITS-1:0]      hits,           // from the partition input registers
  input  logic                 trig_in,        // pad level, asynchronous
  // SETTINGS
  input  logic                 arm,
  input  logic                 disarm,
  input  logic [2:0]           last_stage,
  input  logic [7:0][HITS-1:0] stage_mask,
  input  logic [7:0]           stage_trig_in,
  input  logic [7:0][15:0]     stage_needed,
  input  logic [7:0][15:0]     stage_timeout,
  // STATUS AND OUTPUTS
  output logic                 armed,
  output logic                 triggered,
  output logic                 timed_out,
  output logic [2:0]           stage,
  output logic                 trig_out,
  output logic                 trig_mark
);

  // TRIG_IN EDGE
  logic trig_in_sync;
  logic trig_in_previous;
  logic trig_in_rise;

  sync_2ff u_trig_in_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (trig_in),
    .data_out(trig_in_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_in_previous <= 1'b0;
    end else begin
      trig_in_previous <= trig_in_sync;
    end
  end

  assign trig_in_rise = trig_in_sync & ~trig_in_previous;

  // STAGE MATCH
  // Hits of one cycle count once, whatever their number.
  logic        stage_hit;
  logic        stage_done;
  logic [2:0]  next_stage;
  logic [15:0] seen;           // occurrences since the stage was entered
  logic [15:0] seen_with_hit;

  assign stage_hit = (|(hits & stage_mask[stage])) | (trig_in_rise & stage_trig_in[stage]);
  assign next_stage = stage + 3'd1;
  assign seen_with_hit = seen + 16'd1;

  // The count is compared as it stands. A count at or below the occurrences seen completes the
  // stage at its next one, and a count of 0 acts as 1.
  assign stage_done = stage_hit && (seen_with_hit >= stage_needed[stage]);

  // TIMEOUT
  // Units saturate to keep a timeout set late on a long stage from waiting for a wrap.
  logic [7:0]  prescale;
  logic [15:0] units;
  logic        stage_expired;

  assign stage_expired = (stage_timeout[stage] != 16'd0) && (units >= stage_timeout[stage]);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      timed_out <= 1'b0;
      stage <= '0;
      seen <= '0;
      prescale <= '0;
      units <= '0;
      trig_out <= 1'b0;
      trig_mark <= 1'b0;
    end else begin
      trig_mark <= 1'b0;
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF && units != 16'hFFFF) begin
        units <= units + 16'd1;
      end

      if (arm) begin
        armed <= 1'b1;
        triggered <= 1'b0;
        timed_out <= 1'b0;
        trig_out <= 1'b0;
        stage <= '0;
        seen <= '0;
        prescale <= '0;
        units <= '0;
      end else if (disarm) begin
        armed <= 1'b0;
      end else if (armed) begin
        // The timeout is checked ahead of a hit that leaves the stage open, because such a hit
        // must not hold it off.
        if (stage_done) begin
          seen <= '0;
          prescale <= '0;
          units <= '0;
          if (stage == last_stage) begin
            armed <= 1'b0;
            triggered <= 1'b1;
            trig_out <= 1'b1;
            trig_mark <= 1'b1;
          end else begin
            stage <= next_stage;
          end
        end else if (stage_expired) begin
          timed_out <= 1'b1;
          stage <= '0;
          seen <= '0;
          prescale <= '0;
          units <= '0;
        end else if (stage_hit) begin
          seen <= seen_with_hit;
        end
      end
    end
  end

endmodule
