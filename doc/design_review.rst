Design review
=============

The plan was reviewed against the requirements. Each finding is a concrete case worked through the plan. The table keeps the failing case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On the first estimates the sizing rule picks six lanes, and the latency sum then came to 33 cycles, over the 32 allowed.
     - high
     - The stack of the first reference is readable five cycles after the last neighbour beat, which gives 21 cycles at eight lanes and 28 at six. The throughput goal follows the chosen lane count.
     - bench run workload (latency_cycles, cycles_per_block) and the latency assertion on every block that meets the conditions of Interface of mvr, Schedule, in every run
   * - R2
     - Taking the lowest lane cost before the position costs returns 12.5 bits where 10.4 is right (NEW at 10.0 on position 0 and 9.5 on position 2, DRL costs 0.4 and 3.0), and a position that AV1 cannot signal could win.
     - high
     - Each lane adds its own position's mode and DRL cost before the compare and gives the maximum rate to a choice that cannot be signalled there. The DRL depths are a register with AV1's limits as reset value.
     - bench run directed (both cases at AV1 and deepest depths, every precision); runs random against the model
   * - R3
     - One position per beat cannot carry a 32x32 block's 17 neighbour positions in eight beats.
     - high
     - Two positions per beat, one if compound, up to 17 a block.
     - bench runs directed and workload (16x16 and 32x32 blocks with 4x4 neighbours)
   * - R4
     - One reset alone desynchronises the AHB toggle handshake, so a refused write lands after reset or an access runs twice.
     - high
     - Each reset is synchronised into the other domain and clears both ends of the handshake. Minimum reset length 20 ns.
     - bench runs resets and ahb_reset
   * - R5
     - A later reference mask read twice (at the bank read and in the rank unit) mixes references, and reads that free slots would hang with every reference masked.
     - medium
     - The read enable travels with its reference as the stage valid, slots are freed by the schedule, and the mask is sampled once, at the read.
     - masking revision bench, run masking, on the patched RTL (make eco-function) and on the revision's final netlist (runs r13m, r15m, r17m, r20m and r22m, the sign-off's gatesim with four start states: BENCH PASS); the model samples the mask once, at each read
   * - R6
     - Consumers taking cost updates on arrival mix two table states within one reference.
     - medium
     - Each consumer applies an update after its own distance from the stack read, so a symbol accepted in cycle t is seen from reads in cycle t + 5 on.
     - bench run table_timing (exact read cycles, six-lane phases)
   * - R7
     - A symbol accepted during a save changes the snapshot, and a window access meeting a save had no defined outcome.
     - medium
     - sym_ready is low during a save and a restore, and window accesses wait while the macros are held.
     - bench runs snapshots and restore_tile
   * - R8
     - In reset the queues are empty, so ready outputs would be high and offered beats lost, and gated tables would keep stale costs.
     - medium
     - Every ready output is low in reset, and the reset is ORed into every clock-gate enable.
     - bench run resets (beats offered throughout each reset)
   * - R9
     - With res_ready low for long, the output FIFO fills while blocks are in the lanes.
     - medium
     - A block enters the lanes only when the output register and FIFO have room for it and every block already started.
     - bench runs random (res_ready low for 10 to 200 cycles)
   * - R10
     - Counting the SRAMs at Liberty power plus 3.5 mW, the bank row exceeds 2% static drop with the assumed bumps.
     - high
     - Power is budgeted as signed, snapshot RAM clocks are gated, and the drop is checked on the floorplan before placement.
     - floorplan IR check; sign-off ir on the routed block
   * - R11
     - Sizing the core from the unscanned netlist starts placement at 55%, not 52%.
     - medium
     - Utilisation is defined after the scan swap, taps included.
     - floorplan check in CI
   * - R12
     - The southeast channel could not hold the working CDF set, the adapt and cost logic, the AHB bridge and the macro-pin hold buffers.
     - medium
     - The AHB bridge moves to the southwest quadrant, the adapt logic sits between the macro rows, and the macro clocks are tapped early.
     - global-route overflow map; hold buffer count after the tree
   * - S1
     - After a restore the costs are re-sent one context per cycle (72 cycles), so blocks priced meanwhile would mix old and restored costs.
     - high
     - A restore offered on sym_data drops ms_ready, waits until every accepted block has been priced, then restores and re-sends, and only then lets descriptors in again.
     - bench runs restore_tile and restore_pair
   * - S2
     - In the masking revision, a masked reference's read enable is low, so a rank unit finishing on the read enable never completes the block.
     - high
     - A separate reference-valid bit from the schedule travels beside the read enable, and the rank unit finishes on it.
     - masking revision bench, run masking (mask_outcomes: 20 all-masked blocks and every single-reference mask complete within 28 cycles), on the patched RTL and on the revision's final netlist (runs r13m, r15m, r17m, r20m and r22m, gatesim)
   * - S3
     - An AHB address phase accepted through another slave's hready while mvr is in reset is answered OKAY after reset, and a write is lost.
     - high
     - A small responder on hclk runs through reset and answers such an access with ERROR.
     - bench run ahb_reset
   * - S4
     - A mask write in mid-block can mask all seven references of that block.
     - medium
     - The mask register loads only in a cycle with no bank read, and a write meanwhile waits for its acknowledge.
     - masking revision bench, run masking (mask_window: writes in every window cycle under back-to-back traffic, each block checked against one mask), on the patched RTL and on the revision's final netlist (runs r13m, r15m, r17m, r20m and r22m, gatesim)
   * - S5
     - At six lanes a reference is read in two cycles, so a cost update landing between them prices positions 0 to 5 and 6 to 7 from different table states.
     - medium
     - First reads fall in even cycles and symbols move in odd ones, and a window that starts in an odd cycle spends its idle cycle first, so blocks still follow every 15 cycles.
     - bench runs table_timing and workload

Status after the first full pass
--------------------------------

Run r06 took the block through routing and the whole sign-off run.

- R10 is not met. The sign-off's static IR check on the routed block reads 4.20% on VDD and 5.62% on VSS, both at the bank row, against 2%. The floorplan IR check with macro power alone was never run, so the bank row was not spread in time. Spreading it, or a stronger M8/M9 mesh over it, needs a new floorplan and grid.
- R12 is partly met. Global route has no overflow and the channel holds the hold buffers, and 18 of the 20 macro clock pins lead their flops by 42 to 77 ps at SS. Snapshot RAMs 1 and 3 are clocked 30 and 5 ps after their flops at SS, since their gates sit at the top of the macro column, beyond 60 um of any early tree net.
- S3 gained a fix found by the four-state reset check. The responder's two flops have no reset, and in a four-state simulation they stayed unknown after reset, because their next state depended only on their own. They now take the bus state whenever hready is high, which a compliant bus gives whenever the bridge holds no wait state of its own. The bench, including ahb_reset, passes.

Review of the first full pass
-----------------------------

The routed base revision of run r06 was reviewed for closure. Each finding below names the run that shows its state. Run r08 rebuilt the block from the RTL of commit 4d2cbfe through detailed routing, and run r10 ran the ECO stage on it and the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - core_clk arrives over 473 to 625 ps at SS (152 ps of skew), and the worst setup path has its capture clock 71 ps ahead of its launch. 19,048 registers behind 525 clock gates are balanced against the free registers only on average.
     - high
     - Each gate is moved to the centroid of its registers before the tree is built, and cloned (up to four copies) where its registers lie in clusters more than 60 um apart. The tree builder balances levels.
     - r10 on the sign-off's extraction (own clock report): SS insertion 454.8 to 567.3 ps (112.5 ps of skew, r06 151.6), FF 285.1 to 356.9 ps (71.8 ps). The failing setup path of r06 to r10 had its capture clock about 50 ps ahead of its launch, through a context's record gate. From run r12 the ECO stage adds useful skew where that imbalance costs a register-to-register path its slack (flow/eco_skew.tcl: two BUFx2 ahead of the clock pin of a register captured 30 ps or more before its launch, with ample output setup and input hold slack); r12 moved five registers, among them u_cdf/picked_q[10] and picked_q[13]. Partly covered: the tree itself still balances gated and free branches only on average.
   * - C2
     - The worst path gains 60 ps between global route and extraction, so repair at global route works on the wrong figures.
     - high
     - scripts/fit_rc.py fits each layer's resistance and capacitance, each cut's resistance and the clock wire values to r08's own routed wires and their OpenRCX extraction (168,453 signal and 4,405 clock nets), scaling each layer by its routed-to-guide length, and writes flow/rc_fit.tcl. On the 100 worst setup endpoints at SS, global route with the platform's values was 22.9 ps optimistic on average (up to 92.1 ps); with the fitted values it is 0.1 ps on average (from 23.5 ps pessimistic to 26.1 ps optimistic). The worst endpoints stay about 11 ps optimistic, because the estimates give the capture clock about 9 ps it does not have. Hold at FF stays about 6 ps optimistic. The fitted file is not yet read by the stages, so runs r09 and r10 still used the platform's values and rely on the ECO stage's repair on extracted wires.
     - runs/r08_rc_fit.rst (table of the same 100 endpoints before and after); adoption open until the next rebuild from placement
   * - C3
     - Case analysis on scan_en hides its net from repair at global route, so its tree is first buffered by the ECO stage.
     - medium
     - Placement repair already ran with scan_en free. Global route now frees it too for the electrical repair, with 15% slew and capacitance margins.
     - r12: scan_en is repaired at global route and in the ECO stage (20% margin); after the reroute 30 SE pins (snapshot RAM 1's read registers) exceed the slew limit at FF and none at SS or TT (r10: 39 at SS, 89 at FF; r06: 760 at SS). r15: the ECO stage's repair estimates the wires of the buffers it adds; after the reroute 21 SE pins exceed the limit at FF (worst 328.4 ps, the record gate of CDF context 23), none at SS or TT. r16: the cause was in the stage's sessions, which read each extracted file into the slow corner only, so the FF corner timed on estimated wires (net6578 at 18.3 fF of wire against 26.4 fF in the file) and neither the repair nor the timing session saw the tree's FF slew; with the file read into both corners, r16's repair sized the tree on the FF wires and r16's sign-off finds no slew miss at any corner (electrical: 13 of 13 items). Closed in the base revision at r16; the masking revision's reroute leaves 20 SE pins over at FF (run r16m, see its pending row). r17 (the base rebuilt from the grid stage): on its stage 9 wires 53 of the tree's 401 nets had an SE pin over 250 ps and five over 320 ps, and the ECO stage's repair left them as they were, since it rebuilds a net on its own Steiner estimate of the wire; r17's sign-off finds 8 SE pins over at SS, 12 at TT and 17 at FF (worst 348.1 ps). r18 split the 19 slowest nets before the repair, and 39 pins on other nets of the tree went over after its reroute (runs/r18_eco_scan_enable_split.rst). r21: the ECO stage cuts every leaf of more than 40 SE pins into strips on buffers of their own ahead of its whole reroute (flow/se_split.tcl, 441 buffers), and r21's sign-off finds no slew miss at any corner in either mode (worst SE pin 291.4 ps at FF). Closed in the base revision at r21.
   * - C4
     - Slew and capacitance misses on the long CDF nets are left to the ECO stage.
     - medium
     - Repair at global route keeps 15% margins for the extracted wires.
     - r10: no capacitance miss; the remaining slew misses are on the scan enable tree and a few CDF logic inputs, left by the ECO stage's reroute. r15's sign-off: no capacitance miss and no slew miss on a logic net; the slew misses left are the scan enable tree's (C3). Closed for the CDF nets.
   * - C5
     - Leaf buffers drive up to 15 sinks, and 21 register clock pins exceed 60 ps of slew at TT.
     - medium
     - Leaves of at most 10 sinks within 20 um, on BUFx8 or larger.
     - r12's sign-off finds 11 of 26,966 register clock pins over 60 ps at TT, worst 68.6 ps (r06: 21, worst 75.1 ps). From r15 the ECO stage splits every leaf with a register clock pin over 58 ps at SS on the extracted wires, with a clone of its driver at the centroid of its farther half (flow/eco_leaves.tcl: 9 leaves, 68 pins): r15's sign-off finds no register clock pin over 60 ps at TT. r16's reroute left 4 of 26,966 pins over at TT, worst 61.0 ps at u_cdf/u_snap1/rdata[145] (r15's worst pin, then 56.0 ps): the split works on the wires before the reroute, and nothing after the route looks at the register clock pins. Open in the base revision (pending row); the masking revision r16m passes. The tree stage itself still builds leaves of up to 19 sinks. r17: the ECO stage splits leaves from 55 ps at SS and, after the route, takes the leaf buffer of any register clock pin still over 58 ps at SS to SLVT (one leaf in r17); r17's sign-off finds no register clock pin over 60 ps at TT, worst 51.8 ps at g_lane[5].u_lane/look_new_carry[16] (r16: 4 pins over, worst 61.0 ps). Closed in the base revision (r17); the masking revision r16m passed on r16's tree.
   * - C6
     - Snapshot RAMs 1 and 3 are clocked 30 and 5 ps after their flops at SS (R12).
     - medium
     - A macro clock tap may take a tree net up to 150 um away where none nearer is early enough, on a BUFx8.
     - r10 on the sign-off's extraction: every macro clock pin leads its flops, snapshot RAMs 1 and 3 by 93.3 and 55.9 ps at SS (own clock report passes). Closed.
   * - C7
     - Static IR drop of 4.20% (VDD) and 5.62% (VSS) at the bank row against 2%. The M8/M9 straps fill about 30% of those layers, and VSS has 16 pads on the L against VDD's 27.
     - high
     - M8 and M9 straps at the layers' maximum width (2.0 um) and a 6.0 um pair pitch, 67% of each layer. The pad lattices are registered on the L so that each rail has 24 pads, at the same 50 um pitch and 16 um size. The bank row stays in place until the sign-off's drop on this grid is known. From r17 the M5 straps of the macro grid over each SRAM run at 1.35 um, twice the density, so each M4 bar has twice the V4 cuts.
     - r12's sign-off: VDD 2.12% (14.8 mV) at bank 7 beside the inner corner of the L, VSS 1.93% (13.5 mV), against r06's 4.20% and 5.62%; r13, r15 and r16 give the same. The sign-off's voltage files of r15 and r16 (scripts/ir_macros.py) put each bank's node 5.8 to 7.6 mV on VDD above the worst cell within 8 um of it, which drops 6.7 to 8.0 mV: most of the drop at the banks lies in the macro grid between the mesh and the bank (the SRAM's 0.096 um M4 bars, reached by M5 straps at a 2.7 um pitch), not in the M8/M9 mesh. Open, 0.12 points over on VDD; a denser macro grid over the banks, or the bank row spread along its edge, is the remaining remedy, each a rebuild from the grid stage. A trial on r16's routed layout with the denser macro grid put in its place gave VDD 1.85% and VSS 1.58% in the same analysis (runs/r17_macro_grid.rst). r17's sign-off: VDD 1.85% (12.9 mV) at bank 7, VSS 1.58% (11.1 mV); bank 7's node now drops 5.2 mV more than the worst cell within 8 um of it (7.6 mV in r16). Closed in the base revision (r17); the masking revision's layout r16m keeps r16's macro grid until it is rebuilt on r17.
   * - C8
     - The rtl check pairs the wrong bits of unpacked register arrays, so 4,199 registers and 256 macro inputs are reported as differing.
     - medium
     - First attempt: synthesis splits nets and names each flip-flop after its bit before dfflibmap. The check on the synthesised netlist of commit 4d2cbfe still reported 4,152 registers and 256 macro inputs, because Yosys infers memories from the unpacked arrays and widens them (c_add's two words become one of 12 bits) before any naming step. Second attempt: slang's --no-implicit-memories. The macro inputs pass, but 13,158 registers differ, because the netlist numbers each array's bits flat while the check reads the arrays as words. Third attempt, in a trial synthesis: memories are collected and mapped word by word at canonicalisation (proc, memory_collect, memory_map), and every flip-flop is kept (setattr keep on the flip-flop cells), so that Yosys neither widens the arrays nor merges equal registers across units. The macro inputs pass and 176 registers remain unmatched (u_cdf's picked_q, present_q and pick_ctx_q, u_regs' reg_rdata, sticky and symbols), because synthesis still removes the constant bits of multi-bit registers and rebuilds the rest under new names. The trial netlist has 151,395 cells against 154,182. None of the three is adopted in the routed revision, whose sign-off run r09 reported 4,135 registers and 256 macro inputs.
     - open after three attempts; best figure 176 registers on the third attempt's synthesised netlist
   * - C9
     - The ECO stage stopped with DRT-1231 on an untouched flop's SE pin next to a new cell, and used 31.6 GB.
     - high
     - The stage now destroys every signal and clock wire after its repair, routes the block globally again with the global route stage's settings, and routes it all in detail. It counts the nets with two or more pins and no wire and fails on any. It is a make stage between detailed routing and the final views in three sessions (repair and global route, 11_eco_groute.odb; detailed route, 11_eco_route.odb; timing and Vt swaps on the extracted wires, which need no new wire, 11_eco.odb), and the detailed route runs alone on 14 threads.
     - r08: pin access passed with the neighbours' nets rerouted, but the router took every guide again over the kept wires and diverged. r09: whole reroute from the kept guides, no marker, but the incremental global route added no guide and 456 new nets stayed unrouted (sign-off parasitics and lvs). r10: whole global and detailed reroute, no marker, no unrouted net, 4,136 s, 34 GB peak; its own misses are in the pending list. r11: the detailed route in a session of its own (flow/eco_route.tcl), 30% and 15 ps margins: 9,777 hold buffers and setup -43.3 ps. r12: 20% and 8 ps margins with useful skew, setup +13.7 ps at SS in the stage's own timing, hold -5.3 ps at FF. From r10 on, the layouts had V1 under V2 on M2 pads alone (DRC rule V1.M2.EN.2) and M2 wire ends missing from the GDS, because the stage wrote its database after its extraction, which rewrites every wire and drops the router's patches. r13 writes the routed database before the extraction and runs timing and Vt swaps in a session of their own from the SPEF file (flow/eco_timing.tcl), which fails on a database without patches: the sign-off's drc and lvs pass on r13 (runs/r13_eco_patches_kept.rst). r15 adds a hold margin of 14 ps at FF on the scan and input port endpoints (flow/eco_hold.tcl, 3,701 BUFx2) and, after the route, SLVT leaf buffers for the endpoints still failing (three): its sign-off meets setup and hold at every corner in both modes (runs/r15_eco_leaves_hold_margin.rst). r17 and r18: the whole reroute took 11.7 ps of FF hold in r17 (5.9 to -5.8 ps, 8 ps of margin) and 20.3 ps in r18 (11.4 to -8.9 ps, 12 ps of margin), and r17's sign-off finds -3.1 ps at FF on 29 endpoints (r16: +0.7 ps). The margin before the whole reroute does not bound hold after it; keeping the untouched nets' wires, or a hold fix after the route that needs no new wire, is the remedy left (pending row).
   * - C10
     - coverage.dat with this machine's paths was committed at the repository root.
     - low
     - Removed and ignored. The coverage check writes it under build/.
     - commit 4d2cbfe

Weaknesses found in the closure runs
------------------------------------

W1 to W3 were found after run r17 by trial timing sessions on its final database with the sign-off's SS and FF
parasitics, and by its sign-off; W4 by the clock report on r20; W5 and W6 by probes of r20m's and r21m's databases
(runs/r21m_masking_se_split.rst); W7 by r23m's stage and sign-off, and probes of r21's and r23m's databases (its fix by run r24m, runs/r24m_masking_slew_fix.rst); W8 by reading the masking stage against the requirements after r24m, and by runs r25m to r28m (runs/r25m_masking_clock_kept.rst to runs/r28m_masking_cell_clear.rst); W9 by the sign-off run on r25, stopped before its end (runs/r25_base_clean_rebuild.rst); W10 by timing r29's worst hold endpoint in the ECO stage's session against the sign-off's path (runs/r30_make_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Weakness
     - Severity
     - Fix
     - Covered by
   * - W1
     - The ECO stage's Vt swaps looked each cell of a failing path up by the timer's name, which the database keeps escaped for an instance under an array, so the setup and hold swaps reached only cells at the top level (r17: 3 cells to LVT for hold, with 185 endpoints under the 4 ps margin).
     - medium
     - Each cell is taken from its pin in the timing graph (flow/eco_vt.tcl, commit fdace02).
     - r19: 68 cells to LVT for hold, FF hold -2.2 ps on 21 endpoints at sign-off (r17: -3.1 ps on 29); r17m: 4 cells to SLVT for setup, 6 to LVT for hold. Hold is still open (signoff/pending).
   * - W2
     - r17's rebuilt tree put 15 port registers up to 67.6 ps after the mean core_clk arrival at SS, against 62.5 ps, behind five LVT leaf buffers of one branch.
     - medium
     - After the route, the leaf buffer of each register more than 55 ps after the mean at SS goes to SLVT where no worst slack falls under its margin (flow/eco_vt.tcl, base only, commit fdace02).
     - r19's sign-off: 59.1 ps at SS, no port register over (14 leaf buffers to SLVT). The masking revision keeps the base's tree frozen: r17's in r17m (68.2 ps), r20's in r20m, whose sign-off meets the limit (56.7 ps at SS).
   * - W3
     - Hold endpoints at FF after the ECO stage's whole reroute are left where a flop feeds a flop with no cell between, or through LVT cells only (the neighbour scan's list copies, lane 5's cost paths), which the swaps from SLVT to LVT cannot slow further. A trial with RVT cells, which the flow did not load, took 177 cells and left one such endpoint at -2.2 ps.
     - medium
     - The hold swaps go on from LVT to RVT, and a path with no cell left to slow has its launch flop taken one threshold slower, each swap kept only where setup keeps its margin and neither the FF hold TNS nor the slew violations grow (flow/eco_vt.tcl and flow/rvt.tcl, commits c991c2f and 7a20b65).
     - r20's sign-off: hold met at every corner in both modes, +4.0 ps at FF (312 cells and 27 launch flops to RVT; r19: -2.2 ps on 21 endpoints). The masking revision takes the same swaps in its own timing session: r20m's sign-off meets hold at every corner, +0.9 ps at FF (11 cells and 7 launch flops to RVT; r17m: -2.1 ps on 4 endpoints).
   * - W4
     - A session that read the RVT Liberty after a database already holding RVT cells left those instances tied to no Liberty cell: the clock report on r20 counted 26,849 registers where there are 26,876 (its 27 RVT flops missing), and the masking stage's first repair on r20 timed the RVT cells as unknown.
     - medium
     - The RVT Liberty is read before any database (flow/rvt.tcl, commit 7a20b65); the first masking stage on r20 was discarded and run again.
     - The clock report on r20 again with the fix: 26,876 registers. The base's timing session with the fix gives r20's database exactly.
   * - W5
     - A stage that routes the whole block again moves each scan enable leaf's worst SE slew by 36 ps (one standard deviation, up to 148 ps): between r20's route and r20m's reroute the pins over the limit at FF went from 17 to 122, on leaves of 50 to 90 SE pins on one BUFx24, and the global route read the worst of them up to 40% low.
     - medium
     - Ahead of the masking stage's whole reroute, every leaf of more than 40 SE pins is cut into strips along the longer side of its pins' box, each on a buffer of the driver's master fed from the driver's input (flow/se_split.tcl, commit 4ccff93; 441 buffers).
     - r22m's sign-off: no slew or capacitance miss at any corner in either mode (worst 273.8 ps at FF; r20m: 122 SE pins over at FF). The base's ECO stage takes the same split from r21 (commit 76fc3f1), whose sign-off finds no slew miss at any corner (r20: 17 SE pins over at FF).
   * - W6
     - The masking stage's repair times the patch's nets on placement estimates, which the route outgrows: in r21m the input path from sym_data[12] through the patched CDF cone lost 20.6 ps from its figure on the guides and missed setup by 16.1 ps at SS (r20m: +7.4 ps).
     - medium
     - After the whole reroute's global route, setup is repaired once more on the guides' parasitics with 30 ps of margin, then legalised with the other cells locked and routed incrementally (flow/mask.tcl, commit 566380d).
     - r22m's sign-off: setup met at every corner in both modes, +13.5 ps at SS; 10 existing instances moved in all (limit 300). The base's ECO stage takes the same repair from r21: one cell resized, setup +6.4 ps at SS at its sign-off.
   * - W7
     - The masking revision's whole reroute also moves the slew of logic nets outside the patch: on r21, net u_nbr_scan/_11590_ (an SLVT BUFx2 to 10 loads) went from 228.0 ps at its far pins on the base's route to 324.9 ps at SS (r23m), while its guides read 252 ps, and the timing session cannot speed an SLVT driver.
     - medium
     - The clearing stage after the revision's route (flow/mask_clear.tcl, commit 4bf12ca) reads the route's extracted wires and resizes the driver of each net with a pin over 95% of the slew limit, or over the capacitance limit, to the smallest stronger cell of its function and flavour that brings the net within 85% of the limit on the same wire (flow/slew_resize.tcl), places it clear of the kept clock shapes as it places the moved cells, and routes every signal net again; it runs once more after the timing session and routes again only if a pin is over a limit. The base's ECO stage has the same guard after its route (flow/eco_fix.tcl). From commit 2e18314 to 0c9cfff the resize was a stage of its own followed by a whole route (r24m), and from then to 4bf12ca it was outside the build, which left r29m 5 pins over the limit at SS (341.6 ps). A route of only the resized cell's nets was tried on r23m's database (commit 3e5a512) and failed: DRT-1231 on untouched pins, then 494 markers against the kept wires after 64 iterations.
     - r24m's sign-off: no slew or capacitance miss (worst 301.7 ps at SS; r23m: 324.9 ps). r30m: the clearing stage took u_nbr_scan/_27394_ from BUFx2 to BUFx6f (0.838 of the limit on the route's wire) and one inverter from x1 to x2; r30m's whole sign-off (runs/r30_make_signoff.rst): no slew or capacitance pin over the limit at any corner in either mode, worst 288.7 ps at SS and 296.1 ps at FF (r29m: 341.6 ps at SS).
   * - W8
     - The masking stage and its post-route fix took the wire of every net but the supplies, so the masking revision r24m has the base's clock cells and places but none of its clock wires, against the requirement that the clock tree stay frozen after netlist freeze; the sign-off's frozen check compares cells, places and sinks and passed. Found by reading the stage against the requirements, after r24m.
     - high
     - The stage keeps the wire of every core_clk and hclk net except the leaves that gain a new flop (flow/clock_wires.tcl, flow/mask.tcl), and takes the kept wires off their nets for the global route so that it counts their demand. The base's wires are extracted for the stage's repair in a session of their own (flow/mask_spef.tcl, commit e82b44a): extracted in the stage itself they became ordered trees, which the router's reader put partly on wrong layers (DRT-0206 in r25m). The detailed router gets the kept clock nets as special nets with their wires' shapes, which it keeps clear of, and the wires are put back unchanged after it (flow/clock_special.tcl, commit dbc1f51); as FIXED copies (r26m) they were kept but not kept clear of, and the router laid two signal wires over them with no marker. A scripted clearing stage after the route (flow/mask_clear.tcl, commits fb8a97f and 0c9cfff) moves the new cell under each marker that the router leaves between a kept clock wire and a signal net, and every cell off the kept clock nets whose own pin or obstruction comes within spacing of a kept clock shape, which the router does not report; it routes their nets again and fails on any marker or such cell left. ``make eco-check`` compares every clock net's wire with the base's.
     - ``make eco-check`` fails on a whole reroute (r25's stage 9 against its ECO stage's output: 4,194 of 4,412 clock nets changed) and on one clock net rerouted (``make eco-check-test``). r25m: the detailed route stopped on DRT-0206. r26m: lvs fails on two signal wires over kept clock wires. r27m: the router left one marker, which the clearing stage cleared by moving a hold buffer; lvs fails on one short, a new flop's SE pin on a kept M2 segment (runs/r27m_masking_special_clock.rst). r28m: the clearing stage moves that flop too, 4,422 of r25's 4,427 clock nets keep their wire and 5 leaves are routed again for new flops; its sign-off passes drc, lvs and routing and ends SIGNOFF OPEN, with rtl alone open (runs/r28m_masking_cell_clear.rst).
   * - W9
     - The base as the committed flow rebuilds it (r25) misses hold at FF by 0.3 ps on one endpoint (g_lane[5].u_lane/look_comp_sum[0][8], from costs[8] of context 13), in both modes, in a sign-off run that was stopped for memory before its last checks; the stage's own extraction read +2.2 ps. r21, the base with a whole sign-off, met hold (+1.2 ps at FF).
     - medium
     - Closed by W10's mend. The 2.5 to 2.8 ps by which the ECO stage's hold at FF stood above the sign-off's came from the RVT XOR2, XNOR2 and HAxp5 cells that the hold swaps had chosen, which the stage's two-corner session timed on the wrong fast arcs (W10): r25's missing endpoint and r29's worst (both g_lane[5].u_lane/look_comp_sum[0][8]) run through one such cell. With those cells left out of the swaps, the stage times every cell as the sign-off does, so the 4 ps that the swaps aim for is 4 ps at sign-off, whichever route the flow builds; where the swaps stop short of it, the stage's figure is the sign-off's.
     - r25's sign-off run, slack check (runs/r25_base_clean_rebuild.rst); r29's ``--only timing`` (hold +1.2 ps at FF against the stage's +4.0 ps); r30's timing session on r29's route: +4.0 ps at FF, +4.00 ps in a session with the FF corner alone (runs/r30_make_signoff.rst); r30's whole sign-off: hold met at every corner in both modes, +4.0 ps at FF, the stage's figure.
   * - W10
     - The post-route timing session of both revisions timed RVT XOR2, XNOR2 and HAxp5 cells on the wrong fast-corner arcs. The kit's SIMPLE RVT FF Liberty is a later release than its SS file and adds a non-unate arc with no condition to these 7 cells; with both corners in one session, OpenSTA pairs each fast arc with the slow cell's arc in its place (STA-1111, 28 arcs), so such a cell read up to 7 ps slow at FF (r29: XNOR2x1 _0814_ of lane 5's comparison tree, 16.7 ps against 9.6 ps at sign-off). Found by timing the sign-off's worst hold endpoint of r29 in the stage's session and comparing it cell by cell with the sign-off's path.
     - high
     - The hold swaps take none of these cells to RVT, and the timing session fails on a database that holds one (flow/rvt.tcl, flow/eco_vt.tcl, commit 4bf12ca). The sign-off's own sessions, one corner each, are not affected. The views are written one corner a session (flow/views_model.tcl) and are not affected either.
     - r30: the stage's worst FF hold +4.0 ps, a session with the FF corner alone +4.00 ps; r30's whole sign-off +4.0 ps at FF in both modes; r30m's stage +4.0 ps and its sign-off +4.0 ps at FF.
