// ============================================================================
// scan_capture_tb.sv : capture cycles with stuck clock gate enables
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  // Sizes of the netlist under test and this run's faults
  `include "capture_sizes.svh"
  `include "capture_shard.svh"

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic scan_en = 1'b1;

`ifdef CAPTURE_LEVEL_TOP
  localparam int INPUTS  = 164;
  localparam int OUTPUTS = 149;
  localparam int CHAINS  = 8;

  logic [INPUTS-1:0] data_in = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        smp_valid, smp_first, pix_ready;
  wire [95:0] smp_data;
  wire [11:0] s_axi_awaddr, s_axi_araddr;
  wire        s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  wire [31:0] s_axi_wdata;
  wire [3:0]  s_axi_wstrb;

  assign {smp_valid, smp_first, smp_data, pix_ready, s_axi_awaddr, s_axi_awvalid, s_axi_wdata,
          s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready} = data_in;

  wire        defl_valid, pix_valid;
  wire [1:0]  defl_kind, pix_keep;
  wire [14:0] defl_x, defl_y;
  wire [63:0] pix_data;
  wire        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]  s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  wire [OUTPUTS-1:0] outputs = {defl_valid, defl_kind, defl_x, defl_y, pix_valid, pix_data, pix_keep,
                                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                s_axi_rvalid, s_axi_rdata, s_axi_rresp, scan_out};

  // Both clocks pulse on the same edges, as in shift.
  wire aclk = clk;

  bdm_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .defl_valid    (defl_valid),
    .defl_kind     (defl_kind),
    .defl_x        (defl_x),
    .defl_y        (defl_y),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_keep      (pix_keep),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  localparam int INPUTS  = 77;
  localparam int OUTPUTS = 56;
  localparam int CHAINS  = 2;

  logic [INPUTS-1:0] data_in = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        smp_valid, smp_first, pcmd_valid, rec_ready, cfg_valid;
  wire [23:0] smp_data;
  wire [2:0]  pcmd_kind;
  wire [3:0]  pcmd_slot, pcmd_src_slot;
  wire [15:0] pcmd_mask, cfg_data;
  wire [4:0]  cfg_addr;

  assign {smp_valid, smp_first, smp_data, pcmd_valid, pcmd_kind, pcmd_slot, pcmd_src_slot, pcmd_mask,
          rec_ready, cfg_valid, cfg_addr, cfg_data} = data_in;

  wire        flag_valid, rec_valid;
  wire [15:0] flag_short;
  wire [3:0]  flag_slot;
  wire [31:0] rec_data;

  wire [OUTPUTS-1:0] outputs = {flag_valid, flag_short, flag_slot, rec_valid, rec_data, scan_out};

  bdm_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask),
    .flag_valid    (flag_valid),
    .flag_short    (flag_short),
    .flag_slot     (flag_slot),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Netlist access
  // --------------------------------------------------------------------------
  logic [FLOPS-1:0] load;
  logic [FLOPS-1:0] state;

  // Enable of every gate as its latch closes in each capture cycle of the
  // fault-free run, and counts over all of them
  logic good_enable    [GATES][CAPTURES];
  int   enable_high    [GATES];
  int   enable_low     [GATES];
  int   enable_unknown [GATES];

  function automatic void note_enable(int gate, int capture, logic value);
    good_enable[gate][capture] = value;
    if (value === 1'b1)
      enable_high[gate]++;
    else if (value === 1'b0)
      enable_low[gate]++;
    else
      enable_unknown[gate]++;
  endfunction

  `include "capture_access.svh"

  // --------------------------------------------------------------------------
  // Random loads
  // --------------------------------------------------------------------------
  // A xorshift generator, so that every simulation of a run draws the same
  // patterns from the seed.
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  logic [INPUTS-1:0] pattern_inputs;
  logic [CHAINS-1:0] pattern_scan_in;

  task automatic draw();
    logic [63:0] word;
    for (int index = 0; index < FLOPS; index++) begin
      if (index % 64 == 0)
        word = next_random();
      load[index] = word[index % 64];
    end
    for (int index = 0; index < INPUTS; index++) begin
      if (index % 64 == 0)
        word = next_random();
      pattern_inputs[index] = word[index % 64];
    end
    word = next_random();
    pattern_scan_in = word[CHAINS-1:0];
  endtask

  // --------------------------------------------------------------------------
  // One pattern on one machine
  // --------------------------------------------------------------------------
  // Starts and ends 10 ns before a rising edge with scan_en high. Every
  // chain flop takes its forced scan input at the first edge, which ends
  // the shift cycle before the last one, so the latch words and the gates'
  // latches are written in the following cycle as in a full shift load.
  // The last shift edge follows, then CAPTURES capture edges. A fault is
  // present from the load on and is taken off once scan_en is back.
  logic [OUTPUTS-1:0] seen [CAPTURES];
  int                 pattern;

  function automatic int count_mismatches(logic [FLOPS-1:0] observed, logic [FLOPS-1:0] expected);
    int result = 0;
    for (int index = 0; index < FLOPS; index++)
      if (observed[index] !== expected[index])
        result++;
    return result;
  endfunction

  task automatic run(int fault, bit fault_free);
    force_load();
    #10 clk = 1'b1;
    #2 release_load();
    if (!fault_free)
      inject(fault / 2, fault % 2);
    #2 scan_in = pattern_scan_in;
    data_in = pattern_inputs;
    #2 read_state();
    if (fault_free)
      $display("CAPTURE LOAD pattern %0d mismatches %0d", pattern, count_mismatches(state, load));
    #14 clk = 1'b0;

    // last shift edge
    #20 clk = 1'b1;
    #4 scan_en = 1'b0;

    for (int capture = 0; capture < CAPTURES; capture++) begin
      #15 if (fault_free)
        sample_latch_enables(capture);
      #1 clk = 1'b0;
      #19 seen[capture] = outputs;
      if (fault_free)
        sample_register_enables(capture);
      #1 clk = 1'b1;
      #4 if (capture == CAPTURES - 1)
        scan_en = 1'b1;
    end

    // The unload is read at the flops, whose chains the shift check covers.
    #2 read_state();
    if (!fault_free)
      clear(fault / 2);
    #14 clk = 1'b0;
    #10;
  endtask

  // --------------------------------------------------------------------------
  // Fault simulation
  // --------------------------------------------------------------------------
  // Each fault is run against the fault-free machine of the same pattern
  // and dropped at its first detection. A bit counts only where both
  // machines hold 0 or 1 and differ. Outside the capture cycles the test
  // enable holds every gate open, so a fault whose gate had its stuck value
  // at every closing of its latch in the fault-free capture cycles would
  // repeat that run exactly. It is not simulated for that pattern.
  logic [FLOPS-1:0]   good_state;
  logic [OUTPUTS-1:0] good_seen [CAPTURES];
  logic [FLOPS-1:0]   flop_difference;
  logic [OUTPUTS-1:0] output_difference;
  bit                 detected    [SHARD_FAULTS];
  int                 activations [SHARD_FAULTS];
  int                 remaining;
  int                 unknown_flops;
  int                 unknown_outputs;
  int                 fault;
  bit                 activated;

  initial begin
    random_state = SEED ^ 64'h9E37_79B9_7F4A_7C15;
    for (int gate = 0; gate < GATES; gate++) begin
      enable_high[gate]    = 0;
      enable_low[gate]     = 0;
      enable_unknown[gate] = 0;
    end
    foreach (detected[slot]) begin
      detected[slot]    = 1'b0;
      activations[slot] = 0;
    end
    remaining = SHARD_FAULTS;

    // The SRAM contents after a shift load are not known, so their read
    // data is X in every run.
    hold_macro_outputs();
    $display("CAPTURE BEGIN faults %0d flops %0d patterns %0d", SHARD_FAULTS, FLOPS, PATTERNS);

    for (pattern = 0; pattern < PATTERNS && remaining > 0; pattern++) begin
      draw();

      // Fault-free machine
      run(0, 1'b1);
      good_state = state;
      good_seen  = seen;
      unknown_flops = 0;
      unknown_outputs = 0;
      for (int index = 0; index < FLOPS; index++)
        if ($isunknown(good_state[index]))
          unknown_flops++;
      foreach (good_seen[capture])
        for (int index = 0; index < OUTPUTS; index++)
          if ($isunknown(good_seen[capture][index]))
            unknown_outputs++;
      $display("CAPTURE UNKNOWN pattern %0d flops %0d outputs %0d", pattern, unknown_flops, unknown_outputs);

      // Faulty machines
      foreach (FAULT_LIST[slot]) begin
        if (detected[slot])
          continue;
        fault = FAULT_LIST[slot];
        activated = 1'b0;
        for (int capture = 0; capture < CAPTURES; capture++)
          if (good_enable[fault / 2][capture] !== 1'(fault % 2))
            activated = 1'b1;
        if (!activated)
          continue;
        activations[slot]++;
        run(fault, 1'b0);

        flop_difference = good_state ^ state;
        if ((|flop_difference) === 1'b1) begin
          for (int index = 0; index < FLOPS; index++)
            if (flop_difference[index] === 1'b1) begin
              $display("CAPTURE DETECTED %0d pattern %0d at flop %0d", fault, pattern, index);
              break;
            end
          detected[slot] = 1'b1;
          remaining--;
          continue;
        end
        foreach (good_seen[capture]) begin
          output_difference = good_seen[capture] ^ seen[capture];
          if (!detected[slot] && (|output_difference) === 1'b1) begin
            for (int index = 0; index < OUTPUTS; index++)
              if (output_difference[index] === 1'b1) begin
                $display("CAPTURE DETECTED %0d pattern %0d at output %0d", fault, pattern, index);
                break;
              end
            detected[slot] = 1'b1;
            remaining--;
          end
        end
      end
    end

    foreach (FAULT_LIST[slot])
      if (!detected[slot])
        $display("CAPTURE UNDETECTED %0d patterns %0d activated %0d", FAULT_LIST[slot], PATTERNS, activations[slot]);
    for (int gate = 0; gate < GATES; gate++)
      $display("CAPTURE ENABLE %0d high %0d low %0d unknown %0d",
               gate, enable_high[gate], enable_low[gate], enable_unknown[gate]);
    $display("CAPTURE END");
    $finish;
  end

endmodule
