// MBIST controller: March C- with solid and checkerboard backgrounds on all 18 macros.
module mbist_ctrl #(
  parameter int GUARD_CYCLES = 8,        // idle cycles on each side of a bist_enable edge
  parameter int DRAIN_CYCLES = 16        // last read to the first look at bist_done
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,              // a software reset is waiting
  // HOLD OF THE FUNCTIONAL SIDE
  output logic        hold_request,
  input  logic        hold_granted,
  // BIST BUS
  output logic        bist_enable,
  output logic        bist_clear,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic [1:0]  bist_background,
  input  logic [17:0] bist_fail,         // 4p+m partitions, 16 and 17 staging
  input  logic [4:0]  bist_done,         // partitions 0 to 3, staging
  // RESULT
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [4:0]  first_fail,
  output logic [17:0] fail_flags,
  output logic [15:0] cycles
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CLEAR,
    MARCH,
    DRAIN,
    DISABLE,
    RELEASE,
    STOP
  } state_t;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  state_t     state;
  logic [4:0] wait_count;
  logic       checkerboard;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       watching;

  logic       descending;
  logic       two_ops;
  logic       read_op;
  logic       op_polarity;
  logic       element_end;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign read_op = (element != 3'd0) && !second_op;
  assign op_polarity = second_op ? (element == 3'd1 || element == 3'd3)
                                 : (element == 3'd2 || element == 3'd4);
  assign element_end = (descending ? (address == 9'd0) : (address == 9'd511))
                       && (!two_ops || second_op);

  // BIST ENABLE
  // Not cleared by rst_n. The operations stop as rst_n falls and bist_enable is cleared at the third
  // edge into the reset, so that A_BIST_EN falls at no macro next to an access. The set and clear
  // terms are gated with rst_n, because the asynchronous clear of the state can pass through HOLD
  // and raise a false set at the edge it arrives at.
  logic reset_early_n;
  logic reset_late_n;
  logic enable_set;
  logic enable_clear;

  assign enable_set = state == HOLD && hold_granted && wait_count == 5'd3 && !stop;
  assign enable_clear = state == STOP || (state == HOLD && stop)
                        || (state == DRAIN && wait_count >= 5'(DRAIN_CYCLES) && bist_done == 5'b11111);

  always_ff @(posedge clk) begin
    reset_early_n <= rst_n;
    reset_late_n <= reset_early_n;
    if (!reset_late_n) begin
      bist_enable <= 1'b0;
    end else if (rst_n && enable_set) begin
      bist_enable <= 1'b1;
    end else if (rst_n && enable_clear) begin
      bist_enable <= 1'b0;
    end
  end

  // FAIL WATCH
  // The lowest index among the first failures to arrive.
  logic [4:0] lowest_fail;

  always_comb begin
    lowest_fail = '0;
    for (int i = 17; i >= 0; i--) begin
      if (bist_fail[i]) begin
        lowest_fail = 5'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      watching <= 1'b0;
      hold_request <= 1'b0;
      bist_clear <= 1'b0;
      bist_addr <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_background <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      first_fail <= '0;
      fail_flags <= '0;
      cycles <= '0;
    end else begin
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      wait_count <= wait_count + 5'd1;
      if (busy) begin
        cycles <= cycles + 16'd1;
      end

      if (watching && !failed && (bist_fail != '0)) begin
        failed <= 1'b1;
        first_fail <= lowest_fail;
      end

      case (state)
        IDLE: begin
          if (start && !stop) begin
            busy <= 1'b1;
            done <= 1'b0;
            failed <= 1'b0;
            first_fail <= '0;
            fail_flags <= '0;
            cycles <= 16'd1;
            hold_request <= 1'b1;
            state <= HOLD;
          end
        end

        // chan_reset reaches the partitions at least two cycles before bist_enable.
        HOLD: begin
          if (!hold_granted) begin
            wait_count <= '0;
          end else if (wait_count == 5'd3) begin
            bist_clear <= 1'b1;
            wait_count <= '0;
            state <= CLEAR;
          end
        end

        // The clear must come back through the fail flags before they are watched.
        CLEAR: begin
          if (wait_count == 5'(GUARD_CYCLES - 1)) begin
            watching <= 1'b1;
            checkerboard <= 1'b0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            state <= MARCH;
          end
        end

        MARCH: begin
          bist_addr <= address;
          bist_write <= !read_op;
          bist_read <= read_op;
          bist_background <= {op_polarity, checkerboard};

          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                element <= '0;
                address <= '0;
                checkerboard <= 1'b1;
                if (checkerboard) begin
                  wait_count <= '0;
                  state <= DRAIN;
                end
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
              end
            end else begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
          end
        end

        DRAIN: begin
          if (wait_count >= 5'(DRAIN_CYCLES) && (bist_done == 5'b11111)) begin
            fail_flags <= bist_fail;
            watching <= 1'b0;
            wait_count <= '0;
            state <= DISABLE;
          end
        end

        // chan_reset stays high at least two cycles after bist_enable falls.
        DISABLE: begin
          if (wait_count == 5'(GUARD_CYCLES - 1)) begin
            hold_request <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!hold_granted) begin
            busy <= 1'b0;
            done <= !stop;
            state <= IDLE;
          end
        end

        // One idle cycle lies between the last operation and the bist_enable edge.
        STOP: begin
          wait_count <= '0;
          state <= DISABLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // WIND-DOWN FOR A SOFTWARE RESET
      // The partition collars stay out of the core reset, so a run cut off by it would drop
      // A_BIST_EN right behind an access. The run is ended here first, and the reset clears its result.
      if (stop) begin
        if (state == HOLD) begin
          bist_clear <= 1'b0;
          hold_request <= 1'b0;
          state <= RELEASE;
        end else if (state == CLEAR || state == MARCH || state == DRAIN) begin
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          watching <= 1'b0;
          state <= STOP;
        end
      end
    end
  end

endmodule
