// ============================================================================
// bdm_axi_slave.sv : AXI4-Lite register port on aclk
// ============================================================================

module bdm_axi_slave (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        core_down,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  aw_addr;
  logic [9:0]  ar_addr;
  logic        pending;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        berror_q;
  logic        rvalid_q;
  logic        rerror_q;
  logic [31:0] rdata_q;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic write_held;
  logic read_held;
  logic port_free;
  logic issue_write;
  logic issue_read;
  logic answered;
  logic finish_write;
  logic finish_read;
  logic finish_error;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic pending_next;
  logic bvalid_next;
  logic rvalid_next;
  logic busy_next;

  // ----------------------------------------------------------------------------
  // Handshakes
  // ----------------------------------------------------------------------------

  assign s_axi_awready = awready_q & ~core_down;
  assign s_axi_wready  = wready_q & ~core_down;
  assign s_axi_arready = arready_q & ~core_down;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  // ----------------------------------------------------------------------------
  // Transfer sequencing
  // ----------------------------------------------------------------------------

  // A held write is issued before a held read
  assign write_held  = aw_held & w_held;
  assign read_held   = ar_held & ~aw_held & ~w_held;
  assign port_free   = ~pending & ~bvalid_q & ~rvalid_q;
  assign issue_write = port_free & write_held;
  assign issue_read  = port_free & read_held;

  // A transfer met by a core reset is answered here with SLVERR, whether it
  // is already in the core or still waiting to be issued.
  assign answered     = pending & (core_down | (acknowledge == request));
  assign finish_write = (answered & request_write) | (issue_write & core_down);
  assign finish_read  = (answered & ~request_write) | (issue_read & core_down);
  assign finish_error = core_down | response_error;

  assign aw_held_next = aw_fire | (aw_held & ~finish_write);
  assign w_held_next  = w_fire | (w_held & ~finish_write);
  assign ar_held_next = ar_fire | (ar_held & ~finish_read);
  assign pending_next = ((issue_write | issue_read) & ~core_down) | (pending & ~answered);
  assign bvalid_next  = finish_write | (bvalid_q & ~s_axi_bready);
  assign rvalid_next  = finish_read | (rvalid_q & ~s_axi_rready);
  assign busy_next    = pending_next | bvalid_next | rvalid_next;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      pending   <= 1'b0;
      request   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      ar_held   <= ar_held_next;
      pending   <= pending_next;
      awready_q <= ~aw_held_next & ~busy_next & (w_held_next | ~ar_held_next);
      wready_q  <= ~w_held_next & ~busy_next & (aw_held_next | ~ar_held_next);
      arready_q <= ~ar_held_next & ~aw_held_next & ~w_held_next & ~busy_next;

      if (core_down) begin
        request <= 1'b0;
      end else if (issue_write | issue_read) begin
        request <= ~request;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Captured address and data
  // ----------------------------------------------------------------------------

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      aw_addr       <= '0;
      ar_addr       <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else begin
      if (aw_fire) begin
        aw_addr <= s_axi_awaddr[11:2];
      end
      if (ar_fire) begin
        ar_addr <= s_axi_araddr[11:2];
      end
      if (w_fire) begin
        request_wdata <= s_axi_wdata;
        request_wstrb <= s_axi_wstrb;
      end
    end
  end

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
    end else if (issue_write) begin
      request_write <= 1'b1;
      request_addr  <= aw_addr;
    end else if (issue_read) begin
      request_write <= 1'b0;
      request_addr  <= ar_addr;
    end
  end


  // ----------------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------------

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      if (finish_write) begin
        berror_q <= finish_error;
      end
      if (finish_read) begin
        rerror_q <= finish_error;
        rdata_q  <= core_down ? 32'd0 : response_data;
      end
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp  = {berror_q, 1'b0};
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp  = {rerror_q, 1'b0};
  assign s_axi_rdata  = rdata_q;

endmodule
