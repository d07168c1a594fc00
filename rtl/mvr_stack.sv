// Stack builder, sorting each reference's list into the candidate banks.
module mvr_stack
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 list_valid,
  input  logic [7:0]           list_tag,
  output logic [REFS-1:0]      list_hot,
  input  logic [3:0]           list_count,
  input  logic [STACK-1:0]     list_live,
  input  logic [STACK*32-1:0]  list_mv,
  input  logic [STACK*11-1:0]  list_key,
  input  logic [4:0]           list_flags,
  input  logic [REFS*5-1:0]    list_adjacent,
  output logic                 list_release,

  output logic                 bank_wen,
  output logic [5:0]           bank_waddr,
  output logic [STACK*64-1:0]  bank_wdata,
  output logic                 built_valid,
  output logic [7:0]           built_tag,
  output logic [11:0]          built_ref_ctx,
  input  logic                 slot_free
);

  localparam int WEIGHT_BITS = 11;
  localparam logic [WEIGHT_BITS-1:0] REF_CAT_LEVEL = 11'd640;

  // LIST SEQUENCING
  logic       busy;
  logic [2:0] ref_q;
  logic [REFS-1:0] ref_hot_q;  // one-hot copy of ref_q, the list read select
  logic [2:0] slot_q;       // slot of the block being read
  logic [2:0] next_slot;
  logic [3:0] slots_used;
  logic       take;
  logic       reading;
  logic       last_ref;

  assign take = list_valid & ~busy & ~slots_used[3];
  assign reading = take | busy;
  assign last_ref = ref_q == 3'(REFS - 1);
  assign list_hot = ref_hot_q;
  assign list_release = busy & last_ref;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ref_q <= '0;
      ref_hot_q <= REFS'(1);
      next_slot <= '0;
      slots_used <= '0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        next_slot <= next_slot + 3'd1;
      end else if (list_release) begin
        busy <= 1'b0;
      end
      if (list_release) begin
        ref_q <= '0;
        ref_hot_q <= REFS'(1);
      end else if (reading) begin
        ref_q <= ref_q + 3'd1;
        ref_hot_q <= ref_hot_q << 1;
      end
      slots_used <= slots_used + 4'(take) - 4'(slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot_q <= next_slot;
    end
  end

  // SORT KEYS AND PAIRWISE ORDER
  // Entry j goes ahead of entry i when its key is higher, or equal and j < i.
  // Entries past the count trail in list order and become pads. The neighbour
  // scan forms each key (weight, raised by the reference category level for a
  // nearest candidate, saturating) and the live mask ahead of its select.
  logic [WEIGHT_BITS-1:0] key [STACK];
  logic [STACK-1:0]       live;
  logic [STACK-1:0]       precedes [STACK];   // precedes[i][j]: entry j goes ahead of entry i
  logic [STACK-1:0]       high_weight;

  always_comb begin
    for (int e = 0; e < STACK; e++) begin
      key[e] = list_key[e*WEIGHT_BITS +: WEIGHT_BITS];
      live[e] = list_live[e];
      high_weight[e] = live[e] & (key[e] >= REF_CAT_LEVEL);
    end
    for (int i = 0; i < STACK; i++) begin
      for (int j = 0; j < STACK; j++) begin
        precedes[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < STACK; i++) begin
      for (int j = 0; j < i; j++) begin
        precedes[i][j] = ~live[i] | (key[j] >= key[i]);
        precedes[j][i] = ~precedes[i][j];
      end
    end
  end

  // Reference contexts of the stack
  logic [1:0] nearest_match;
  logic [1:0] ref_match;
  logic [2:0] newmv_ctx;
  logic [2:0] refmv_ctx;

  assign nearest_match = 2'(list_flags[0]) + 2'(list_flags[1]);
  assign ref_match = 2'(list_flags[2]) + 2'(list_flags[3]);

  always_comb begin
    case (nearest_match)
      2'd0: begin
        newmv_ctx = (ref_match != 2'd0) ? 3'd1 : 3'd0;
        refmv_ctx = 3'(ref_match);
      end
      2'd1: begin
        newmv_ctx = list_flags[4] ? 3'd2 : 3'd3;
        refmv_ctx = (ref_match == 2'd1) ? 3'd3 : 3'd4;
      end
      default: begin
        newmv_ctx = list_flags[4] ? 3'd4 : 3'd5;
        refmv_ctx = 3'd5;
      end
    endcase
  end

  // Block reference contexts from the adjacent counts
  function automatic logic [1:0] count_ctx(input logic [7:0] a, input logic [7:0] b);
    if (a == b) begin
      return 2'd1;
    end
    return (a < b) ? 2'd0 : 2'd2;
  endfunction

  logic [7:0]  adjacent [REFS];
  logic [11:0] ref_ctx;

  always_comb begin
    for (int f = 0; f < REFS; f++) begin
      adjacent[f] = 8'(list_adjacent[f*5 +: 5]);
    end
    ref_ctx[1:0] = count_ctx(adjacent[0] + adjacent[1] + adjacent[2] + adjacent[3], adjacent[4] + adjacent[5] + adjacent[6]);
    ref_ctx[3:2] = count_ctx(adjacent[4] + adjacent[5], adjacent[6]);
    ref_ctx[5:4] = count_ctx(adjacent[0] + adjacent[1], adjacent[2] + adjacent[3]);
    ref_ctx[7:6] = count_ctx(adjacent[0], adjacent[1]);
    ref_ctx[9:8] = count_ctx(adjacent[2], adjacent[3]);
    ref_ctx[11:10] = count_ctx(adjacent[4], adjacent[5]);
  end

  // FIRST STAGE REGISTERS
  logic                   s_valid;
  logic                   s_first;
  logic [2:0]             s_ref;
  logic [3:0]             s_count;
  logic [31:0]            s_mv [STACK];
  logic [WEIGHT_BITS-1:0] s_key [STACK];
  logic [STACK-1:0]       s_precedes [STACK];
  logic [STACK-1:0]       s_high_weight;
  logic [2:0]             s_newmv_ctx;
  logic [2:0]             s_refmv_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    s_first <= take;
    s_ref <= ref_q;
    s_count <= list_count;
    s_precedes <= precedes;
    s_key <= key;
    s_high_weight <= high_weight;
    s_newmv_ctx <= newmv_ctx;
    s_refmv_ctx <= refmv_ctx;
    for (int e = 0; e < STACK; e++) begin
      s_mv[e] <= list_mv[e*32 +: 32];
    end
    if (take) begin
      built_tag <= list_tag;
      built_ref_ctx <= ref_ctx;
    end
  end

  // RANK, SELECT AND PAD
  // The bank inputs are driven from this stage so that reference 0 is written
  // four cycles after the last neighbour beat.
  logic [2:0]  rank [STACK];
  logic [3:0]  high_count;
  logic [7:0]  drl_bits;

  always_comb begin
    for (int i = 0; i < STACK; i++) begin
      rank[i] = '0;
      for (int j = 0; j < STACK; j++) begin
        rank[i] = rank[i] + 3'(s_precedes[i][j]);
      end
    end

    high_count = '0;
    for (int e = 0; e < STACK; e++) begin
      high_count = high_count + 4'(s_high_weight[e]);
    end
    for (int k = 0; k < STACK; k++) begin
      drl_bits[k] = 4'(k) < high_count;
    end

    for (int k = 0; k < STACK; k++) begin
      logic [31:0]            mv;
      logic [WEIGHT_BITS-1:0] weight;
      mv = '0;
      weight = '0;
      for (int i = 0; i < STACK; i++) begin
        if ((rank[i] == 3'(k)) & (4'(k) < s_count)) begin
          mv = mv | s_mv[i];
          weight = weight | s_key[i];
        end
      end
      bank_wdata[k*64 +: 64] = {3'd0, s_refmv_ctx, s_newmv_ctx, s_count, drl_bits, weight, mv};
    end
  end

  assign bank_wen = s_valid;
  assign bank_waddr = {slot_q, s_ref};
  assign built_valid = s_valid & s_first;

endmodule
