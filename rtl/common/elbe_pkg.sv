// Shared constants of the analyzer: record layout and kinds.
package elbe_pkg;

  // RECORD KINDS
  localparam logic [3:0] KIND_START        = 4'd0;
  localparam logic [3:0] KIND_STOP         = 4'd1;
  localparam logic [3:0] KIND_ADDRESS      = 4'd2;
  localparam logic [3:0] KIND_DATA         = 4'd3;
  localparam logic [3:0] KIND_CCC          = 4'd4;
  localparam logic [3:0] KIND_DAA          = 4'd5;
  localparam logic [3:0] KIND_HDR_HIGH     = 4'd6;
  localparam logic [3:0] KIND_HDR_LOW      = 4'd7;
  localparam logic [3:0] KIND_ERROR        = 4'd8;
  localparam logic [3:0] KIND_TRIGGER_MARK = 4'd9;
  localparam logic [3:0] KIND_OVERFLOW     = 4'd10;
  localparam logic [3:0] KIND_TIME_LOW     = 4'd11;
  localparam logic [3:0] KIND_TIME_HIGH    = 4'd12;
  localparam logic [3:0] KIND_HDR_CONTROL  = 4'd13;

  // CHANNEL PROTOCOLS
  localparam logic [1:0] PROTOCOL_OFF = 2'd0;
  localparam logic [1:0] PROTOCOL_I2C = 2'd1;
  localparam logic [1:0] PROTOCOL_SPI = 2'd2;
  localparam logic [1:0] PROTOCOL_I3C = 2'd3;

  // SIZING
  // Comparators per channel, set from the first synthesis count of the partition.
  localparam int COMPARATORS = 1;

  // RING
  localparam int RING_DEPTH  = 512;
  localparam int IMAGE_DEPTH = 256;

endpackage
