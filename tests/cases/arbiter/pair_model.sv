module pair_model #(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  // RING WRITES
  input  logic [1:0]      write,
  input  logic [1:0][31:0] write_word,
  output logic [1:0][9:0] free,
  // PARTITION PINS
  input  logic [1:0]      rec_pop,
  output logic [1:0]      rec_avail,
  output logic            rec_valid,
  output logic            rec_chan,
  output logic [31:0]     rec_data,
  output int              faults
);

  localparam int DEPTH = 512;

  // PIN REGISTER
  logic [1:0] rec_pop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pop_q <= '0;
    end else begin
      rec_pop_q <= rec_pop;
    end
  end

  // RINGS
  logic [31:0]      memory [2][DEPTH];
  logic [1:0][8:0]  write_pointer;
  logic [1:0][8:0]  read_pointer;
  logic [1:0][9:0]  free_count;
  logic [1:0][9:0]  unpopped;
  logic [1:0][1:0]  pops_waiting;
  logic [1:0]       read_busy;
  logic [1:0]       read_1;
  logic [1:0]       read_2;
  logic [1:0]       pop_ready;
  logic [1:0][31:0] pop_data;
  logic [1:0]       pop_accept;
  logic [1:0]       available_next;
  logic [1:0]       read_issue;
  logic [1:0]       pop_taken;

  assign free = free_count;

  // Ring writes go ahead of reads, and one read is in flight per ring.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pop_accept[c] = rec_pop_q[c] && unpopped[c] != 10'd0;
      available_next[c] = write[c] || unpopped[c] > 10'd1 || (unpopped[c] == 10'd1 && !pop_accept[c]);
      read_issue[c] = !write[c] && (pops_waiting[c] != 2'd0 || pop_accept[c]) && (!read_busy[c] || pop_taken[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= {2{10'(DEPTH)}};
      unpopped <= '0;
      pops_waiting <= '0;
      read_busy <= '0;
      read_1 <= '0;
      read_2 <= '0;
      pop_ready <= '0;
      pop_data <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write[c]) begin
          memory[c][write_pointer[c]] <= write_word[c];
          write_pointer[c] <= write_pointer[c] + 9'd1;
        end
        if (read_issue[c]) begin
          pop_data[c] <= memory[c][read_pointer[c]];
          read_pointer[c] <= read_pointer[c] + 9'd1;
        end
        free_count[c] <= free_count[c] - 10'(write[c]) + 10'(read_issue[c]);
        unpopped[c] <= unpopped[c] + 10'(write[c]) - 10'(pop_accept[c]);
        pops_waiting[c] <= pops_waiting[c] + 2'(pop_accept[c]) - 2'(read_issue[c]);
        if (read_issue[c]) begin
          read_busy[c] <= 1'b1;
        end else if (pop_taken[c]) begin
          read_busy[c] <= 1'b0;
        end
        read_1[c] <= read_issue[c];
        read_2[c] <= read_1[c];
        if (read_2[c]) begin
          pop_ready[c] <= 1'b1;
        end else if (pop_taken[c]) begin
          pop_ready[c] <= 1'b0;
        end
      end
    end
  end

  // ANSWER ORDER
  logic [1:0] order_count;
  logic       order_head;
  logic       order_next;
  logic       push;
  logic       push_channel;
  logic       take;
  logic [31:0] answer_data;

  assign push = |pop_accept;
  assign push_channel = pop_accept[1];
  assign take = order_count != 2'd0 && pop_ready[order_head];
  assign pop_taken = take ? (order_head ? 2'b10 : 2'b01) : 2'b00;
  assign answer_data = pop_data[order_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      order_head <= 1'b0;
      order_next <= 1'b0;
    end else begin
      case ({push, take})
        2'b10: begin
          if (order_count == 2'd0) begin
            order_head <= push_channel;
          end else begin
            order_next <= push_channel;
          end
          order_count <= order_count + 2'd1;
        end
        2'b01: begin
          order_head <= order_next;
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          if (order_count == 2'd1) begin
            order_head <= push_channel;
          end else begin
            order_head <= order_next;
            order_next <= push_channel;
          end
        end
        default: ;
      endcase
    end
  end

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_avail <= '0;
      rec_valid <= 1'b0;
      rec_chan <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_avail <= available_next;
      rec_valid <= take;
      if (take) begin
        rec_chan <= order_head;
        rec_data <= answer_data;
      end
    end
  end

  // PIN PROTOCOL
  // The real partition ignores these cases or lets channel 0 win. Here they are faults of the
  // arbiter or the bench, because the answer order would be lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      faults <= 0;
    end else begin
      if (rec_pop_q == 2'b11) begin
        $display("PARTITION %0d FAULT: pops of both channels in one cycle at %0t", INDEX, $time);
        faults <= faults + 1;
      end
      for (int c = 0; c < 2; c++) begin
        if (rec_pop_q[c] && unpopped[c] == 10'd0) begin
          $display("PARTITION %0d FAULT: pop of empty channel %0d at %0t", INDEX, c, $time);
          faults <= faults + 1;
        end
        if (write[c] && free_count[c] == 10'd0) begin
          $display("PARTITION %0d FAULT: write to full channel %0d at %0t", INDEX, c, $time);
          faults <= faults + 1;
        end
      end
      if (push && !take && order_count == 2'd2) begin
        $display("PARTITION %0d FAULT: third pop outstanding at %0t", INDEX, $time);
        faults <= faults + 1;
      end
    end
  end

endmodule
