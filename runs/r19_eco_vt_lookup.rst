r19: the base's ECO stage again on r17's database, with the Vt swaps' cell lookup fixed and late register leaves in SLVT
=======================================================================================================================

Run r19 ran the base revision's ECO stage again on r17's stage 9 database with the flow of commit fdace02 (RTL of
commit 4d2cbfe): the same repair, global route and detailed route as r17, and the timing session with two changes
to flow/eco_vt.tcl. ``make final`` reran the stages from 11_eco_groute; then the whole sign-off run (``make
signoff-base``: ``signoff run signoff/mvr.toml -j 8 --record`` with the own checks beside it, then the clock report on
its parasitics) and the views.

Why
---

- Hold and setup swaps. A trial timing session on r17's final database with the sign-off's SS and FF parasitics
  found that flow/eco_vt.tcl looked each cell of a failing path up by the timer's name of its pin. The database
  keeps the escaped name of an instance under an array (g_lane\[5\].u_lane/_09760_), so the lookup failed for every
  such cell and the setup and hold swaps reached only cells at the top level: in r17 the hold swaps found 3 cells on
  185 endpoints under their 4 ps margin. With each cell taken from its pin instead, the same trial's hold swaps
  (SLVT to LVT, kept where the worst setup slack at each corner stayed at or above 10 ps) moved 47 cells and took the
  FF hold from -3.1 ps on 30 endpoints to -2.2 ps on 17. A further step to RVT, which the flow does not load, took
  177 cells and left one endpoint at -2.2 ps: u_nbr_scan/g_fill_list[2].g_entry[4].vector_q[4] to
  g_read_list[2].mv_n[1][4], a flop feeding a flop with no cell between, whose capture leaf is SLVT already.
- Port register skew. r17's 15 port registers over the limit sit behind five LVT leaf buffers under one branch
  (clkbuf_6_28_0 of the register tree). In the same trial each of those leaves in SLVT brought its registers about
  9 ps earlier at SS (571.7 to 562.6 ps against a mean of 504.1 ps) with no worst slack changed.

What changed
------------

- flow/eco_vt.tcl: each cell of a failing path is taken from its pin in the timing graph (``vt_pin_inst``), for the
  setup swaps to SLVT, the hold swaps back to LVT and the check that takes back a setup swap that breaks hold.
- flow/eco_vt.tcl, base revision only: the leaf buffer of each register whose core_clk arrival at SS is more than
  55 ps after the mean goes to SLVT, kept only if that register's edge gets earlier and no worst slack of setup or
  hold at either corner falls under its margin (a 7.5 ps margin under the sign-off's 62.5 ps).

The stages
----------

The ECO stage's repair, global route and detailed route repeat r17's exactly (the same inputs at the same thread
counts): the same 3,985 cells changed, 0 router markers and the same timing after the route. Only the timing
session differs::

   11_eco_groute 780.62 s, 11_eco_route 2428.85 s, 11_eco 315.28 s (r17: 723, 2258 and 246 s)
   eco: after, timing eco_11_eco: SS setup 4.7 ps (TNS 0.0), hold 14.0 ps (TNS 0.0); FF setup 185.9 ps (TNS 0.0), hold -5.8 ps (TNS -100.3)
   eco_vt: round 1, 2 endpoints under 10.0 ps, 6 cells to SLVT
   eco_vt: hold round 1, 185 endpoints under 4.0 ps, 68 cells to LVT
   eco_vt: hold round 2, 175 endpoints under 4.0 ps, 0 cells to LVT
   eco_vt: 68 cells to LVT for hold, 1 left in SLVT for setup
   eco_vt: 5 of 12 clock leaf buffers to SLVT
   eco_vt: 13 of 13 slew drivers to SLVT, 17 pins over 320.0 ps left
   eco_vt: 1 register clock pins over 58.0 ps at SS, 1 of 1 leaf buffers to SLVT, 0 pins over left
   eco_vt: leaf clkbuf_leaf_472_core_clk_centroid6727_regs of u_cdf/g_context[16].u_context/upward[1]$_DFF_P_/CLK to SLVT: 571.5 to 562.4 ps at SS
   eco_vt: 53 register clock pins more than 55.0 ps after the mean at SS, 14 of 15 leaf buffers to SLVT, 24 left (mean 504.0 ps)
   eco_vt: 6 cells swapped to SLVT, 0 taken back for hold, SLVT 17.8% of 177462 cells
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 11.3 ps (TNS 0.0), hold 14.0 ps (TNS 0.0); FF setup 187.1 ps (TNS 0.0), hold -2.2 ps (TNS -19.3)

The stage's own FF hold after the swaps is -2.2 ps (TNS -19.3 ps) against r17's -3.1 ps (TNS -39.5 ps).

Own checks, clock report and views
----------------------------------

::

   check_floorplan: pass utilization: 56.50% (cells 25940.2, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.8% of 177462 cells (LVT 145918, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v (3,369 flops each, 256 bits compared, 0 mismatches, 0 X)
   clock_report: SS core_clk at 26876 registers, insertion 439.3 to 576.1 ps (mean 504.0), skew 136.8 ps
   clock_report: FF core_clk at 26876 registers, insertion 272.9 to 361.9 ps (mean 313.3), skew 89.0 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb
   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

Sign-off
--------

``make signoff-base`` took 99 minutes: the whole run at ``-j 8`` with the own checks beside it, and the clock report
after it; for its first 16 minutes a CI run of ``.ci/run`` on a clean clone ran beside it::

   SIGNOFF FAIL mvr (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       16 of 17 items passed
           port_skew/func/SS/core_clk: 0.059102 ns (at most 0.0625), u_cdf/g_context[8].u_context.upward$_DFF_P_/CLK at 0.5631, mean 0.504; 0 of 1867 port registers over
           slew/func/TT: 51.777 ps (at most 60); 0 of 26966 pins over
           fail pending/port_skew/*: nothing fails under the pending row mvr:clocks:port_skew/*: remove the row
   OPEN  slack        34 of 36 items passed
           setup/func/SS: 0.007094 ns; hold/func/SS: 0.013991 ns; hold/func/TT: 0.004841 ns
           fail hold/func/FF: -0.002173 ns (at least 0), u_nbr_scan/g_fill_list[2].g_entry[4].vector_q[4]$_DFF_P_/QN to u_nbr_scan/g_read_list[2].mv_n[1][4]$_DFF_P_/D; 21 of 55999 endpoints miss, by 0.01933 ns in all
           fail hold/shift/FF: the same
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS, TT, FF: 8, 12 and 17 pins over, worst u_cdf/g_context[60].u_context.record[20]$_SDFF_PP1_/SE 0.3481 ns at FF (at most 0.32)
           (the same in shift mode; capacitance passes at every corner)
   OPEN  rtl          4 of 6 items passed (4,172 of 26,475 registers and 256 macro inputs)
   PASS  drc, lvs, routing, ir (VDD 1.849%, VSS 1.5837%), power (108.6 mW), parasitics, corners, placement, macros, grid, equiv, gatesim, goals and the rest

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r17
     - r19
   * - setup at SS (ps)
     - +7.1
     - +7.1
   * - hold at FF (ps)
     - -3.1 on 29 endpoints, TNS -39.5
     - -2.2 on 21 endpoints, TNS -19.3
   * - pins over the slew limit at FF
     - 17 SE pins, worst 348.1 ps
     - 17 SE pins, worst 348.1 ps
   * - core_clk port register skew at SS (ps)
     - 67.6 (limit 62.5), 15 of 1,867 over
     - 59.1, none over
   * - register clock slew at TT, worst (ps)
     - 51.8
     - 51.8
   * - static drop, VDD / VSS
     - 1.85% / 1.58%
     - 1.85% / 1.58%
   * - power at TT on the workload (mW)
     - 108.55
     - 108.57

What it decided
---------------

- Port register skew is closed in the base: the row is removed from the pending list, so clocks fails in this run
  only on that stale row. The register clock arrival section moved 14 leaf buffers to SLVT.
- Hold at FF is better but not met: 21 endpoints, worst -2.2 ps, on a flop feeding a flop with no cell between, whose
  capture leaf is SLVT already. Of the five worst in the run's report, two more are flop-to-flop copies of the
  neighbour scan through one LVT hold buffer, one a lane 5 register feeding another through one LVT hold buffer and
  one lane 5's cost path with every cell in LVT: the swaps from SLVT to LVT have nothing left to slow on them. The
  pending row lists the remedies left.
- Slew is unchanged, as the route is r17's.
- The masking revision r17m was built on r17's database, before this run; the base's ECO timing session now differs
  from the one r17m's frozen tree came from (14 leaf buffers and 68 data cells in another Vt), so the revision must be
  built again on r19's database to take the closed port register skew.

.. image:: img/r19_final_clock.png
   :width: 600

.. image:: img/r19_final_layout.png
   :width: 600

The static drop gives r17's figures (the same grid and placement); its map is runs/img/r17_ir_vdd.png.
