// Word pointer and the two prefetched image words of the target emulator.
module target_emulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        pointer_write,
  input  logic [7:0]  pointer_value,
  input  logic        read_start,
  input  logic        byte_sent,
  output logic        image_read,
  output logic [7:0]  image_address,
  input  logic [31:0] image_data,
  input  logic        image_data_valid,
  output logic [7:0]  tx_byte,
  output logic        tx_ready
);

  logic [7:0]  pointer;
  logic [1:0]  byte_index;
  logic [31:0] word;            // word[pointer]
  logic        word_valid;
  logic [31:0] next_word;       // word[pointer + 1]
  logic        next_valid;
  logic        fetch_busy;      // one image read in flight for image_address

  // POINTER
  logic       advance;
  logic       pointer_change;
  logic [7:0] pointer_following;
  logic [7:0] pointer_next;

  assign advance = byte_sent && byte_index == 2'd3;
  assign pointer_change = pointer_write || advance;
  assign pointer_following = pointer + 8'd1;

  always_comb begin
    if (pointer_write) begin
      pointer_next = pointer_value;
    end else if (advance) begin
      pointer_next = pointer_following;
    end else begin
      pointer_next = pointer;
    end
  end

  // PREFETCH
  // Read word[pointer + 1] as soon as word[pointer] is in, because the SCL fall after the byte that
  // advances the pointer can come 3 cycles later and an image read takes 5. A word that returns for
  // an older pointer is dropped and read again.
  logic returned;
  logic word_load;
  logic next_load;
  logic word_valid_next;
  logic next_valid_next;
  logic fetch_pending;
  logic fetch_word;
  logic issue;

  assign returned = fetch_busy && image_data_valid && !pointer_change;
  assign word_load = returned && image_address == pointer;
  assign next_load = returned && image_address == pointer_following;
  assign word_valid_next = !pointer_write && (advance ? next_valid : word_valid || word_load);
  assign next_valid_next = !pointer_change && (next_valid || next_load);
  assign fetch_pending = fetch_busy && !image_data_valid;
  assign fetch_word = !word_valid_next;
  assign issue = enable && !fetch_pending && (fetch_word || !next_valid_next && !pointer_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 8'd0;
      byte_index <= 2'd0;
      word <= 32'd0;
      word_valid <= 1'b0;
      next_word <= 32'd0;
      next_valid <= 1'b0;
      fetch_busy <= 1'b0;
      image_address <= 8'd0;
    end else if (!enable) begin
      pointer <= 8'd0;
      byte_index <= 2'd0;
      word_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch_busy <= fetch_pending;
    end else begin
      pointer <= pointer_next;
      word_valid <= word_valid_next;
      next_valid <= next_valid_next;
      fetch_busy <= issue || fetch_pending;
      if (issue) begin
        image_address <= fetch_word ? pointer_next : pointer_following;
      end
      if (advance) begin
        word <= next_word;
      end else if (word_load) begin
        word <= image_data;
      end
      if (next_load) begin
        next_word <= image_data;
      end
      if (pointer_write || read_start || advance) begin
        byte_index <= 2'd0;
      end else if (byte_sent) begin
        byte_index <= byte_index + 2'd1;
      end
    end
  end

  // image_read steers the address multiplexer in front of the image collar, so it has no reset, to
  // avoid switching the address in mid-cycle. issue is 0 while the channel is in reset or the
  // emulator is off.
  always_ff @(posedge clk) begin
    image_read <= issue;
  end

  // TRANSMIT BYTE
  always_comb begin
    case (byte_index)
      2'd0: tx_byte = word[31:24];
      2'd1: tx_byte = word[23:16];
      2'd2: tx_byte = word[15:8];
      default: tx_byte = word[7:0];
    endcase
  end

  assign tx_ready = word_valid;

endmodule
