// Staging buffer of 512 records in two 256x32 SRAMs, even entries in bank 0.
module staging_buffer (
  input  logic        clk,
  input  logic        rst_n,             // upload reset
  input  logic        collar_rst_n,      // core reset, keeps the BIST state through MBIST
  input  logic        test_mode,
  // WRITE SIDE
  input  logic        write_valid,
  input  logic [31:0] write_data,
  // READ SIDE
  input  logic        record_take,
  output logic        record_ready,
  output logic [31:0] record_data,
  output logic        read_taken,
  // BIST
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [1:0]  bist_background,
  output logic [1:0]  bist_fail,
  output logic        bist_done
);

  // Request in cycle c, data in the collar capture register in cycle c+3.
  localparam int READ_LATENCY = 3;

  // POINTERS
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] fill;
  logic       read_issue;
  logic       read_conflict;
  logic [1:0] out_count;
  logic [READ_LATENCY-1:0] in_flight;
  logic [READ_LATENCY-1:0] in_flight_bank;
  logic [1:0] pending;

  // Writes never wait. A read that meets a write in the same bank waits one
  // cycle, which the next write, in the other bank, leaves free.
  assign read_conflict = write_valid && (write_pointer[0] == read_pointer[0]);
  assign pending = 2'(in_flight[0]) + 2'(in_flight[1]) + 2'(in_flight[2]) + out_count;
  assign read_issue = (fill != 10'd0) && !read_conflict && (pending < 2'd2);
  assign read_taken = read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      in_flight <= '0;
      in_flight_bank <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (write_valid && !read_issue) begin
        fill <= fill + 10'd1;
      end else if (!write_valid && read_issue) begin
        fill <= fill - 10'd1;
      end
      in_flight <= {in_flight[READ_LATENCY-2:0], read_issue};
      in_flight_bank <= {in_flight_bank[READ_LATENCY-2:0], read_pointer[0]};
    end
  end

  // BANKS
  logic [1:0]  bank_access;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [31:0] bank_read_data [2];
  logic [1:0]  bank_busy;
  logic        bist_enable_q;
  logic        bist_clear_q;
  logic [8:0]  bist_addr_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [1:0]  bist_background_q;

  // BIST bus register, so the staging collars see the bus one cycle after
  // the controller, as the partition collars do. bist_enable_q has no reset, so that it falls
  // only as the controller drops it, two edges into a reset.
  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable;
  end

  always_ff @(posedge clk or negedge collar_rst_n) begin
    if (!collar_rst_n) begin
      bist_clear_q <= 1'b0;
      bist_addr_q <= '0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_background_q <= '0;
    end else begin
      bist_clear_q <= bist_clear;
      bist_addr_q <= bist_addr;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_background_q <= bist_background;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_valid && (write_pointer[0] == 1'(b));
    assign bank_access[b] = bank_write[b] || (read_issue && (read_pointer[0] == 1'(b)));
    assign bank_address[b] = bank_write[b] ? write_pointer[8:1] : read_pointer[8:1];

    bist_collar #(
      .ADDR_WIDTH(8)
    ) u_collar (
      .clk            (clk),
      .rst_n          (collar_rst_n),
      .test_mode      (test_mode),
      .hold           (bist_enable_q),
      .access         (bank_access[b]),
      .write          (bank_write[b]),
      .address        (bank_address[b]),
      .write_data     (write_data),
      .read_data      (bank_read_data[b]),
      .bist_enable    (bist_enable_q),
      .bist_clear     (bist_clear_q),
      .bist_addr      (bist_addr_q),
      .bist_write     (bist_write_q),
      .bist_read      (bist_read_q),
      .bist_background(bist_background_q),
      .bist_fail      (bist_fail[b]),
      .bist_busy      (bank_busy[b])
    );
  end

  assign bist_done = bist_enable_q && (bank_busy == 2'b00);

  // OUTPUT QUEUE
  // Two entries in front of the upload port. The capture register is only
  // valid in the arrival cycle, so it is copied at once.
  logic        arrival;
  logic [31:0] arrival_data;
  logic [31:0] out_head;
  logic [31:0] out_tail;

  assign arrival = in_flight[READ_LATENCY-1];
  assign arrival_data = bank_read_data[in_flight_bank[READ_LATENCY-1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_head <= '0;
      out_tail <= '0;
    end else begin
      case ({arrival, record_take})
        2'b10: begin
          out_count <= out_count + 2'd1;
          if (out_count == 2'd0) begin
            out_head <= arrival_data;
          end else begin
            out_tail <= arrival_data;
          end
        end
        2'b01: begin
          out_count <= out_count - 2'd1;
          out_head <= out_tail;
        end
        2'b11: begin
          if (out_count == 2'd1) begin
            out_head <= arrival_data;
          end else begin
            out_head <= out_tail;
            out_tail <= arrival_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign record_ready = (out_count != 2'd0);
  assign record_data = out_head;

endmodule
