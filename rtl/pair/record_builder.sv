// Turns bus events into timestamped records.
module record_builder #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  // EVENTS
  input  logic        evt_valid,
  input  logic [3:0]  evt_kind,
  input  logic [12:0] evt_payload,
  input  logic        evt_same_time,
  input  logic [47:0] event_time,     // time of an event presented in this cycle
  // RECORD
  output logic        record_valid,
  output logic [31:0] record,         // channel field holds the channel's index in its partition
  output logic [12:0] record_time,    // timestamp bits 12:0, the rest comes from event_time
  output logic        record_follows  // the next record is a second record of this sample
);

  logic [3:0]  kind;
  logic [12:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      kind <= '0;
      payload <= '0;
      record_time <= '0;
    end else begin
      record_valid <= evt_valid;
      if (evt_valid) begin
        kind <= evt_kind;
        payload <= evt_payload;
      end
      // A second record of the same sample keeps the time of the first.
      if (evt_valid && !evt_same_time) begin
        record_time <= event_time[12:0];
      end
    end
  end

  assign record = {3'(CHANNEL), kind, payload, record_time[11:0]};
  assign record_follows = evt_valid & evt_same_time;

endmodule
