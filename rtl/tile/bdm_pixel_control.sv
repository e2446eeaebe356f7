// ============================================================================
// bdm_pixel_control.sv : frame counters, pixel commands and flag port
// ============================================================================

module bdm_pixel_control
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   smp_valid,
  input  logic                   smp_first,

  input  logic                   pcmd_valid,
  input  logic [2:0]             pcmd_kind,
  input  logic [3:0]             pcmd_slot,
  input  logic [3:0]             pcmd_src_slot,
  input  logic [BEAMLETS-1:0]    pcmd_mask,

  input  logic [6:0]             dwell,

  // write side, valid with the sample in the port register
  output logic [2:0]             write_slot,
  output logic [4:0]             write_frame,
  output logic [4:0]             write_depth,
  output logic                   read_request,

  // read cycle and accumulator stages
  output logic [2:0]             held_slot,
  output logic [2:0]             fetch_slot,
  output logic                   fetch_restart,
  output logic                   update_valid,
  output logic [2:0]             update_slot,

  // SNR results and finish entries
  input  logic [1:0]             lane_short,
  output logic                   result_valid,
  output logic [2:0]             result_slot,
  output logic                   result_parity,

  // pixel descriptors by parity
  output logic [1:0][1:0]        pixel_kind,
  output logic [1:0][3:0]        pixel_slot,
  output logic [1:0][3:0]        pixel_src_slot,
  output logic [1:0][BEAMLETS-1:0] pixel_mask,

  output logic                   flag_valid,
  output logic [3:0]             flag_slot,
  output logic [BEAMLETS-1:0]    flag_short
);

  localparam int SLOTS     = BEAMLETS / 2;
  localparam int LAST_SLOT = SLOTS - 1;
  localparam int STAGES    = 10;
  localparam int FETCH     = 4;

  // --------------------------------------------------------------------------
  // Write counters
  // --------------------------------------------------------------------------

  // The slot and frame of the next sample are kept ready in registers, so
  // the de-skew buffer address comes straight from flops. The first
  // smp_first after reset starts the count, and the source repeats it every
  // SLOTS valid cycles.
  logic synced;
  logic sample_taken;
  logic frame_end;

  assign sample_taken = smp_valid && (synced || smp_first);
  assign frame_end    = (write_slot == 3'(LAST_SLOT));
  assign read_request = sample_taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      synced      <= 1'b0;
      write_slot  <= '0;
      write_frame <= '0;
      write_depth <= '0;
    end else if (sample_taken) begin
      synced <= 1'b1;
      if (frame_end) begin
        write_slot  <= '0;
        write_frame <= write_frame + 5'd1;
        if (write_depth != '1) begin
          write_depth <= write_depth + 5'd1;
        end
      end else begin
        write_slot <= write_slot + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read cycle
  // --------------------------------------------------------------------------

  logic       read_valid;
  logic [2:0] read_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_slot  <= '0;
    end else begin
      read_valid <= sample_taken;
      read_slot  <= write_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Commands and dwell count
  // --------------------------------------------------------------------------

  logic       command_start;
  logic       command_abort;
  logic       pending;
  logic       active;
  logic [5:0] frame_count;
  logic       parity;
  logic       pixel_start;
  logic       accumulate;
  logic [5:0] frame_index;
  logic       first_frame;
  logic       last_frame;
  logic       slot_last;
  logic       complete;

  assign command_start = pcmd_valid && (pcmd_kind == CMD_NEW || pcmd_kind == CMD_REVISIT ||
                                        pcmd_kind == CMD_REPLAY);
  assign command_abort = pcmd_valid && (pcmd_kind == CMD_ABORT);

  // A command reaches the port register in the read cycle of slot 0 of its
  // first frame and applies to that read.
  assign slot_last   = (read_slot == 3'(LAST_SLOT));
  assign pixel_start = read_valid && (read_slot == '0) && (command_start || pending);
  assign accumulate  = pixel_start || (active && !command_abort);
  assign frame_index = pixel_start ? '0 : frame_count;
  assign first_frame = (frame_index == '0);
  assign last_frame  = (frame_index == 6'(dwell - 7'd1));
  assign complete    = read_valid && accumulate && last_frame && slot_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending     <= 1'b0;
      active      <= 1'b0;
      frame_count <= '0;
      parity      <= 1'b0;
    end else begin
      if (command_abort || pixel_start) begin
        pending <= 1'b0;
      end else if (command_start) begin
        pending <= 1'b1;
      end

      if (complete || command_abort) begin
        active <= 1'b0;
      end else if (pixel_start) begin
        active <= 1'b1;
      end

      if (read_valid && accumulate && slot_last) begin
        frame_count <= frame_index + 6'd1;
      end else if (pixel_start) begin
        frame_count <= '0;
      end

      if (complete) begin
        parity <= !parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel descriptors
  // --------------------------------------------------------------------------

  // Two descriptors alternate by pixel, so the finish unit can still use the
  // completed pixel's while the next pixel is delivered. An abort keeps the
  // parity, so the next command replaces the aborted descriptor.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_kind     <= '0;
      pixel_slot     <= '0;
      pixel_src_slot <= '0;
      pixel_mask     <= '0;
    end else if (command_start) begin
      pixel_kind[parity]     <= pcmd_kind[1:0];
      pixel_slot[parity]     <= pcmd_slot;
      pixel_src_slot[parity] <= pcmd_src_slot;
      pixel_mask[parity]     <= (pcmd_kind == CMD_NEW) ? '1 : pcmd_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic [STAGES:1]      tag_valid;
  logic [STAGES:1][2:0] tag_slot;
  logic [FETCH:1]       tag_restart;
  logic [STAGES:1]      tag_final;
  logic [STAGES:1]      tag_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid   <= '0;
      tag_slot    <= '0;
      tag_restart <= '0;
      tag_final   <= '0;
      tag_parity  <= '0;
    end else begin
      tag_valid[1]   <= read_valid;
      tag_slot[1]    <= read_slot;
      tag_restart[1] <= first_frame || !accumulate;
      tag_final[1]   <= accumulate && last_frame;
      tag_parity[1]  <= parity;
      for (int stage = 2; stage <= STAGES; stage++) begin
        tag_valid[stage]  <= tag_valid[stage-1];
        tag_slot[stage]   <= tag_slot[stage-1];
        tag_final[stage]  <= tag_final[stage-1];
        tag_parity[stage] <= tag_parity[stage-1];
      end
      for (int stage = 2; stage <= FETCH; stage++) begin
        tag_restart[stage] <= tag_restart[stage-1];
      end
    end
  end

  assign held_slot      = tag_slot[1];
  assign fetch_slot     = tag_slot[FETCH];
  assign fetch_restart  = tag_restart[FETCH];
  assign update_valid   = tag_valid[FETCH+1];
  assign update_slot    = tag_slot[FETCH+1];
  assign result_valid   = tag_valid[STAGES] && tag_final[STAGES];
  assign result_slot    = tag_slot[STAGES];
  assign result_parity  = tag_parity[STAGES];

  // --------------------------------------------------------------------------
  // Flag port
  // --------------------------------------------------------------------------

  logic [LAST_SLOT-1:0] short_low;
  logic [LAST_SLOT-1:0] short_high;
  logic                 result_last;

  assign result_last = result_valid && (result_slot == 3'(LAST_SLOT));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      short_low  <= '0;
      short_high <= '0;
    end else if (result_valid && !result_last) begin
      short_low[result_slot]  <= lane_short[0];
      short_high[result_slot] <= lane_short[1];
    end
  end

  // Only new pixels raise short bits, so a merged or replayed record is
  // never rescanned again.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
      flag_slot  <= '0;
      flag_short <= '0;
    end else begin
      flag_valid <= result_last;
      if (result_last) begin
        flag_slot <= pixel_slot[result_parity];
        if (pixel_kind[result_parity] == KIND_NEW) begin
          flag_short <= {lane_short[1], short_high, lane_short[0], short_low};
        end else begin
          flag_short <= '0;
        end
      end
    end
  end

endmodule
