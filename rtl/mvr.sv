// Motion-vector and reference rate estimator, top level.
module mvr
  import mvr_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ms_valid,
  output logic         ms_ready,
  input  logic [255:0] ms_data,

  input  logic         nb_valid,
  output logic         nb_ready,
  input  logic [127:0] nb_data,

  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [63:0]  sym_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PASSES = (LANES == 8) ? 1 : 2;

  // RESETS
  logic core_rst;        // core domain, ports
  logic core_rst_tree;   // core domain, flops
  logic ahb_rst;         // hclk domain
  logic core_rst_hclk;   // core reset seen on hclk
  logic ahb_rst_core;    // AHB reset seen on core_clk

  mvr_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .rst      (core_rst),
    .rst_tree (core_rst_tree)
  );

  mvr_reset_sync u_ahb_reset_sync (
    .clk      (hclk),
    .rst_n_pin(hresetn),
    .rst      (ahb_rst),
    .rst_tree ()
  );

  mvr_reset_sync u_core_reset_hclk_sync (
    .clk      (hclk),
    .rst_n_pin(core_rst_n),
    .rst      (core_rst_hclk),
    .rst_tree ()
  );

  mvr_reset_sync u_ahb_reset_core_sync (
    .clk      (core_clk),
    .rst_n_pin(hresetn),
    .rst      (ahb_rst_core),
    .rst_tree ()
  );

  // Chains are stitched on the placed netlist.
  assign scan_out = 8'd0;

  // PORT GATING IN RESET
  // The units see the reset a cycle after the ports do, so the handshakes are cut here from the first reset
  // cycle on, in both directions, and no unit takes a beat that its sender did not see taken.
  logic ms_valid_in;
  logic ms_ready_out;
  logic nb_valid_in;
  logic nb_ready_out;
  logic sym_valid_in;
  logic sym_ready_out;
  logic res_valid_out;
  logic res_ready_in;

  assign ms_valid_in = ms_valid & ~core_rst;
  assign ms_ready = ms_ready_out & ~core_rst;
  assign nb_valid_in = nb_valid & ~core_rst;
  assign nb_ready = nb_ready_out & ~core_rst;
  assign sym_valid_in = sym_valid & ~core_rst;
  assign sym_ready = sym_ready_out & ~core_rst;
  assign res_ready_in = res_ready & ~core_rst;
  assign res_valid = res_valid_out & ~core_rst;

  // NEIGHBOUR SCAN TO STACK BUILDER
  logic                   list_valid;
  logic [7:0]             list_tag;
  logic [REFS-1:0]        list_hot;        // one-hot reference being read
  logic [3:0]             list_count;
  logic [STACK-1:0]       list_live;       // entries below the count
  logic [STACK*32-1:0]    list_mv;
  logic [STACK*11-1:0]    list_key;        // sort keys
  logic [4:0]             list_flags;      // newmv_seen, col_any, row_any, col_near, row_near
  logic [REFS*5-1:0]      list_adjacent;   // adjacent counts per reference
  logic                   list_release;
  logic                   ev_overflow;

  mvr_nbr_scan u_nbr_scan (
    .clk          (core_clk),
    .rst          (core_rst_tree),
    .scan_en      (scan_en),
    .nb_valid     (nb_valid_in),
    .nb_ready     (nb_ready_out),
    .nb_data      (nb_data),
    .list_valid   (list_valid),
    .list_tag     (list_tag),
    .list_hot     (list_hot),
    .list_count   (list_count),
    .list_live    (list_live),
    .list_mv      (list_mv),
    .list_key     (list_key),
    .list_flags   (list_flags),
    .list_adjacent(list_adjacent),
    .list_release (list_release),
    .ev_overflow  (ev_overflow)
  );

  // STACK BUILDER TO BANKS AND SCHEDULE
  logic                   bank_wen;
  logic [5:0]             bank_waddr;
  logic [STACK*64-1:0]    bank_wdata;
  logic                   built_valid;
  logic [7:0]             built_tag;
  logic [11:0]            built_ref_ctx;   // p1 to p6 contexts, two bits each
  logic                   slot_free;

  mvr_stack u_stack (
    .clk          (core_clk),
    .rst          (core_rst_tree),
    .list_valid   (list_valid),
    .list_tag     (list_tag),
    .list_hot     (list_hot),
    .list_count   (list_count),
    .list_live    (list_live),
    .list_mv      (list_mv),
    .list_key     (list_key),
    .list_flags   (list_flags),
    .list_adjacent(list_adjacent),
    .list_release (list_release),
    .bank_wen     (bank_wen),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata),
    .built_valid  (built_valid),
    .built_tag    (built_tag),
    .built_ref_ctx(built_ref_ctx),
    .slot_free    (slot_free)
  );

  // CANDIDATE BANKS
  logic [STACK-1:0]       bank_ren;
  logic [5:0]             bank_raddr;
  logic [STACK*64-1:0]    bank_rdata;

  for (genvar bank = 0; bank < STACK; bank++) begin : g_bank
    mvr_cand_bank u_bank (
      .clk  (core_clk),
      .wen  (bank_wen),
      .waddr(bank_waddr),
      .wdata(bank_wdata[bank*64 +: 64]),
      .ren  (bank_ren[bank]),
      .raddr(bank_raddr),
      .rdata(bank_rdata[bank*64 +: 64])
    );
  end

  // DESCRIPTOR QUEUE AND LANE SCHEDULE
  logic                   restore_hold;
  logic                   sched_idle;
  logic                   block_start;
  logic                   block_room;
  logic [7:0]             ctrl;
  logic                   ev_tag_mismatch;
  logic                   sym_allow;       // symbols may move in this cycle

  // read sideband, aligned with bank_rdata
  logic                   rd_valid;        // reference valid, from the schedule
  logic                   rd_en;           // bank read enable of this reference
  logic [2:0]             rd_ref;
  logic                   rd_pass;
  logic                   rd_last;
  logic [7:0]             rd_tag;
  logic                   rd_mismatch;
  logic [11:0]            rd_ref_ctx;
  logic [31:0]            rd_best_mv;
  logic                   rd_gmv_ctx;
  logic [7:0]             rd_ctrl;

  mvr_desc #(
    .LANES(LANES)
  ) u_desc (
    .clk            (core_clk),
    .rst            (core_rst_tree),
    .ms_valid       (ms_valid_in),
    .ms_ready       (ms_ready_out),
    .ms_data        (ms_data),
    .built_valid    (built_valid),
    .built_tag      (built_tag),
    .built_ref_ctx  (built_ref_ctx),
    .slot_free      (slot_free),
    .restore_hold   (restore_hold),
    .sched_idle     (sched_idle),
    .block_start    (block_start),
    .block_room     (block_room),
    .ctrl           (ctrl),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .rd_valid       (rd_valid),
    .rd_en          (rd_en),
    .rd_ref         (rd_ref),
    .rd_pass        (rd_pass),
    .rd_last        (rd_last),
    .rd_tag         (rd_tag),
    .rd_mismatch    (rd_mismatch),
    .rd_ref_ctx     (rd_ref_ctx),
    .rd_best_mv     (rd_best_mv),
    .rd_gmv_ctx     (rd_gmv_ctx),
    .rd_ctrl        (rd_ctrl),
    .ev_tag_mismatch(ev_tag_mismatch),
    .sym_allow      (sym_allow)
  );

  // CDF ENGINE AND SNAPSHOTS
  logic                   cost_valid;
  logic [CTX_BITS-1:0]    cost_ctx;
  logic [COST_BUS_BITS-1:0] cost_data;
  logic                   rank_idle;
  logic                   win_req;
  logic                   win_store;
  logic [1:0]             win_macro;
  logic [5:0]             win_addr;
  logic [255:0]           win_wdata;
  logic                   win_ack;
  logic [255:0]           win_rdata;
  logic                   ev_symbol;
  logic                   ev_bad_record;
  logic                   restore_busy;

  mvr_cdf u_cdf (
    .clk          (core_clk),
    .rst          (core_rst_tree),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid_in),
    .sym_ready    (sym_ready_out),
    .sym_allow    (sym_allow),
    .sym_data     (sym_data),
    .cost_valid   (cost_valid),
    .cost_ctx     (cost_ctx),
    .cost_data    (cost_data),
    .restore_hold (restore_hold),
    .sched_idle   (sched_idle),
    .rank_idle    (rank_idle),
    .win_req      (win_req),
    .win_store    (win_store),
    .win_macro    (win_macro),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata),
    .ev_symbol    (ev_symbol),
    .ev_bad_record(ev_bad_record),
    .restore_busy (restore_busy)
  );

  // COST UPDATE BUS, ONE DELAY PER CONSUMER
  logic                   lane_cost_valid;
  logic [CTX_BITS-1:0]    lane_cost_ctx;
  logic [COST_BUS_BITS-1:0] lane_cost_data;
  logic                   rank_cost_valid;
  logic [CTX_BITS-1:0]    rank_cost_ctx;
  logic [COST_BUS_BITS-1:0] rank_cost_data;

  mvr_cost_pipe u_cost_pipe (
    .clk            (core_clk),
    .rst            (core_rst_tree),
    .cost_valid     (cost_valid),
    .cost_ctx       (cost_ctx),
    .cost_data      (cost_data),
    .lane_cost_valid(lane_cost_valid),
    .lane_cost_ctx  (lane_cost_ctx),
    .lane_cost_data (lane_cost_data),
    .rank_cost_valid(rank_cost_valid),
    .rank_cost_ctx  (rank_cost_ctx),
    .rank_cost_data (rank_cost_data)
  );

  // COSTING LANES
  logic [LANES*RATE_BITS-1:0] lane_rate;
  logic [LANES*2-1:0]         lane_mode;
  logic [LANES*3-1:0]         lane_pos;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] cand_word;
    logic [2:0]  cand_pos;
    logic        cand_valid;

    // At six lanes the second pass gives lanes 0 and 1 positions 6 and 7.
    if (PASSES == 2 && lane < 2) begin : g_two
      assign cand_word = rd_pass ? bank_rdata[(lane+6)*64 +: 64] : bank_rdata[lane*64 +: 64];
      assign cand_pos = rd_pass ? 3'(lane + 6) : 3'(lane);
      assign cand_valid = rd_valid & rd_en;
    end else if (PASSES == 2) begin : g_first
      assign cand_word = bank_rdata[lane*64 +: 64];
      assign cand_pos = 3'(lane);
      assign cand_valid = rd_valid & rd_en & ~rd_pass;
    end else begin : g_one
      assign cand_word = bank_rdata[lane*64 +: 64];
      assign cand_pos = 3'(lane);
      assign cand_valid = rd_valid & rd_en;
    end

    mvr_lane u_lane (
      .clk       (core_clk),
      .rst       (core_rst_tree),
      .scan_en   (scan_en),
      .cost_valid(lane_cost_valid),
      .cost_ctx  (lane_cost_ctx),
      .cost_data (lane_cost_data),
      .cand_valid(cand_valid),
      .cand_word (cand_word),
      .cand_pos  (cand_pos),
      .best_mv   (rd_best_mv),
      .gmv_ctx   (rd_gmv_ctx),
      .ctrl      (rd_ctrl),
      .rate      (lane_rate[lane*RATE_BITS +: RATE_BITS]),
      .mode      (lane_mode[lane*2 +: 2]),
      .pos       (lane_pos[lane*3 +: 3])
    );
  end

  // RANK AND RESULT
  logic ev_block_done;

  mvr_rank #(
    .LANES(LANES)
  ) u_rank (
    .clk          (core_clk),
    .rst          (core_rst_tree),
    .cost_valid   (rank_cost_valid),
    .cost_ctx     (rank_cost_ctx),
    .cost_data    (rank_cost_data),
    .rd_valid     (rd_valid),
    .rd_en        (rd_en),
    .rd_ref       (rd_ref),
    .rd_pass      (rd_pass),
    .rd_last      (rd_last),
    .rd_tag       (rd_tag),
    .rd_mismatch  (rd_mismatch),
    .rd_ref_ctx   (rd_ref_ctx),
    .lane_rate    (lane_rate),
    .lane_mode    (lane_mode),
    .lane_pos     (lane_pos),
    .block_start  (block_start),
    .block_room   (block_room),
    .rank_idle    (rank_idle),
    .res_valid    (res_valid_out),
    .res_ready    (res_ready_in),
    .res_data     (res_data),
    .ev_block_done(ev_block_done)
  );

  // AHB BRIDGE AND REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;                   // word address, haddr[15:2]
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  mvr_ahb u_ahb (
    .hclk         (hclk),
    .ahb_rst      (ahb_rst),
    .core_rst_hclk(core_rst_hclk),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .core_clk     (core_clk),
    .core_rst     (core_rst_tree),
    .ahb_rst_core (ahb_rst_core),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  mvr_regs u_regs (
    .clk            (core_clk),
    .rst            (core_rst_tree),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .ctrl           (ctrl),
    .ev_tag_mismatch(ev_tag_mismatch),
    .ev_overflow    (ev_overflow),
    .ev_bad_record  (ev_bad_record),
    .ev_symbol      (ev_symbol),
    .ev_block_done  (ev_block_done),
    .restore_busy   (restore_busy),
    .pricing_idle   (sched_idle & rank_idle),
    .win_req        (win_req),
    .win_store      (win_store),
    .win_macro      (win_macro),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata)
  );

endmodule
