// ============================================================================
// bdm_register_file.sv : control registers and tile register bus
// ============================================================================

module bdm_register_file (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_down,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  input  logic        idle,
  input  logic        scanning,
  input  logic        replaying,
  input  logic [8:0]  queue_level,
  input  logic        queue_drop,

  output logic [6:0]  dwell,
  output logic [5:0]  settle,
  output logic [14:0] origin_x,
  output logic [14:0] origin_y,
  output logic [14:0] width_m1,
  output logic [14:0] height_m1,
  output logic        revisit_enable,
  output logic [7:0]  revisit_budget,
  output logic        start,
  output logic        stop,

  output logic [3:0]  cfg_valid,
  output logic [19:0] cfg_addr,
  output logic [63:0] cfg_data
);

  import bdm_pkg::CFG_THRESHOLD;
  import bdm_pkg::CFG_DWELL;

  logic        request_seen;
  logic [11:0] threshold;
  logic [15:0] queue_drops;

  logic        access;
  logic        sel_command;
  logic        sel_status;
  logic        sel_dwell;
  logic        sel_settle;
  logic        sel_origin;
  logic        sel_size;
  logic        sel_threshold;
  logic        sel_revisit;
  logic        sel_drops;
  logic        sel_offset;
  logic        mapped;
  logic        idle_only;
  logic [30:0] byte_mask;
  logic [6:0]  merged_dwell;
  logic [5:0]  merged_settle;
  logic [14:0] merged_x;
  logic [14:0] merged_y;
  logic [14:0] merged_width;
  logic [14:0] merged_height;
  logic [11:0] merged_threshold;
  logic        merged_enable;
  logic [7:0]  merged_budget;
  logic        dwell_in_range;
  logic        raster_overflow;
  logic        start_bit;
  logic        stop_bit;
  logic        write_error;
  logic        write_ok;
  logic        offset_write;
  logic        broadcast_write;
  logic [4:0]  broadcast_addr;
  logic [15:0] broadcast_data;
  logic [15:0] drops_plus_one;
  logic        drops_count;
  logic        clear_low;
  logic        clear_high;
  logic [15:0] drops_next;
  logic [31:0] read_data;

  // ----------------------------------------------------------------------------
  // Request detection
  // ----------------------------------------------------------------------------

  // The request toggle is registered once before it is compared, so that
  // the slave's asynchronous clear under an AXI reset reaches the compare
  // only after axi_down blocks it.
  assign access = (request_seen != acknowledge) & ~axi_down;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request;
      if (axi_down) begin
        acknowledge <= 1'b0;
      end else if (access) begin
        acknowledge <= ~acknowledge;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  assign sel_command   = request_addr == 10'h000;
  assign sel_status    = request_addr == 10'h001;
  assign sel_dwell     = request_addr == 10'h002;
  assign sel_settle    = request_addr == 10'h003;
  assign sel_origin    = request_addr == 10'h004;
  assign sel_size      = request_addr == 10'h005;
  assign sel_threshold = request_addr == 10'h006;
  assign sel_revisit   = request_addr == 10'h007;
  assign sel_drops     = request_addr == 10'h008;
  assign sel_offset    = request_addr[9:6] == 4'b0001;

  assign mapped = sel_command | sel_status | sel_dwell | sel_settle | sel_origin | sel_size
                | sel_threshold | sel_revisit | sel_drops | sel_offset;

  assign idle_only = sel_dwell | sel_settle | sel_origin | sel_size | sel_threshold
                   | sel_revisit | sel_offset;

  // ----------------------------------------------------------------------------
  // Byte lane merge
  // ----------------------------------------------------------------------------

  assign byte_mask = {{7{request_wstrb[3]}}, {8{request_wstrb[2]}},
                      {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};

  assign merged_dwell     = (request_wdata[6:0] & byte_mask[6:0]) | (dwell & ~byte_mask[6:0]);
  assign merged_settle    = (request_wdata[5:0] & byte_mask[5:0]) | (settle & ~byte_mask[5:0]);
  assign merged_x         = (request_wdata[14:0] & byte_mask[14:0]) | (origin_x & ~byte_mask[14:0]);
  assign merged_y         = (request_wdata[30:16] & byte_mask[30:16]) | (origin_y & ~byte_mask[30:16]);
  assign merged_width     = (request_wdata[14:0] & byte_mask[14:0]) | (width_m1 & ~byte_mask[14:0]);
  assign merged_height    = (request_wdata[30:16] & byte_mask[30:16]) | (height_m1 & ~byte_mask[30:16]);
  assign merged_threshold = (request_wdata[11:0] & byte_mask[11:0]) | (threshold & ~byte_mask[11:0]);
  assign merged_enable    = (request_wdata[0] & byte_mask[0]) | (revisit_enable & ~byte_mask[0]);
  assign merged_budget    = (request_wdata[15:8] & byte_mask[15:8]) | (revisit_budget & ~byte_mask[15:8]);

  // ----------------------------------------------------------------------------
  // Write checks
  // ----------------------------------------------------------------------------

  assign dwell_in_range = (merged_dwell >= 7'd4) & (merged_dwell <= 7'd64);

  // x0 + width > 32768 is the same as x0 > 32767 - width_m1
  assign raster_overflow = (origin_x > ~width_m1) | (origin_y > ~height_m1);

  assign start_bit = request_wdata[0] & request_wstrb[0];
  assign stop_bit  = request_wdata[1] & request_wstrb[0];

  assign write_error = (idle_only & ~idle)
                     | (sel_dwell & ~dwell_in_range)
                     | (sel_command & start_bit & ~stop_bit & (~idle | raster_overflow));

  assign write_ok = access & request_write & mapped & ~write_error;

  // ----------------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dwell          <= 7'd4;
      settle         <= '0;
      origin_x       <= '0;
      origin_y       <= '0;
      width_m1       <= '0;
      height_m1      <= '0;
      threshold      <= '0;
      revisit_enable <= 1'b0;
      revisit_budget <= '0;
    end else if (write_ok) begin
      if (sel_dwell) begin
        dwell <= merged_dwell;
      end
      if (sel_settle) begin
        settle <= merged_settle;
      end
      if (sel_origin) begin
        origin_x <= merged_x;
        origin_y <= merged_y;
      end
      if (sel_size) begin
        width_m1  <= merged_width;
        height_m1 <= merged_height;
      end
      if (sel_threshold) begin
        threshold <= merged_threshold;
      end
      if (sel_revisit) begin
        revisit_enable <= merged_enable;
        revisit_budget <= merged_budget;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Start and stop pulses
  // ----------------------------------------------------------------------------

  // STOP takes precedence when both command bits are written together
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= write_ok & sel_command & start_bit & ~stop_bit;
      stop  <= write_ok & sel_command & stop_bit;
    end
  end

  // ----------------------------------------------------------------------------
  // Queue drop counter
  // ----------------------------------------------------------------------------

  // The increment is formed from the counter alone and the clear selects
  // after it, to keep the access decode off the carry chain. A drop in the
  // cycle of a clear is counted after the clear.
  assign drops_plus_one = queue_drops + 16'd1;
  assign drops_count    = queue_drop & ~&queue_drops;
  assign clear_low      = write_ok & sel_drops & request_wstrb[0];
  assign clear_high     = write_ok & sel_drops & request_wstrb[1];

  always_comb begin
    drops_next = drops_count ? drops_plus_one : queue_drops;
    if (clear_low & clear_high) begin
      drops_next = {15'd0, queue_drop};
    end else if (clear_low) begin
      drops_next = {queue_drops[15:8], 7'd0, queue_drop};
    end else if (clear_high) begin
      drops_next[15:8] = {7'd0, queue_drop & (&queue_drops[7:0])};
      drops_next[7:0]  = queue_drop ? drops_plus_one[7:0] : queue_drops[7:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_drops <= '0;
    end else begin
      queue_drops <= drops_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Tile register bus
  // ----------------------------------------------------------------------------

  // Offsets sit in byte lane 0 alone, so a write without that strobe leaves
  // the tile untouched.
  assign offset_write    = write_ok & sel_offset & request_wstrb[0];
  assign broadcast_write = write_ok & (sel_threshold | sel_dwell);
  assign broadcast_addr  = sel_threshold ? CFG_THRESHOLD : CFG_DWELL;
  assign broadcast_data  = sel_threshold ? {4'd0, merged_threshold} : {9'd0, merged_dwell};

  for (genvar t = 0; t < 4; t++) begin : g_cfg
    logic tile_offset_write;

    assign tile_offset_write = offset_write & (request_addr[5:4] == t[1:0]);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        cfg_valid[t]           <= 1'b0;
        cfg_addr[5*t+4:5*t]    <= '0;
        cfg_data[16*t+15:16*t] <= '0;
      end else begin
        cfg_valid[t] <= tile_offset_write | broadcast_write;
        if (tile_offset_write) begin
          cfg_addr[5*t+4:5*t]    <= {1'b0, request_addr[3:0]};
          cfg_data[16*t+15:16*t] <= {8'd0, request_wdata[7:0]};
        end else if (broadcast_write) begin
          cfg_addr[5*t+4:5*t]    <= broadcast_addr;
          cfg_data[16*t+15:16*t] <= broadcast_data;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data and response
  // ----------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    if (sel_status) begin
      read_data = {7'd0, queue_level, 13'd0, replaying, scanning, idle};
    end
    if (sel_dwell) begin
      read_data = {25'd0, dwell};
    end
    if (sel_settle) begin
      read_data = {26'd0, settle};
    end
    if (sel_origin) begin
      read_data = {1'b0, origin_y, 1'b0, origin_x};
    end
    if (sel_size) begin
      read_data = {1'b0, height_m1, 1'b0, width_m1};
    end
    if (sel_threshold) begin
      read_data = {20'd0, threshold};
    end
    if (sel_revisit) begin
      read_data = {16'd0, revisit_budget, 7'd0, revisit_enable};
    end
    if (sel_drops) begin
      read_data = {16'd0, queue_drops};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response_error <= 1'b0;
      response_data  <= '0;
    end else if (access) begin
      response_error <= ~mapped | (request_write & write_error);
      if (!request_write) begin
        response_data <= read_data;
      end
    end
  end

endmodule
