// SPI register port in the spi_clk domain, SPI mode 0.
module spi_port (
  input  logic        spi_clk,
  input  logic        transmit_clk,    // inverted spi_clk, core_clk in test mode
  input  logic        rst_n,           // pad level, not synchronized
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  // REQUEST TO THE CORE
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  // ANSWER FROM THE CORE
  input  logic        answer_toggle,
  input  logic        answer_failed,
  input  logic [31:0] answer_data,
  input  logic        core_in_reset
);

  // FRAME RESET
  // SCLK only runs inside frames, so the frame logic is released by spi_cs_n
  // falling rather than by a synchronizer. Scan takes the reset from rst_n alone.
  logic frame_rst_n;
  logic cs_rst_n;

  assign cs_rst_n = rst_n & ~spi_cs_n;

  reset_mux u_frame_reset_mux (
    .rst0_n   (cs_rst_n),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(frame_rst_n)
  );

  // SYNCHRONIZERS
  logic answer_toggle_sync;
  logic core_in_reset_sync;

  sync_2ff u_answer_sync (
    .clk     (spi_clk),
    .rst_n   (rst_n),
    .data_in (answer_toggle),
    .data_out(answer_toggle_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_reset_sync (
    .clk     (spi_clk),
    .rst_n   (rst_n),
    .data_in (core_in_reset),
    .data_out(core_in_reset_sync)
  );

  // RECEIVE
  logic [6:0]  bit_count;        // rising edges in this frame, saturating
  logic [31:0] receive_shift;
  logic        frame_read;
  logic [15:0] frame_address;
  logic        frame_issued;

  logic [31:0] receive_next;
  logic        answered;
  logic        issue_read;
  logic        issue_write;
  logic        issue;
  logic        issue_allowed;

  assign receive_next = {receive_shift[30:0], spi_mosi};
  assign answered = (answer_toggle_sync == request_toggle);
  assign issue_read = (bit_count == 7'd23) && frame_read;
  assign issue_write = (bit_count == 7'd55) && !frame_read;
  assign issue = issue_read || issue_write;
  assign issue_allowed = answered && !core_in_reset_sync;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      receive_shift <= '0;
      frame_read <= 1'b0;
      frame_address <= '0;
      frame_issued <= 1'b0;
    end else begin
      receive_shift <= receive_next;
      if (bit_count != 7'd127) begin
        bit_count <= bit_count + 7'd1;
      end
      if (bit_count == 7'd0) begin
        frame_read <= spi_mosi;
      end
      if (bit_count == 7'd23) begin
        frame_address <= receive_next[15:0];
      end
      if (issue && issue_allowed) begin
        frame_issued <= 1'b1;
      end
    end
  end

  // HELD REQUEST AND STATUS
  // These outlive the frame, so spi_cs_n does not reset them.
  logic local_failed;
  logic load_check;              // read data loads at this falling edge

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      local_failed <= 1'b0;
      load_check <= 1'b0;
    end else begin
      // A late read is caught at the next rising edge, even one in a later
      // frame, because the host may raise spi_cs_n right after the data load.
      load_check <= (bit_count == 7'd31) && frame_read && frame_issued;

      if (issue && issue_allowed) begin
        request_toggle <= ~request_toggle;
        request_write <= issue_write;
        request_address <= issue_read ? receive_next[15:0] : frame_address;
        local_failed <= 1'b0;
        if (issue_write) begin
          request_data <= receive_next;
        end
      end else if (issue) begin
        local_failed <= 1'b1;
      end else if (load_check && !answered) begin
        local_failed <= 1'b1;
      end
    end
  end

  // TRANSMIT
  // MISO changes on the falling SCLK edge. The register runs on the inverted clock rather than on
  // the falling edge, so that in test mode it shifts on the rising core_clk edge like every chain.
  // The first status bit is the reset value, because mode 0 gives no falling
  // edge before the first rising edge. Flags load after two rising edges.
  // A refused access or a late read shows done and failed at once, and the
  // acknowledge of an earlier access must not change that.
  logic [31:0] transmit_shift;
  logic        status_done;
  logic        status_failed;

  assign status_done = answered || local_failed;
  assign status_failed = local_failed || (answered && answer_failed);

  always_ff @(posedge transmit_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      transmit_shift <= 32'h8000_0000;
    end else if (bit_count == 7'd2) begin
      transmit_shift <= {status_done, status_failed, core_in_reset_sync, 29'd0};
    end else if (bit_count == 7'd32 && frame_read) begin
      transmit_shift <= (frame_issued && answered) ? answer_data : 32'hFFFF_FFFF;
    end else begin
      transmit_shift <= {transmit_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = transmit_shift[31];
  // MISO stays off in test mode, as the channel pads do, so that no pad-to-pad path through
  // spi_cs_n meets the tester's budget at both ends.
  assign spi_miso_enable = ~spi_cs_n & ~test_mode;

endmodule
