// ============================================================================
// reset_x_tb.sv : control outputs known after every reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real HALF_PERIOD = 7.299 / 2;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES = 16;
  localparam int  TIMEOUT_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // aclk turns at every clk rising edge in the same time step, so both are
  // phase aligned with no delta between them.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #(HALF_PERIOD);
    clk  = 1'b1;
    aclk = ~aclk;
    #(HALF_PERIOD);
    clk  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [95:0] smp_data = '0;
  logic        pix_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  wire         pix_valid;
  wire  [63:0] pix_data;
  wire  [1:0]  pix_keep;
  wire         defl_valid;
  wire  [1:0]  defl_kind;
  wire  [14:0] defl_x;
  wire  [14:0] defl_y;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  bdm_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_keep      (pix_keep),
    .defl_valid    (defl_valid),
    .defl_kind     (defl_kind),
    .defl_x        (defl_x),
    .defl_y        (defl_y),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  // Checked at every falling clk edge once the first reset has been released,
  // through every later reset.
  logic checking = 1'b0;
  string phase = "power-up";
  int unsigned checked_cycles = 0;
  int unsigned beats = 0;
  int unsigned stalled_transfers = 0;
  int unsigned unknown_cycles = 0;
  int unsigned phase_unknowns = 0;
  int failed_phases = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(pix_valid))     names = {names, " pix_valid"};
    if ($isunknown(pix_keep))      names = {names, " pix_keep"};
    if ($isunknown(defl_valid))    names = {names, " defl_valid"};
    if ($isunknown(defl_kind))     names = {names, " defl_kind"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
`ifndef SCAN_OUT_IS_DATA
    if ($isunknown(scan_out))      names = {names, " scan_out"};
`endif
    return names;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      checked_cycles++;
      if (names != "") begin
        unknown_cycles++;
        phase_unknowns++;
        if (phase_unknowns <= 5)
          $display("%0.3f ns, %s: unknown%s", $realtime, phase, names);
      end
    end
  end

  task automatic end_phase();
    $display("phase %s: %0d cycles with an unknown control output", phase, phase_unknowns);
    if (phase_unknowns)
      failed_phases++;
    phase_unknowns = 0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Handshakes are judged at the falling aclk edge, where the outputs are
  // settled, and completed at the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int  waited = 0;
    bit  address_taken;
    bit  data_taken;
    @(posedge aclk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < TIMEOUT_CYCLES) begin
      @(negedge aclk);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge aclk);
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
      waited++;
    end
    wait_for_response(1'b0, waited);
    s_axi_bready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("%0.3f ns: write of 0x%03h got no response", $realtime, address);
      stalled_transfers++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited = 0;
    bit address_taken;
    @(posedge aclk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (s_axi_arvalid && waited < TIMEOUT_CYCLES) begin
      @(negedge aclk);
      address_taken = s_axi_arready === 1'b1;
      @(posedge aclk);
      #1;
      if (address_taken) s_axi_arvalid = 1'b0;
      waited++;
    end
    wait_for_response(1'b1, waited);
    s_axi_rready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("%0.3f ns: read of 0x%03h got no response", $realtime, address);
      stalled_transfers++;
    end
  endtask

  task automatic wait_for_response(input bit read, inout int waited);
    bit seen = 1'b0;
    while (!seen && waited < TIMEOUT_CYCLES) begin
      @(negedge aclk);
      seen = read ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1;
      @(posedge aclk);
      #1;
      waited++;
    end
  endtask

  // Samples run free from here on, slot 0 on every eighth cycle.
  int unsigned sample_count = 0;

  always @(posedge clk) begin
    if (checking) begin
      smp_valid <= 1'b1;
      smp_first <= (sample_count % 8) == 0;
      smp_data  <= {8{12'(sample_count * 37 + 5)}};
      sample_count++;
    end
  end

  task automatic start_scan();
    axi_write(12'h008, 32'd4);
    axi_write(12'h014, {1'b0, 15'd1, 1'b0, 15'd7});
    axi_write(12'h018, 32'd40);
    axi_write(12'h000, 32'd1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    // Both resets, from an unknown start
    rst_n   = 1'b0;
    aresetn = 1'b0;
    clocks(RESET_CYCLES);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    phase = "both resets";
    clocks(SETTLE_CYCLES);
    start_scan();
    clocks(400);
    end_phase();

    // Core reset alone, in mid-scan
    phase = "core reset alone";
    rst_n = 1'b0;
    clocks(RESET_CYCLES);
    rst_n = 1'b1;
    clocks(SETTLE_CYCLES);
    start_scan();
    clocks(200);
    end_phase();

    // AXI reset alone, while a read is open; the master drops its
    // requests with the reset.
    phase = "AXI reset alone";
    @(posedge aclk);
    #1;
    s_axi_araddr  = 12'h004;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    @(posedge aclk);
    #1;
    aresetn       = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    clocks(2 * RESET_CYCLES);
    aresetn = 1'b1;
    clocks(SETTLE_CYCLES);
    axi_read(12'h004);
    axi_write(12'h008, 32'd8);
    clocks(100);
    end_phase();

    $display("%0d cycles checked, %0d with an unknown control output, %0d pixel beats seen",
             checked_cycles, unknown_cycles, beats);
    if (stalled_transfers)
      $display("%0d register transfers got no response, so the traffic was not as planned", stalled_transfers);
    if (failed_phases || stalled_transfers) begin
      $display("RESET X FAIL: %0d phases", failed_phases);
      $error("control output unknown after reset");
    end else begin
      $display("RESET X PASS: 3 phases");
    end
    $finish;
  end

  always @(posedge clk)
    if (pix_valid === 1'b1 && pix_ready)
      beats++;

endmodule
