r27m: the masking revision routed among the kept clock wires as special nets, with a clearing stage
=================================================================================================

Run r27m is the masking revision on run r25's database (runs/r25_base_clean_rebuild.rst), RTL of commit 4d2cbfe
with eco/rtl.patch, flow of commit 4dcae26 (check_eco.tcl of commit 328121c). Like r26m it keeps the wire of every
core_clk and hclk net of the base except the five leaves that gain one of the eight new flops. The patched
synthesis, the netlist patch and the base's extraction were r26m's (their inputs had not changed); the chain from
the masking stage to the final views ran through make::

   make -o build/flow/11_eco.odb -o build/eco/flow/patch.tcl -o build/eco/flow/eco/start.spef mask-final

in two parts: the first ran the masking stage and the detailed route at commit dbc1f51 and was stopped in its
timing stage, once the route had left a marker (below); the second ran the new clearing stage and everything after
it at commit 4dcae26 (one start before it, at fb8a97f, stopped at once on the clearing stage's own error, below).

Why
---

In r26m the kept clock wires went to the detailed router as wires of type FIXED. The router did not rip them up,
but it laid two signal wires over kept M2 segments and reported no marker, and the sign-off's lvs found the two
shorts (runs/r26m_masking_clock_kept.rst). A probe that routed those signal nets again did the same. The router
keeps clear of the shapes of special nets (the supply rails and grid); the FIXED type only keeps a net's own wire
from being ripped up (OpenROAD's drt reader marks such a net fixed and reads its wire as any other).

What changed
------------

- flow/clock_special.tcl (commit dbc1f51): for the detailed route each kept clock net becomes a special net. Its
  wire is taken off the net and kept aside, and the net gets special wires with the same shapes: each segment's
  rectangle with its end extensions and each via at its origin (from OpenDB's path iterator) and each of the
  router's patch rectangles (from the RECT entries of the encoded stream and the point before each). The router
  reads a special rectangle as a segment whose width is an even side of it; one with both sides odd is given as
  two overlapping rectangles one unit narrower. After the route the special wires are destroyed, the net is made
  a signal net again and the kept wire is put back; the stage fails if the router gave the net a wire of its own.
  The FIXED copies are gone.
- flow/mask_clear.tcl (commits fb8a97f and 4dcae26), a scripted ECO between the detailed route and the timing
  stage: it reads the router's last marker report; every marker must be between a kept clock net and a signal
  net, or the stage fails. For each, the signal net's cells under the marker that are on no clock net move to the
  nearest free site, in their row or a row within 10 um, whose box no kept clock shape on M1 or M2 (or via between
  them) touches; their nets lose their wires, get guides from an incremental global route, and the block is routed
  in detail again with the kept clock nets as special nets. The stage fails on any marker or unrouted net left.
  With no marker it copies its input database and SPEF file. flow/eco_timing.tcl reads the SPEF file that
  ECO_SPEF names.
- scripts/check_eco.tcl (commit 328121c) compares every clock net of the base with the revision's; only a leaf
  whose wire differs may claim its new flops. In r26m three leaves whose registers were only renamed were
  excepted unread.

Before the route, a scratch session outside the repository gave r26m's routed database's 4,427 clock wires to the
special-net conversion: 236,082 special shapes in 6 s; the router's checker (drt::check_drc) on a box around
r26m's short at (79.24, 63.77) um found the same M2 short between net6447 and clknet_leaf_565 with the clock net
special as with it plain, so the router reads the special shapes and reports a signal wire over them; after the
wires were put back, every one of the 4,427 encoded streams was equal to the one before, entry for entry.

The masking stage
-----------------

1,207 s (14 threads), with r26m's figures: its inputs, apart from flow/clock_wires.tcl, from which the FIXED copy
procedures left, were r26m's::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 4422 clock nets keep the base's wires, 32515 cells on them locked, 5 leaves routed again
   mask: 650 cells changed, 2769 nets changed
   mask: timing mask_guides: SS setup 30.9 ps (TNS 0.0), hold 23.1 ps (TNS 0.0); FF setup 212.3 ps (TNS 0.0), hold -3.6 ps (TNS -6.2)
   mask: 173919 nets unrouted and routed again globally; 4422 clock nets keep their wires and have no guide

Global route: no overflow, 33.04% of the resources used (M2 48.85%, M3 52.27%, M4 34.48%).

Detailed route
--------------

4,087 s in all, 3,742 s of it in the detailed router (14 threads, 32.2 GB peak), 64 iterations::

   mask: 4422 kept clock wires given to the router as special nets (235738 shapes)
   mask: routed in detail in 3742 s
   mask: 4422 kept clock wires put back
   mask: 0 nets with two or more pins have no wires
   mask 11_eco: 1 router markers left

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Route
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
     - 8 to the last
   * - r27m (kept clock wires as special nets)
     - 60,336
     - 12,435
     - 9,893
     - 462
     - 35
     - 7
     - 3
     - 1 (5 after iteration 41), to iteration 63
   * - r26m (kept clock wires as FIXED copies)
     - 71,289
     - 8,074
     - 4,776
     - 321
     - 25
     - 9
     - 9
     - 9, then 1; 0 at iteration 17
   * - r25's ECO route (every net routed)
     - 61,839
     - 11,048
     - 7,922
     - 322
     - 26
     - 1
     - 1
     - 0 at iteration 7

The marker left::

   violation type: Short  srcs: net:clknet_leaf_6_u_cdf\/u_snap3\/capture_clk net:u_cdf/u_snap3/net18467
       bbox = (244.2910, 15.3360) - (244.3550, 15.3540) on Layer M2

It is r26m's second short, at the place where r26m's router first reported it (iteration 7) before it lost the
clock segment there. net18467 is the output of hold buffer u_cdf/u_snap3/hold18476 (BUFx2, added by the masking
stage's repair), placed at (244.188, 15.120) um under the leaf capture_clk, which crosses the cell on M2 at
y = 15.165 and 15.345 um and comes down on M3 at x = 244.305 um beside it. r26m's other short (net6447, the scan
enable of the new flop u_regs/ref_mask[3]) and its M4 corner spacing did not come back: the router routed among the
special shapes and reported nothing there.

The first make ran its timing stage on this route before it was stopped; that stage's output was removed.

Clearing stage
--------------

Its first start (commit fb8a97f) stopped at once on its own error::

   Error: mask_clear.tcl, 134 mask_clear: marker Short at 244.2910 15.3360 244.3550 15.3540 on M2 is not between a kept clock net and a signal net (net:clknet_leaf_6_u_cdf\/u_snap3\/capture_clk net:u_cdf/u_snap3/net18467)

The marker's sources were read as a Tcl list, which took the backslashes out of the escaped clock net name, so
the name was not found among the kept clock nets. They are now split on white space (commit 4dcae26). The stage
thereby failed once on a marker that it could not name as a kept clock wire against a signal net, as it must.
The second start, 1,111 s (14 threads), 918 s of it in the detailed router::

   mask: 1 router markers in build/eco/flow/reports/11_eco_drc.rpt
   mask: marker Short on M2 at 244.2910 15.3360 244.3550 15.3540 um between clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and u_cdf/u_snap3/net18467: moving u_cdf/u_snap3/hold18476
   mask: u_cdf/u_snap3/hold18476 moved from 244188 15120 to 244188 15660 R0 (clear of clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and every kept clock shape on M1 and M2)
   mask: 2 nets of the moved cells unrouted and routed again globally: u_cdf/u_snap3/_254_ u_cdf/u_snap3/net18467
   mask: stored pin access cleared on 185079 instances
   mask: 4422 kept clock wires given to the router as special nets (235738 shapes)
   mask: routed in detail in 918 s
   mask: 4422 kept clock wires put back
   mask 11_eco_clear: 1 cells moved, 0 router markers left, 0 nets with two or more pins have no wires

The router ended its first iteration with no violation.

Timing session and final database
---------------------------------

The timing session (flow/eco_timing.tcl, 358 s, 8 threads) on the clearing stage's extraction::

   mask: 308620 router patches in the routed wires
   mask: after, timing mask_11_eco: SS setup 10.1 ps (TNS 0.0), hold 18.7 ps (TNS 0.0); FF setup 190.7 ps (TNS 0.0), hold 2.8 ps (TNS 0.0)
   eco_vt: 0 cells to LVT and 1 to RVT for hold, 0 launch flops one threshold slower; 0 swaps taken back for setup, 0 for hold or slew
   eco_vt: u_cdf/u_snap3/_481_ drives u_cdf/_49410_/A, to SLVT: 320.6 to 281.2 ps
   eco_vt: 0 cells swapped to SLVT, 0 taken back for hold, SLVT 17.7% of 178352 cells
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 10.1 ps (TNS 0.0), hold 18.7 ps (TNS 0.0); FF setup 190.7 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)

The final database (32 s), GDS and layout pictures followed.

.. image:: img/r27m_final_layout.png
   :alt: routed layout of the masking revision, run r27m

Own checks
----------

Run by hand beside the sign-off, with -o options, for the reason given in r26m's record (make passes no -o to the
second make of ``make signoff-eco``, and flow/eco_route.tcl and flow/eco_timing.tcl changed after run r25, so that
make would route the base's ECO stage again)::

   make -o build/flow/11_eco.odb -o build/eco/flow/final/mvr.odb eco-check
   make -o build/eco/flow/final/mvr.odb -o build/eco/flow/final/mvr.gds -o build/eco/flow/reports/10_final_layout.png mask-check-final
   tclsh scripts/reset_check.tcl build/eco/flow/final/mvr.v build/reset_check/mask
   NETLIST=build/eco/flow/final/mvr.v SCAN_SHIFT_DIR=build/flow/scan_shift_mask openroad -no_init -exit -threads 1 scripts/scan_shift.tcl
   make -o build/flow/11_eco.odb eco-check-clock-test

::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 6 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_49637_; u_cdf/_49660_
   check_eco: added 591 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass clock_wires: 4427 clock nets in the base, 4422 with the same wire, 5 leaves routed again for new flops, 0 changed
   check_eco: pass
   check_floorplan: pass utilization: 56.90% (cells 26180.6, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass pins: 0 misplaced
   check_floorplan: pass layers: signals to M7, M8/M9 mesh on both supplies: 1, signal nets on M8/M9: 0
   check_floorplan: pass vt: SLVT 17.7% of 178352 cells (LVT 146528, RVT 286), limit 28%
   check_floorplan: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370, 0 scan flops off the chains
   check_floorplan: all checks pass on build/eco/flow/final/mvr.odb
   reset_check: pass

With every clock net compared, the three leaves whose registers were only renamed (clknet_leaf_497, _245 and _29
of core_clk_centroid6727_regs) now count among the 4,422 with the base's wire. The check still fails on a copy of
r25's post-route database with one clock net routed again::

   check_eco: FAIL clock_wires: 4427 clock nets in the base, 4426 with the same wire, 0 leaves routed again for new flops, 1 changed: clknet_0_core_clk_centroid6727 changed (94 shapes in the base, 4 now)

The scan shift simulation (scripts/scan_shift.tcl on the final netlist, 31 s to compile, 1,811 s to simulate
3,626 shift cycles)::

   scan_shift: build/eco/flow/final/mvr.v, 26960 scan flops, 0 off the chains, lengths 3370 3370 3370 3370 3370 3370 3370 3370
   scan_shift: pass chain 0: 3370 flops, non-inverting, 256 bits compared, 0 mismatches, 0 X

and the same line for chains 1 to 7.

Sign-off
--------

The whole sign-off of the revision's tree (``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 12
--record`` in build/eco/src, 2 hours 12 minutes; its figures are runs/signoff_eco.csv)::

   SIGNOFF OPEN mvr_eco (not signed off): 25 passed; open: rtl, routing, lvs; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  lvs          6 of 7 items passed, 1571 s
           fail shorts: 1 shorts: clknet_leaf_565_core_clk_centroid6727_regs to net6447
   OPEN  routing      4 of 6 items passed, 7932 s
           fail rules/Short/M2: 1 in build/signoff/mvr_eco/routing/violations.txt: clknet_leaf_565_core_clk_centroid6727_regs and net6447 at 79.236 63.765 um
           fail shorts: 1 shorts: clknet_leaf_565_core_clk_centroid6727_regs to net6447 on M2 at 79.065 63.765 um

Both were open, not failed, because the pending rows of r26m's two shorts named this one. The rtl row is the
naming fault of the base's synthesis (4,154 of 26,521 registers, 256 macro inputs, as in r26m). Every other check
passed; among them::

   setup/func/SS       0.006571 ns, sym_data[12] to u_cdf/g_context[15].u_context/upward[0]$_DFF_P_/D
   hold/func/SS        0.01867 ns
   hold/func/FF        0.004654 ns, u_nbr_scan/g_read_list[3].weight_n[1][13]$_DFF_P_/QN to u_stack/s_key[24]$_DFF_P_/D
   port_skew/func/SS/core_clk 0.058816 ns (at most 0.0625), 0 of 1867 port registers over
   slew/func/TT        54.729 ps (at most 60)
   frozen clock_tree   0 changes
   drc                 ran 258 rules
   power_mw            108.556

r26m's M2 short between net18467 and capture_clk and its M4 corner spacing are gone. The short left is r26m's first,
on the same place: net6447 is the scan enable of the new flop u_regs/ref_mask[3] (SDFHx1 at (78.192, 63.720) um,
R0, on the rerouted leaf clknet_leaf_571), and the short is not a wire of the route but the cell's own SE pin, an
M2 bar inside the cell from x = 78.403 to 79.421 um at y = 63.756 to 63.774 um, which lies on the kept M2 segment of
clknet_leaf_565 from x = 79.056 to 79.650 um on the same track. The router's checker (drt::check_drc) finds it on
r27m's final database (box 79.051 to 79.421, 63.756 to 63.774 um, M2); the router reports no marker for a pin that
touches a fixed shape, so the clearing stage, which reads only the router's markers, did not see it. The masking
stage placed the flop there, and in r26m the same bar met the same segment.

Clock report and views
----------------------

The clock report on the final database and the sign-off's parasitics (``SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics
make -o build/eco/flow/final/mvr.odb -o build/eco/flow/final/mvr.gds -o build/eco/flow/reports/10_final_layout.png
mask-clock-report``, 424 s)::

   clock_report: SS core_clk at 26884 registers, insertion 438.5 to 574.5 ps (mean 502.1), skew 136.1 ps
   clock_report: FF core_clk at 26884 registers, insertion 273.3 to 358.4 ps (mean 312.2), skew 85.1 ps
   clock_report: u_cdf/u_snap1/u_ram/clk               791 flops, SS pin 404.2 ps, ahead by 118.2 ps, FF pin 242.0 ps, ahead by 81.2 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

(r26m: SS 437.8 to 576.0 ps, FF 272.8 to 359.7 ps.) The hand-off views on the same parasitics (``make -o ... views-test
VIEWS_DIR=build/views_eco27 VIEWS_DB=build/eco/flow/final/mvr.odb VIEWS_GDS=build/eco/flow/final/mvr.gds
VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``, 15 minutes beside the clearing stage of run r28m)::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

and the check failed on the moved pin and on the missing model, as it must. Each interface's worst input setup and
output delay in mvr_SS.lib and mvr_FF.lib, from the core_clk or hclk pin, outputs at the 5.76 fF table point, read
with a short script outside the repository that gives r25's figures exactly from r25's views::

   interface  SS setup, output             FF setup, output
   ms_*       -119.4 ps, 953.8 ps          -66.0 ps, 605.7 ps
   nb_*       -13.5 ps, 1,065.1 ps         -44.8 ps, 691.5 ps
   sym_*      -4.8 ps, 1,020.6 ps          +33.9 ps, 641.1 ps
   res_*      +20.7 ps, 833.8 ps           -36.5 ps, 501.6 ps
   AHB-Lite   369.3 ps, 361.8 ps           194.7 ps, 191.4 ps

The worst input of each group is ms_valid, nb_data[19], sym_data[12] and res_ready, at both corners; the worst
output ms_ready, nb_ready, sym_ready and res_data[60] at SS (res_data[61] at FF), and hrdata[2].

What it decided
---------------

- With the kept clock wires given to the router as special nets, the route ends with one marker, which the
  clearing stage removes by moving one hold buffer; no signal wire of the revision lies on a kept clock wire.
- The one short left is a new cell's own pin on a kept clock wire, which no route mends. The clearing stage now
  also finds every cell off the kept clock nets whose pin or obstruction on M1, V1 or M2 comes within the layer's
  spacing of a kept clock shape, and moves it (commit 0c9cfff; run r28m). A read-only probe of that check on r27m's
  final database (54 s) finds that flop alone::

     probe: u_regs/ref_mask\[3\]$_SDFFE_PP0P_ has a pin or obstruction on M2 78403 63756 79421 63774 within 0.018 um of clknet_leaf_565_core_clk_centroid6727_regs 79056 63756 79650 63774: moving it
     probe: 1 cells off the kept clock nets come within spacing of a kept clock shape
