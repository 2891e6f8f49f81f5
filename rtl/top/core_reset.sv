// Core reset control: rst_n release, software reset and the MBIST hold.
module core_reset #(
  parameter int SOFT_RESET_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,              // pad level
  input  logic test_mode,
  input  logic soft_request,       // pulse
  input  logic hold_request,       // level, from the MBIST controller
  input  logic upload_busy,        // a record is on the upload pins
  output logic rst_sync_n,         // rst_n only
  output logic core_rst_n,
  output logic upload_rst_n,
  output logic upload_stop,
  output logic chan_reset,
  output logic core_in_reset,      // handshake view: core logic is held now
  output logic core_in_reset_flag, // status view, registered for the SPI synchronizer
  output logic hold_granted,
  output logic mbist_stop          // level, asks the MBIST controller to end its run
);

  // RST_N RELEASE
  // Two stages, the same depth as the partitions, so all core flops leave reset together. The
  // test-mode bypass is a mux cell here, so that case analysis keeps the raw rst_n off the reset
  // trees outside test mode.
  logic rst_release_n;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_release_n)
  );

  reset_mux u_reset_bypass (
    .rst0_n   (rst_release_n),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(rst_sync_n)
  );

  // SOFTWARE RESET AND HOLD
  // Both wait until the upload pins are between records, and upload_stop keeps
  // a new record from starting meanwhile. The software reset also waits until an
  // MBIST run has been ended through mbist_stop and has released its hold.
  logic soft_pending;
  logic soft_active;
  logic hold_active;
  logic [$clog2(SOFT_RESET_CYCLES+1)-1:0] soft_count;
  logic core_run;
  logic upload_run;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      soft_pending <= 1'b0;
      soft_active <= 1'b0;
      soft_count <= '0;
      hold_active <= 1'b0;
      core_run <= 1'b1;
      upload_run <= 1'b1;
      core_in_reset_flag <= 1'b1;
    end else begin
      if (soft_request && !soft_active) begin
        soft_pending <= 1'b1;
      end

      if (soft_pending && !upload_busy && !hold_request) begin
        soft_pending <= 1'b0;
        soft_active <= 1'b1;
        soft_count <= SOFT_RESET_CYCLES[$bits(soft_count)-1:0];
      end else if (soft_active) begin
        soft_count <= soft_count - 1'b1;
        if (soft_count == 1) begin
          soft_active <= 1'b0;
        end
      end

      if (!hold_request) begin
        hold_active <= 1'b0;
      end else if (!upload_busy) begin
        hold_active <= 1'b1;
      end

      core_run <= ~soft_active;
      upload_run <= ~(soft_active | hold_active);
      core_in_reset_flag <= soft_pending | soft_active;
    end
  end

  // RESET TREES
  // Mux cells, so that case analysis on test_mode keeps the raw rst_n off every flop but the
  // synchronizer's outside test mode.
  logic core_run_rst_n;
  logic upload_run_rst_n;

  assign core_run_rst_n = rst_sync_n & core_run;
  assign upload_run_rst_n = rst_sync_n & upload_run;

  reset_mux u_core_reset_mux (
    .rst0_n   (core_run_rst_n),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_mux u_upload_reset_mux (
    .rst0_n   (upload_run_rst_n),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(upload_rst_n)
  );

  assign upload_stop = soft_pending | soft_active | hold_request;
  assign chan_reset = soft_active | hold_active;
  assign core_in_reset = ~core_run;
  assign hold_granted = hold_active & ~upload_run;
  assign mbist_stop = soft_pending | soft_active;

endmodule
