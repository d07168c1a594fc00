// Neighbour scan, building the weighted candidate list of every reference.
module mvr_nbr_scan
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 nb_valid,
  output logic                 nb_ready,
  input  logic [127:0]         nb_data,

  output logic                 list_valid,
  output logic [7:0]           list_tag,
  input  logic [REFS-1:0]      list_hot,
  output logic [3:0]           list_count,
  output logic [STACK-1:0]     list_live,
  output logic [STACK*32-1:0]  list_mv,
  output logic [STACK*11-1:0]  list_key,
  output logic [4:0]           list_flags,
  output logic [REFS*5-1:0]    list_adjacent,
  input  logic                 list_release,

  output logic                 ev_overflow
);

  localparam int POSITIONS = 17;
  localparam int WEIGHT_BITS = 11;
  localparam logic [STACK-1:0] ODD_ENTRIES = 8'b1010_1010;

  // Flag bit order of list_flags
  localparam int ROW_NEAR = 0;
  localparam int COL_NEAR = 1;
  localparam int ROW_ANY = 2;
  localparam int COL_ANY = 3;
  localparam int NEWMV_SEEN = 4;

  // Sort key of an entry: its weight, raised by the reference category level
  // for a nearest candidate, saturating.
  function automatic logic [10:0] sort_key(input logic [10:0] weight, input logic nearest);
    logic [11:0] sum;
    sum = {1'b0, weight} + (nearest ? 12'd640 : 12'd0);
    return sum[11] ? '1 : sum[10:0];
  endfunction

  function automatic logic [REFS-1:0] ref_hot(input logic [2:0] ref_number);
    logic [REFS-1:0] hot;
    for (int f = 0; f < REFS; f++) begin
      hot[f] = ref_number == 3'(f);
    end
    return hot;
  endfunction

  function automatic logic [3:0] entry_count(input logic [STACK-1:0] used);
    logic [3:0] count;
    count[3] = used[7];
    count[2] = used[3] & ~used[7];
    count[1] = (used[1] & ~used[3]) | (used[5] & ~used[7]);
    count[0] = (used[0] & ~used[1]) | (used[2] & ~used[3]) | (used[4] & ~used[5]) | (used[6] & ~used[7]);
    return count;
  endfunction

  // Entries that a list of the given used entries holds, as a mask (entry e is
  // live when e is below the entry count).
  function automatic logic [STACK-1:0] live_mask(input logic [STACK-1:0] used);
    logic [3:0]       count;
    logic [STACK-1:0] live;
    count = entry_count(used);
    for (int e = 0; e < STACK; e++) begin
      live[e] = 4'(e) < count;
    end
    return live;
  endfunction

  // BEAT INTAKE
  logic       accept;
  logic       block_open;           // first beat of the block has moved, last not yet
  logic [4:0] position_count;
  logic [4:0] count_base;
  logic       a_compound;
  logic       b_present;
  logic       a_keep;
  logic       b_keep;
  logic [4:0] count_next;

  assign accept = nb_valid & nb_ready;
  assign a_compound = nb_data[21:19] != 3'd7;
  assign b_present = nb_data[9] & ~a_compound;
  assign count_base = block_open ? position_count : 5'd0;
  assign a_keep = count_base < 5'(POSITIONS);
  assign b_keep = b_present & (count_base < 5'(POSITIONS - 1));
  assign count_next = (count_base < 5'(POSITIONS + 1)) ? count_base + 5'd1 + 5'(b_present) : count_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      position_count <= '0;
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= accept & (~a_keep | (b_present & ~b_keep));
      if (accept) begin
        block_open <= ~nb_data[8];
        position_count <= count_next;
      end
    end
  end

  // Update 0 is position A. Update 1 is the second reference of a compound A, else position B.
  // A reference is held one-hot, all zeros when the update is unused.
  logic            a_use;
  logic            b_use;
  logic            second_use;
  logic [2:0]      second_ref;
  logic [31:0]     second_mv;
  logic [4:0]      second_len;
  logic [3:0]      second_kind;     // adjacent, newmv, outer, left
  logic [14:0]     unused_reserved;

  logic            c_valid;
  logic            c_first;
  logic            c_last;
  logic [7:0]      c_tag;
  logic [1:0]      c_use;
  logic [REFS-1:0] c_ref [2];
  logic [31:0]     c_mv [2];
  logic [5:0]      c_add [2];
  logic [1:0]      c_left;
  logic [1:0]      c_outer;
  logic [1:0]      c_newmv;
  logic [1:0]      c_adjacent;

  assign a_use = a_keep & (nb_data[18:16] != 3'd7);
  assign b_use = b_keep & (nb_data[74:72] != 3'd7);
  assign second_use = a_compound ? a_use : b_use;
  assign second_ref = a_compound ? nb_data[21:19] : nb_data[74:72];
  assign second_mv = a_compound ? nb_data[103:72] : nb_data[127:96];
  assign second_len = a_compound ? nb_data[26:22] : nb_data[82:78];
  assign second_kind = a_compound ? nb_data[30:27] : nb_data[86:83];
  assign unused_reserved = {nb_data[39:31], nb_data[15:10]};

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= ~block_open;
    c_last <= nb_data[8];
    c_tag <= nb_data[7:0];

    c_use[0] <= a_use;
    c_ref[0] <= ref_hot(nb_data[18:16]) & {REFS{a_use}};
    c_mv[0] <= nb_data[71:40];
    c_add[0] <= {nb_data[26:22], 1'b0};
    c_left[0] <= nb_data[27];
    c_outer[0] <= nb_data[28];
    c_newmv[0] <= nb_data[29];
    c_adjacent[0] <= nb_data[30];

    c_use[1] <= second_use;
    c_ref[1] <= ref_hot(second_ref) & {REFS{second_use}};
    c_mv[1] <= second_mv;
    c_add[1] <= {second_len, 1'b0};
    c_left[1] <= second_kind[0];
    c_outer[1] <= second_kind[1];
    c_newmv[1] <= second_kind[2];
    c_adjacent[1] <= second_kind[3];
  end

  // FILL BUFFER
  // The block being scanned. Entries are used from entry 0 up.
  logic [31:0]            fill_mv [REFS][STACK];
  logic [WEIGHT_BITS-1:0] fill_weight [REFS][STACK];
  logic                   fill_nearest [REFS][STACK];
  logic [STACK-1:0]       fill_used [REFS];
  logic [4:0]             fill_flags [REFS];
  logic [4:0]             fill_adjacent [REFS];
  logic [7:0]             fill_tag;

  // Update stage registers, declared here for the forwarding compare
  logic             u_valid;
  logic             u_first;
  logic             u_last;
  logic [7:0]       u_tag;
  logic [1:0]       u_use;
  logic [REFS-1:0]  u_ref [2];
  logic [31:0]      u_mv [2];
  logic [6:0]       u_add_first;    // both additions when the two updates are the same
  logic [5:0]       u_add_second;
  logic [1:0]       u_left;
  logic [1:0]       u_outer;
  logic [1:0]       u_newmv;
  logic [1:0]       u_adjacent;
  logic [STACK-1:0] u_hit [2];
  logic [1:0]       u_hit_any;
  logic [1:0]       u_forward [2];
  logic             u_same;
  logic             u_same_ref;

  // COMPARE STAGE
  // The list seen here lacks the appends of the beat in the update stage, so
  // each update is also compared with that beat's two updates and resolved there.
  logic                   copy;            // list handed over last cycle, read buffer loads now
  logic [REFS-1:0]        pick_ref [2];
  logic [32:0]            pick_entry [2][STACK];
  logic [STACK-1:0]       pick_used [2];
  logic                   stale_empty;
  logic [STACK-1:0]       c_hit [2];
  logic [1:0]             c_forward [2];
  logic                   c_same;
  logic [6:0]             c_add_first;

  // In the cycle after a hand-over the compare and update stages hold at most
  // the next block's first beats, which find nothing in the list. Their list
  // selects of update 0 then serve the read port, from the fill buffer.
  assign pick_ref[0] = copy ? list_hot : c_ref[0];
  assign pick_ref[1] = c_ref[1];
  assign stale_empty = c_first | (u_valid & u_first);

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int e = 0; e < STACK; e++) begin
        pick_entry[u][e] = '0;
        pick_used[u][e] = 1'b0;
        for (int f = 0; f < REFS; f++) begin
          pick_entry[u][e] = pick_entry[u][e] | ({fill_nearest[f][e], fill_mv[f][e]} & {33{pick_ref[u][f]}});
          pick_used[u][e] = pick_used[u][e] | (fill_used[f][e] & pick_ref[u][f]);
        end
        c_hit[u][e] = ~stale_empty & pick_used[u][e] & (pick_entry[u][e][31:0] == c_mv[u]);
      end
      for (int p = 0; p < 2; p++) begin
        c_forward[u][p] = c_use[u] & ~c_first & u_valid & u_use[p] & (u_ref[p] == c_ref[u]) & (u_mv[p] == c_mv[u]);
      end
    end
    c_same = c_use[0] & c_use[1] & (c_ref[1] == c_ref[0]) & (c_mv[1] == c_mv[0]);
    c_add_first = 7'(c_add[0]) + (c_same ? 7'(c_add[1]) : 7'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_first <= c_first;
    u_last <= c_last;
    u_tag <= c_tag;
    u_use <= c_use & {2{c_valid}};
    u_ref[0] <= c_ref[0] & {REFS{c_valid}};
    u_ref[1] <= c_ref[1] & {REFS{c_valid}};
    u_mv <= c_mv;
    u_add_first <= c_add_first;
    u_add_second <= c_add[1];
    u_left <= c_left;
    u_outer <= c_outer;
    u_newmv <= c_newmv;
    u_adjacent <= c_adjacent;
    u_hit <= c_hit;
    u_hit_any[0] <= |c_hit[0];
    u_hit_any[1] <= |c_hit[1];
    u_forward <= c_forward;
    u_same <= c_same;
    u_same_ref <= c_ref[1] == c_ref[0];
  end

  // UPDATE STAGE
  // Targets are one-hot entry numbers within the update's own list.
  logic [1:0]       prev_resident;   // where the previous beat's updates now sit
  logic [STACK-1:0] prev_target [2];
  logic [STACK-1:0] free_entry [2];
  logic [1:0]       list_full;
  logic             from_hit_0;
  logic             from_prev_00;
  logic             from_prev_01;
  logic             from_hit_1;
  logic             from_prev_10;
  logic             from_prev_11;
  logic             from_same;
  logic [STACK-1:0] merge_target_0;
  logic [STACK-1:0] merge_target_1;
  logic [STACK-1:0] second_free;
  logic             second_full;
  logic             merge_0;
  logic             merge_1;
  logic             append_0;
  logic             append_1;
  logic [STACK-1:0] target_0;
  logic [STACK-1:0] target_1;
  logic             resident_0;
  logic             resident_1;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      free_entry[u] = '0;
      list_full[u] = 1'b0;
      for (int f = 0; f < REFS; f++) begin
        free_entry[u] = free_entry[u] | ({STACK{u_ref[u][f]}} & ~fill_used[f] & {fill_used[f][STACK-2:0], 1'b1});
        list_full[u] = list_full[u] | (u_ref[u][f] & fill_used[f][STACK-1]);
      end
      if (u_first) begin
        free_entry[u] = STACK'(1);
        list_full[u] = 1'b0;
      end
    end

    // update 0
    from_hit_0 = u_hit_any[0];
    from_prev_00 = ~from_hit_0 & u_forward[0][0] & prev_resident[0];
    from_prev_01 = ~from_hit_0 & ~from_prev_00 & u_forward[0][1] & prev_resident[1];
    merge_target_0 = (u_hit[0] & {STACK{from_hit_0}}) | (prev_target[0] & {STACK{from_prev_00}}) | (prev_target[1] & {STACK{from_prev_01}});
    merge_0 = u_use[0] & (from_hit_0 | from_prev_00 | from_prev_01);
    append_0 = u_use[0] & ~merge_0 & ~list_full[0];
    target_0 = merge_0 ? merge_target_0 : free_entry[0];
    resident_0 = merge_0 | append_0;

    // update 1, which may meet the entry that update 0 appends
    second_free = (append_0 & u_same_ref) ? {free_entry[0][STACK-2:0], 1'b0} : free_entry[1];
    second_full = (append_0 & u_same_ref) ? free_entry[0][STACK-1] : list_full[1];
    from_hit_1 = u_hit_any[1];
    from_prev_10 = ~from_hit_1 & u_forward[1][0] & prev_resident[0];
    from_prev_11 = ~from_hit_1 & ~from_prev_10 & u_forward[1][1] & prev_resident[1];
    from_same = ~from_hit_1 & ~from_prev_10 & ~from_prev_11 & u_same;
    merge_target_1 = (u_hit[1] & {STACK{from_hit_1}}) | (prev_target[0] & {STACK{from_prev_10}}) | (prev_target[1] & {STACK{from_prev_11}});
    merge_1 = u_use[1] & (from_hit_1 | from_prev_10 | from_prev_11 | (from_same & resident_0));
    append_1 = u_use[1] & ~merge_1 & ~u_same & ~second_full;
    target_1 = from_same ? target_0 : (merge_1 ? merge_target_1 : second_free);
    resident_1 = merge_1 | append_1;
  end

  always_ff @(posedge clk) begin
    prev_resident <= {resident_1, resident_0};
    prev_target[0] <= target_0;
    prev_target[1] <= target_1;
  end

  // New weights of the two target entries
  // A merge reads its entry, an append starts from zero. When both updates
  // meet one entry, update 0 carries both additions.
  logic [REFS-1:0]        weight_ref [2];
  logic [WEIGHT_BITS-1:0] row_weight [2][STACK];
  logic [WEIGHT_BITS-1:0] old_weight_0;
  logic [WEIGHT_BITS-1:0] old_weight_1;
  logic [WEIGHT_BITS:0]   sum_0;
  logic [WEIGHT_BITS:0]   sum_1;
  logic [WEIGHT_BITS-1:0] weight_0;
  logic [WEIGHT_BITS-1:0] weight_1;

  assign weight_ref[0] = copy ? list_hot : u_ref[0];
  assign weight_ref[1] = u_ref[1];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int e = 0; e < STACK; e++) begin
        row_weight[u][e] = '0;
        for (int f = 0; f < REFS; f++) begin
          row_weight[u][e] = row_weight[u][e] | (fill_weight[f][e] & {WEIGHT_BITS{weight_ref[u][f]}});
        end
      end
    end
    old_weight_0 = '0;
    old_weight_1 = '0;
    for (int e = 0; e < STACK; e++) begin
      old_weight_0 = old_weight_0 | (row_weight[0][e] & {WEIGHT_BITS{merge_target_0[e]}});
      old_weight_1 = old_weight_1 | (row_weight[1][e] & {WEIGHT_BITS{merge_target_1[e]}});
    end
  end

  assign sum_0 = (WEIGHT_BITS+1)'(old_weight_0) + (WEIGHT_BITS+1)'(u_add_first);
  assign sum_1 = (WEIGHT_BITS+1)'(old_weight_1) + (WEIGHT_BITS+1)'(u_add_second);
  assign weight_0 = sum_0[WEIGHT_BITS] ? '1 : sum_0[WEIGHT_BITS-1:0];
  assign weight_1 = sum_1[WEIGHT_BITS] ? '1 : sum_1[WEIGHT_BITS-1:0];

  // Entry writes
  // Two appends to one list land on neighbouring entries, so each list takes
  // its new vectors from one bus for even entries and one for odd entries.
  logic [STACK-1:0] weight_write [REFS];
  logic [STACK-1:0] weight_from_0 [REFS];
  logic [STACK-1:0] vector_write [REFS];
  logic [32:0]      even_bus [REFS];
  logic [32:0]      odd_bus [REFS];
  logic             second_odd;

  assign second_odd = |(second_free & ODD_ENTRIES);

  always_comb begin
    for (int f = 0; f < REFS; f++) begin
      weight_from_0[f] = target_0 & {STACK{resident_0 & u_ref[0][f]}};
      weight_write[f] = weight_from_0[f] | (target_1 & {STACK{resident_1 & u_ref[1][f]}});
      vector_write[f] = (free_entry[0] & {STACK{append_0 & u_ref[0][f]}}) | (second_free & {STACK{append_1 & u_ref[1][f]}});
      even_bus[f] = (append_1 & u_ref[1][f] & ~second_odd) ? {~u_outer[1], u_mv[1]} : {~u_outer[0], u_mv[0]};
      odd_bus[f] = (append_1 & u_ref[1][f] & second_odd) ? {~u_outer[1], u_mv[1]} : {~u_outer[0], u_mv[0]};
    end
  end

  // Context inputs and entry use of the block
  logic [4:0]       next_flags [REFS];
  logic [4:0]       next_adjacent [REFS];
  logic [STACK-1:0] next_used [REFS];

  always_comb begin
    for (int f = 0; f < REFS; f++) begin
      logic [4:0] flags;
      logic [6:0] adjacent_sum;
      flags = u_first ? 5'd0 : fill_flags[f];
      adjacent_sum = u_first ? 7'd0 : 7'(fill_adjacent[f]);
      for (int u = 0; u < 2; u++) begin
        if (u_ref[u][f]) begin
          flags[ROW_NEAR] = flags[ROW_NEAR] | (~u_outer[u] & ~u_left[u]);
          flags[COL_NEAR] = flags[COL_NEAR] | (~u_outer[u] & u_left[u]);
          flags[ROW_ANY] = flags[ROW_ANY] | ~u_left[u];
          flags[COL_ANY] = flags[COL_ANY] | u_left[u];
          flags[NEWMV_SEEN] = flags[NEWMV_SEEN] | (~u_outer[u] & u_newmv[u]);
          adjacent_sum = adjacent_sum + 7'(u_adjacent[u]);
        end
      end
      next_flags[f] = flags;
      next_adjacent[f] = (adjacent_sum > 7'd31) ? 5'd31 : adjacent_sum[4:0];
      next_used[f] = (u_first ? '0 : fill_used[f]) | vector_write[f];
    end
  end

  // Fill buffer clocks
  // Every entry has its own gates for the vector and the weight, and the
  // per-list state is clocked by every beat. None of these flops needs a reset.
  logic fill_state_clk;

  mvr_clock_gate u_fill_state_gate (
    .clk    (clk),
    .enable (u_valid),
    .scan_en(scan_en),
    .gclk   (fill_state_clk)
  );

  always_ff @(posedge fill_state_clk) begin
    fill_used <= next_used;
    fill_flags <= next_flags;
    fill_adjacent <= next_adjacent;
    fill_tag <= u_tag;
  end

  for (genvar f = 0; f < REFS; f++) begin : g_fill_list
    for (genvar e = 0; e < STACK; e++) begin : g_entry
      logic                   vector_clk;
      logic                   weight_clk;
      logic [32:0]            vector_q;
      logic [WEIGHT_BITS-1:0] weight_q;

      mvr_clock_gate u_vector_gate (
        .clk    (clk),
        .enable (vector_write[f][e]),
        .scan_en(scan_en),
        .gclk   (vector_clk)
      );

      mvr_clock_gate u_weight_gate (
        .clk    (clk),
        .enable (weight_write[f][e]),
        .scan_en(scan_en),
        .gclk   (weight_clk)
      );

      always_ff @(posedge vector_clk) begin
        vector_q <= (e % 2 == 1) ? odd_bus[f] : even_bus[f];
      end

      always_ff @(posedge weight_clk) begin
        weight_q <= weight_from_0[f][e] ? weight_0 : weight_1;
      end

      assign fill_mv[f][e] = vector_q[31:0];
      assign fill_nearest[f][e] = vector_q[32];
      assign fill_weight[f][e] = weight_q;
    end
  end

  // BUFFER HAND-OVER
  logic       read_full;     // the read buffer holds a list for the stack builder
  logic       scan_final;    // complete list waits in the fill buffer
  logic [1:0] unsent;        // blocks complete at intake, not yet handed over
  logic       read_free;
  logic       hand_over;
  logic       read_full_next;
  logic [1:0] unsent_next;
  logic       ready_q;

  assign read_free = ~read_full | list_release;
  assign hand_over = ((u_valid & u_last) | scan_final) & read_free;
  assign read_full_next = (read_full & ~list_release) | hand_over;
  assign unsent_next = unsent + 2'(accept & nb_data[8]) - 2'(hand_over);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_full <= 1'b0;
      scan_final <= 1'b0;
      unsent <= '0;
      ready_q <= 1'b0;
      copy <= 1'b0;
    end else begin
      read_full <= read_full_next;
      scan_final <= (scan_final | (u_valid & u_last)) & ~read_free;
      unsent <= unsent_next;
      ready_q <= (2'(read_full_next) + unsent_next) < 2'd2;
      copy <= hand_over;
    end
  end

  assign nb_ready = ready_q & ~rst;

  // READ BUFFER
  // The list is copied in the cycle after the hand-over, when the last beat's
  // writes have landed. The read port takes that cycle's list from the fill
  // buffer, which the next block cannot write before the copy.
  // The copy is held inverted: the library flops have only a QN output, so a
  // straight flop-to-flop copy would cost an inverter per bit.
  logic [31:0]            read_mv [REFS][STACK];
  logic [WEIGHT_BITS-1:0] read_weight [REFS][STACK];
  logic                   read_nearest [REFS][STACK];
  logic [STACK-1:0]       read_used [REFS];
  logic [4:0]             read_flags [REFS];
  logic [4:0]             read_adjacent [REFS];
  logic [7:0]             read_tag;
  logic [7:0]             read_tag_n;
  logic                   read_tag_clk;

  for (genvar f = 0; f < REFS; f++) begin : g_read_list
    logic                   list_clk;
    logic [31:0]            mv_n [STACK];
    logic [WEIGHT_BITS-1:0] weight_n [STACK];
    logic [STACK-1:0]       nearest_n;
    logic [STACK-1:0]       used_n;
    logic [4:0]             flags_n;
    logic [4:0]             adjacent_n;

    mvr_clock_gate u_copy_gate (
      .clk    (clk),
      .enable (copy),
      .scan_en(scan_en),
      .gclk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      for (int e = 0; e < STACK; e++) begin
        mv_n[e] <= ~fill_mv[f][e];
        weight_n[e] <= ~fill_weight[f][e];
        nearest_n[e] <= ~fill_nearest[f][e];
      end
      used_n <= ~fill_used[f];
      flags_n <= ~fill_flags[f];
      adjacent_n <= ~fill_adjacent[f];
    end

    for (genvar e = 0; e < STACK; e++) begin : g_entry
      assign read_mv[f][e] = ~mv_n[e];
      assign read_weight[f][e] = ~weight_n[e];
      assign read_nearest[f][e] = ~nearest_n[e];
    end

    assign read_used[f] = ~used_n;
    assign read_flags[f] = ~flags_n;
    assign read_adjacent[f] = ~adjacent_n;
  end

  mvr_clock_gate u_tag_gate (
    .clk    (clk),
    .enable (copy),
    .scan_en(scan_en),
    .gclk   (read_tag_clk)
  );

  always_ff @(posedge read_tag_clk) begin
    read_tag_n <= ~fill_tag;
  end

  assign read_tag = ~read_tag_n;

  // LIST READ PORT
  // The sort keys and live masks of every list are formed ahead of the
  // reference select, so that the stack builder's pairwise order sees only the
  // select (run r06: the adder and the entry count lay behind it on the
  // critical path).
  logic [4:0]             fill_pick_flags;
  logic [STACK-1:0]       used;
  logic [WEIGHT_BITS-1:0] read_key [REFS][STACK];
  logic [WEIGHT_BITS-1:0] fill_key [REFS][STACK];
  logic [STACK-1:0]       read_live [REFS];
  logic [STACK-1:0]       fill_live [REFS];

  assign list_valid = read_full;
  assign list_tag = copy ? fill_tag : read_tag;
  assign list_count = entry_count(used);

  always_comb begin
    for (int f = 0; f < REFS; f++) begin
      for (int e = 0; e < STACK; e++) begin
        read_key[f][e] = sort_key(read_weight[f][e], read_nearest[f][e]);
        fill_key[f][e] = sort_key(fill_weight[f][e], fill_nearest[f][e]);
      end
      read_live[f] = live_mask(read_used[f]);
      fill_live[f] = live_mask(fill_used[f]);
    end
  end

  always_comb begin
    fill_pick_flags = '0;
    for (int f = 0; f < REFS; f++) begin
      fill_pick_flags = fill_pick_flags | (fill_flags[f] & {5{list_hot[f]}});
    end
    used = '0;
    list_flags = '0;
    list_live = '0;
    list_mv = '0;
    list_key = '0;
    for (int f = 0; f < REFS; f++) begin
      used = used | (read_used[f] & {STACK{list_hot[f]}});
      list_flags = list_flags | (read_flags[f] & {5{list_hot[f]}});
      list_live = list_live | (read_live[f] & {STACK{list_hot[f]}});
      for (int e = 0; e < STACK; e++) begin
        list_mv[e*32 +: 32] = list_mv[e*32 +: 32] | (read_mv[f][e] & {32{list_hot[f]}});
        list_key[e*WEIGHT_BITS +: WEIGHT_BITS] = list_key[e*WEIGHT_BITS +: WEIGHT_BITS] | (read_key[f][e] & {WEIGHT_BITS{list_hot[f]}});
      end
      list_adjacent[f*5 +: 5] = copy ? fill_adjacent[f] : read_adjacent[f];
    end
    if (copy) begin
      used = pick_used[0];
      list_flags = fill_pick_flags;
      list_live = '0;
      list_key = '0;
      for (int f = 0; f < REFS; f++) begin
        list_live = list_live | (fill_live[f] & {STACK{list_hot[f]}});
        for (int e = 0; e < STACK; e++) begin
          list_key[e*WEIGHT_BITS +: WEIGHT_BITS] = list_key[e*WEIGHT_BITS +: WEIGHT_BITS] | (fill_key[f][e] & {WEIGHT_BITS{list_hot[f]}});
        end
      end
      for (int e = 0; e < STACK; e++) begin
        list_mv[e*32 +: 32] = pick_entry[0][e][31:0];
      end
    end
  end

endmodule
