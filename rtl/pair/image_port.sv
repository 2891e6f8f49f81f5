// Emulator image SRAM shared by the emulator and the register port, emulator first.
module image_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        collar_rst_n,
  input  logic        test_mode,
  input  logic        hold,
  // EMULATOR
  input  logic        image_read,
  input  logic [7:0]  image_address,
  output logic [31:0] image_data,
  output logic        image_data_valid,
  // REGISTER PORT
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        grant,
  output logic        read_valid,      // image_data answers the granted register read
  // BIST
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [1:0]  bist_background,
  output logic        bist_fail,
  output logic        bist_busy
);

  assign grant = request & ~image_read;

  // READ RETURN PIPELINES
  logic emulator_1;
  logic emulator_2;
  logic register_1;
  logic register_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emulator_1 <= 1'b0;
      emulator_2 <= 1'b0;
      image_data_valid <= 1'b0;
      register_1 <= 1'b0;
      register_2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      emulator_1 <= image_read;
      emulator_2 <= emulator_1;
      image_data_valid <= emulator_2;
      register_1 <= grant & ~request_write;
      register_2 <= register_1;
      read_valid <= register_2;
    end
  end

  // IMAGE MACRO
  bist_collar #(
    .ADDR_WIDTH(8)
  ) u_collar (
    .clk            (clk),
    .rst_n          (collar_rst_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .access         (image_read | grant),
    .write          (grant & request_write),
    .address        (image_read ? image_address : request_address),
    .write_data     (request_data),
    .read_data      (image_data),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_background(bist_background),
    .bist_fail      (bist_fail),
    .bist_busy      (bist_busy)
  );

endmodule
