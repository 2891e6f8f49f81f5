// Top-side port registers of one partition.
module pair_port #(
  parameter int COMPARATORS = elbe_pkg::COMPARATORS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  // CORE SIDE, TOWARD THE PARTITION
  input  logic                       chan_reset_in,
  input  logic                       reg_req_in,
  input  logic                       reg_write_in,
  input  logic [11:0]                reg_addr_in,
  input  logic [31:0]                reg_wdata_in,
  input  logic [47:0]                time_count_in,
  input  logic [1:0]                 rec_pop_in,
  input  logic                       trig_mark_in,
  input  logic                       bist_enable_in,
  input  logic                       bist_clear_in,
  input  logic [8:0]                 bist_addr_in,
  input  logic                       bist_write_in,
  input  logic                       bist_read_in,
  input  logic [1:0]                 bist_background_in,
  // CORE SIDE, FROM THE PARTITION
  output logic                       reg_ack_out,
  output logic [31:0]                reg_rdata_out,
  output logic [1:0]                 rec_avail_out,
  output logic                       rec_valid_out,
  output logic                       rec_chan_out,
  output logic [31:0]                rec_data_out,
  output logic [2*COMPARATORS-1:0]   trig_hit_out,
  output logic [3:0]                 bist_fail_out,
  output logic                       bist_done_out,
  // PARTITION PINS
  output logic                       chan_reset,
  output logic                       reg_req,
  output logic                       reg_write,
  output logic [11:0]                reg_addr,
  output logic [31:0]                reg_wdata,
  input  logic                       reg_ack,
  input  logic [31:0]                reg_rdata,
  output logic [47:0]                time_count,
  output logic [1:0]                 rec_pop,
  input  logic [1:0]                 rec_avail,
  input  logic                       rec_valid,
  input  logic                       rec_chan,
  input  logic [31:0]                rec_data,
  output logic                       trig_mark,
  input  logic [2*COMPARATORS-1:0]   trig_hit,
  output logic                       bist_enable,
  output logic                       bist_clear,
  output logic [8:0]                 bist_addr,
  output logic                       bist_write,
  output logic                       bist_read,
  output logic [1:0]                 bist_background,
  input  logic [3:0]                 bist_fail,
  input  logic                       bist_done
);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_reset <= 1'b0;
      reg_req <= 1'b0;
      time_count <= '0;
      rec_pop <= '0;
      trig_mark <= 1'b0;
      bist_clear <= 1'b0;
      bist_addr <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_background <= '0;
    end else begin
      chan_reset <= chan_reset_in;
      reg_req <= reg_req_in;
      time_count <= time_count_in;
      rec_pop <= rec_pop_in;
      trig_mark <= trig_mark_in;
      bist_clear <= bist_clear_in;
      bist_addr <= bist_addr_in;
      bist_write <= bist_write_in;
      bist_read <= bist_read_in;
      bist_background <= bist_background_in;
    end
  end

  // The request fields and bist_enable have no reset. rst_n can reach a partition a cycle after the
  // top, and the partition must then neither load a request that is being cleared in mid-cycle nor
  // see bist_enable fall before the MBIST controller drops it.
  always_ff @(posedge clk) begin
    reg_write <= reg_write_in;
    reg_addr <= reg_addr_in;
    reg_wdata <= reg_wdata_in;
    bist_enable <= bist_enable_in;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_out <= 1'b0;
      reg_rdata_out <= '0;
      rec_avail_out <= '0;
      rec_valid_out <= 1'b0;
      rec_chan_out <= 1'b0;
      rec_data_out <= '0;
      trig_hit_out <= '0;
      bist_fail_out <= '0;
      bist_done_out <= 1'b0;
    end else begin
      reg_ack_out <= reg_ack;
      reg_rdata_out <= reg_rdata;
      rec_avail_out <= rec_avail;
      rec_valid_out <= rec_valid;
      rec_chan_out <= rec_chan;
      rec_data_out <= rec_data;
      trig_hit_out <= trig_hit;
      bist_fail_out <= bist_fail;
      bist_done_out <= bist_done;
    end
  end

endmodule
