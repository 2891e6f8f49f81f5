// Top register file.
module top_regs #(
  parameter int HITS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  // ACCESS
  input  logic                      access,
  input  logic                      write,
  input  logic [11:0]               address,
  input  logic [31:0]               write_data,
  output logic [31:0]               read_data,
  // CONTROL
  output logic                      soft_reset_request,
  output logic                      upload_hold,
  output logic                      mbist_start,
  // MBIST RESULT
  input  logic                      mbist_busy,
  input  logic                      mbist_done,
  input  logic                      mbist_failed,
  input  logic [4:0]                mbist_first_fail,
  input  logic [17:0]               mbist_fail_flags,
  input  logic [15:0]               mbist_cycles,
  // TIME AND UPLOAD
  input  logic [47:0]               time_count,
  input  logic                      record_sent,
  // TRIGGER SEQUENCER
  output logic                      trig_arm,
  output logic                      trig_disarm,
  output logic [2:0]                trig_last_stage,
  output logic [7:0][HITS-1:0]      stage_mask,
  output logic [7:0]                stage_trig_in,
  output logic [7:0][15:0]          stage_needed,
  output logic [7:0][15:0]          stage_timeout,
  input  logic                      trig_armed,
  input  logic                      trig_triggered,
  input  logic                      trig_timed_out,
  input  logic [2:0]                trig_stage
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h001;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h002;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h003;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h004;
  localparam logic [11:0] ADDR_TIME_LOW     = 12'h005;
  localparam logic [11:0] ADDR_TIME_HIGH    = 12'h006;
  localparam logic [11:0] ADDR_UPLOAD_COUNT = 12'h007;
  localparam logic [11:0] ADDR_TRIG_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_TRIG_STATUS  = 12'h009;

  localparam logic [31:0] CHIP_ID = 32'hE1BE_0001;

  // Stage registers sit at 0x010 to 0x02F, four words a stage.
  logic       stage_space;
  logic [5:0] stage_offset;
  logic [2:0] stage_index;
  logic [1:0] stage_field;

  assign stage_space = (address >= 12'h010) && (address < 12'h030);
  assign stage_offset = address[5:0] - 6'h10;
  assign stage_index = stage_offset[4:2];
  assign stage_field = address[1:0];

  // WRITES
  logic [15:0] time_high_snapshot;
  logic [31:0] upload_count;
  logic        trig_arm_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_request <= 1'b0;
      upload_hold <= 1'b0;
      mbist_start <= 1'b0;
      trig_arm <= 1'b0;
      trig_disarm <= 1'b0;
      trig_arm_bit <= 1'b0;
      trig_last_stage <= '0;
      stage_mask <= '0;
      stage_trig_in <= '0;
      stage_needed <= '0;
      stage_timeout <= '0;
      time_high_snapshot <= '0;
      upload_count <= '0;
    end else begin
      soft_reset_request <= 1'b0;
      mbist_start <= 1'b0;
      trig_arm <= 1'b0;
      trig_disarm <= 1'b0;

      if (record_sent) begin
        upload_count <= upload_count + 32'd1;
      end

      if (access && !write && address == ADDR_TIME_LOW) begin
        time_high_snapshot <= time_count[47:32];
      end

      if (access && write) begin
        if (address == ADDR_CONTROL) begin
          soft_reset_request <= write_data[0];
          upload_hold <= write_data[1];
          mbist_start <= write_data[2];
        end

        if (address == ADDR_TRIG_CONTROL) begin
          trig_arm_bit <= write_data[0];
          trig_arm <= write_data[0];
          trig_disarm <= ~write_data[0];
          trig_last_stage <= write_data[6:4];
        end

        if (stage_space) begin
          case (stage_field)
            2'd0: begin
              for (int i = 0; i < HITS && i < 32; i++) begin
                stage_mask[stage_index][i] <= write_data[i];
              end
            end
            2'd1: begin
              for (int i = 32; i < HITS && i < 64; i++) begin
                stage_mask[stage_index][i] <= write_data[i-32];
              end
            end
            2'd2: begin
              for (int i = 64; i < HITS; i++) begin
                stage_mask[stage_index][i] <= write_data[i-64];
              end
              stage_trig_in[stage_index] <= write_data[31];
            end
            default: begin
              stage_needed[stage_index] <= write_data[15:0];
              stage_timeout[stage_index] <= write_data[31:16];
            end
          endcase
        end
      end
    end
  end

  // READS
  logic [79:0] mask_wide;

  always_comb begin
    mask_wide = '0;
    mask_wide[HITS-1:0] = stage_mask[stage_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= '0;
      if (stage_space) begin
        case (stage_field)
          2'd0: read_data <= mask_wide[31:0];
          2'd1: read_data <= mask_wide[63:32];
          2'd2: read_data <= {stage_trig_in[stage_index], 15'd0, mask_wide[79:64]};
          default: read_data <= {stage_timeout[stage_index], stage_needed[stage_index]};
        endcase
      end else begin
        case (address)
          ADDR_ID:           read_data <= CHIP_ID;
          ADDR_CONTROL:      read_data <= {30'd0, upload_hold, 1'b0};
          ADDR_MBIST_STATUS: read_data <= {23'd0, mbist_first_fail, 1'b0, mbist_failed, mbist_done, mbist_busy};
          ADDR_MBIST_FAIL:   read_data <= {14'd0, mbist_fail_flags};
          ADDR_MBIST_CYCLES: read_data <= {16'd0, mbist_cycles};
          ADDR_TIME_LOW:     read_data <= time_count[31:0];
          ADDR_TIME_HIGH:    read_data <= {16'd0, time_high_snapshot};
          ADDR_UPLOAD_COUNT: read_data <= upload_count;
          ADDR_TRIG_CONTROL: read_data <= {25'd0, trig_last_stage, 3'd0, trig_arm_bit};
          ADDR_TRIG_STATUS:  read_data <= {25'd0, trig_stage, 1'b0, trig_timed_out, trig_triggered, trig_armed};
          default:           read_data <= '0;
        endcase
      end
    end
  end

endmodule
