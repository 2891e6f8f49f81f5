// Table of the dynamic addresses seen on an I3C bus.
module address_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        assign_request,
  input  logic        rename_request,
  input  logic        clear_request,
  input  logic [6:0]  address,
  input  logic [6:0]  old_address,
  input  logic        use_id,
  input  logic [63:0] id,                // {pid, bcr, dcr}, held until the write
  input  logic [3:0]  read_index,
  output logic [71:0] read_entry         // {valid, address, pid, bcr, dcr}
);

  localparam int ENTRIES = 16;

  logic        entry_valid   [ENTRIES];
  logic [6:0]  entry_address [ENTRIES];
  logic [63:0] entry_id      [ENTRIES];
  logic [3:0]  replace_index;

  // STAGE 1: COMPARE
  logic                assign_stage;
  logic                rename_stage;
  logic [6:0]          address_stage;
  logic [ENTRIES-1:0]  match_stage;
  logic [ENTRIES-1:0]  free_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_stage <= 1'b0;
      rename_stage <= 1'b0;
      address_stage <= 7'd0;
      match_stage <= '0;
      free_stage <= '0;
    end else begin
      assign_stage <= assign_request;
      rename_stage <= rename_request;
      address_stage <= address;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match_stage[entry] <= entry_valid[entry]
                              && entry_address[entry] == (rename_request ? old_address : address);
        free_stage[entry] <= !entry_valid[entry];
      end
    end
  end

  // STAGE 2: PICK THE ENTRY
  logic       match_found;
  logic [3:0] match_index;
  logic       free_found;
  logic [3:0] free_index;

  always_comb begin
    match_found = 1'b0;
    match_index = 4'd0;
    free_found = 1'b0;
    free_index = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (match_stage[entry]) begin
        match_found = 1'b1;
        match_index = 4'(entry);
      end
      if (free_stage[entry]) begin
        free_found = 1'b1;
        free_index = 4'(entry);
      end
    end
  end

  logic       write_enable;
  logic [3:0] write_index;
  logic [6:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_index <= 4'd0;
      write_address <= 7'd0;
      replace_index <= 4'd0;
    end else begin
      write_enable <= assign_stage;
      write_address <= address_stage;
      if (match_found) begin
        write_index <= match_index;
      end else if (free_found) begin
        write_index <= free_index;
      end else begin
        write_index <= replace_index;
      end
      if (clear_request) begin
        replace_index <= 4'd0;
      end else if (assign_stage && !match_found && !free_found) begin
        replace_index <= replace_index + 4'd1;
      end
    end
  end

  // TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] <= 1'b0;
        entry_address[entry] <= 7'd0;
        entry_id[entry] <= 64'd0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (clear_request) begin
          entry_valid[entry] <= 1'b0;
        end else if (write_enable && write_index == 4'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_address[entry] <= write_address;
          entry_id[entry] <= use_id ? id : 64'd0;
        end else if (rename_stage && match_stage[entry]) begin
          entry_address[entry] <= address_stage;
        end
      end
    end
  end

  // READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 72'd0;
    end else begin
      read_entry <= {entry_valid[read_index], entry_address[read_index], entry_id[read_index]};
    end
  end

endmodule
