// AHB-Lite slave that passes each access to the core registers by a toggle handshake.
module mvr_ahb (
  input  logic        hclk,
  input  logic        ahb_rst,
  input  logic        core_rst_hclk,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,         // SEQ and NONSEQ are taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ahb_rst_core,
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // HCLK SIDE
  logic        bridge_rst;      // either reset, seen on hclk
  logic        address_phase;
  logic        word_access;
  logic        start;
  logic        refuse;
  logic        waiting;
  logic        finish;
  logic        data_pending;    // write accepted, hwdata not yet taken
  logic        req_toggle;      // to core_clk through u_req_sync
  logic [13:0] hold_addr;       // held for core_clk while the request is outstanding
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_synced;

  // CORE SIDE
  logic        core_bridge_rst; // either reset, seen on core_clk
  logic        req_synced;
  logic        req_seen;
  logic        issue;
  logic        regs_busy;       // the registers owe an acknowledge
  logic        live;            // that acknowledge belongs to the current handshake
  logic        ack_toggle;      // to hclk through u_ack_sync
  logic [31:0] rsp_rdata;       // held for hclk until the next access
  logic        rsp_error;

  // ADDRESS PHASE
  assign bridge_rst = ahb_rst | core_rst_hclk;
  assign address_phase = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign start = address_phase & word_access & ~bridge_rst;
  assign refuse = address_phase & (~word_access | bridge_rst);

  // DATA PHASE
  assign waiting = ~hreadyout & ~hresp;
  assign finish = waiting & ~data_pending & (ack_synced == req_toggle);

  // RESPONSE
  // These two flops take no reset and keep running through either reset: an access cut short by a reset, or
  // accepted while one is asserted, must end with the two-cycle ERROR and never with OKAY. With hready high the
  // bridge is in no wait state of its own, so the state is taken from the bus alone and an unknown start resolves.
  always_ff @(posedge hclk) begin
    if (hready | hreadyout) begin
      hreadyout <= ~(start | refuse);
      hresp <= refuse;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (bridge_rst) begin
      hresp <= 1'b1;
    end else if (finish) begin
      hreadyout <= ~rsp_error;
      hresp <= rsp_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (bridge_rst) begin
      hrdata <= '0;
    end else if (finish) begin
      hrdata <= rsp_rdata;
    end
  end

  // REQUEST
  // A read raises the request at the end of its address phase, a write one cycle later with hwdata.
  always_ff @(posedge hclk) begin
    if (bridge_rst) begin
      data_pending <= 1'b0;
      req_toggle <= 1'b0;
      hold_addr <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
    end else begin
      data_pending <= start & hwrite;
      if ((start & ~hwrite) | data_pending) begin
        req_toggle <= ~req_toggle;
      end
      if (start) begin
        hold_addr <= haddr[15:2];
        hold_write <= hwrite;
      end
      if (data_pending) begin
        hold_wdata <= hwdata;
      end
    end
  end

  mvr_sync u_ack_sync (
    .clk(hclk),
    .d  (ack_toggle),
    .q  (ack_synced)
  );

  // CORE REQUEST
  assign core_bridge_rst = core_rst | ahb_rst_core;

  mvr_sync u_req_sync (
    .clk(core_clk),
    .d  (req_toggle),
    .q  (req_synced)
  );

  assign issue = ~core_bridge_rst & (req_synced != req_seen) & ~regs_busy;

  // CORE ANSWER
  always_ff @(posedge core_clk) begin
    if (core_bridge_rst) begin
      req_seen <= 1'b0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      live <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      reg_req <= issue;
      if (issue) begin
        req_seen <= req_synced;
        reg_write <= hold_write;
        reg_addr <= hold_addr;
        reg_wdata <= hold_wdata;
        live <= 1'b1;
      end
      if (reg_ack & live) begin
        live <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The answer words take no reset. The core side enters a reset before the hclk side does, and an acknowledge
  // already in u_ack_sync must still find its own answer there. The acknowledge that the reset itself makes reaches
  // hclk only after the hclk side is in reset.
  always_ff @(posedge core_clk) begin
    if (~core_bridge_rst & reg_ack & live) begin
      rsp_rdata <= reg_rdata;
      rsp_error <= reg_error;
    end
  end

  // An AHB reset alone leaves the registers running, and a snapshot window access may still owe its acknowledge.
  // The next request waits for it, so that the late acknowledge is never taken as its answer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      regs_busy <= 1'b0;
    end else if (issue) begin
      regs_busy <= 1'b1;
    end else if (reg_ack) begin
      regs_busy <= 1'b0;
    end
  end

endmodule
