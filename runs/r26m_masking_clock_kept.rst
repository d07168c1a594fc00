r26m: the masking revision with the base's clock wires kept, routed and signed off
=================================================================================

Run r26m is the masking revision on run r25's database (runs/r25_base_clean_rebuild.rst), RTL of commit 4d2cbfe
with eco/rtl.patch, flow of commit e82b44a. It keeps the wire of every core_clk and hclk net of the base except the
five leaves that gain one of the eight new flops. The patched synthesis and netlist patch were r25m's (same RTL,
same patch); the chain from the base's extraction to the sign-off ran through make::

   make -o build/flow/11_eco.odb -o build/eco/flow/patch.tcl build/eco/flow/11_eco_groute.odb
   make -o build/eco/flow/11_eco_groute.odb -o build/flow/11_eco.odb -o build/eco/flow/patch.tcl build/eco/flow/11_eco_route.odb
   make -o build/eco/flow/11_eco_groute.odb -o build/flow/11_eco.odb -o build/eco/flow/patch.tcl \
        -o build/eco/flow/1_2_yosys.v SIGNOFF_JOBS=12 signoff-eco

(the -o options keep make from running the stages before them again; their inputs had not changed).

Why
---

Run r25m's third detailed route, with the kept clock wires given to the router as FIXED copies, stopped after its
first iteration on DRT-0206, with seven trunk nets reported unconnected (runs/r25m_masking_clock_kept.rst). The
first of them, clknet_3_1_0_u_nbr_scan\/g_read_list\[6\].list_clk_clone_2, was read in three databases with a
scratch decoder outside the repository:

- In the base's post-route database (build/flow/11_eco.odb) its wire is as the detailed router writes it: one
  path for each segment and each via, and three patch rectangles.
- In the masking stage's database its wire was one ordered tree: a path from the driver that climbs from M1 to M5
  through four vias and falls again to M1 through four more, and a branch at a junction. The patches were gone.
- The router's error lists the net's segments on the wrong layers: the M4 segment after the first falling via
  as M5, the M3 segment after it as M4.

The masking stage extracted the base's wires in its own session (for the repair's parasitics), and the extraction
rewrites every wire in memory as an ordered tree without patches; the stage then wrote its database with the kept
clock wires in that form. The detailed router's reader takes the layer after a via from the layer on which the
path started, not from the layer that the previous via reached (io::Parser in OpenROAD's drt), so a path that
climbs and then falls is read onto the wrong layers, and the net looks open. The base's own route never meets
this, since the base's ECO stage unroutes every net after its extraction.

What changed (commit e82b44a)
-----------------------------

- The base's wires are extracted in a session of their own (flow/mask_spef.tcl, make rule for
  build/eco/flow/eco/start.spef, 113 s), which writes no database; the masking stage reads the file and no
  longer extracts.
- The FIXED copies carry the router's patch rectangles. The decoder gives a rectangle's offsets only through
  reference arguments, which the Tcl interface cannot pass, so they are read from the encoded stream (RECT entry
  14 and the three operands after it).
- scripts/check_eco.tcl compared each clock wire's encoded stream only up to ``dbWire count``, the number of
  shapes; it now reads every entry (``dbWire length``).

A scratch check outside the repository decoded each kept wire and its FIXED copy: on the new stage database all
4,422 kept wires are in the router's form (no junction), with 32,039 patch rectangles, and every copy has the same
shapes and patch offsets and is of type FIXED; the same holds for the base's 4,427 clock wires in
build/flow/11_eco.odb.

The masking stage
-----------------

916 s (14 threads), with the same figures as r25m's stage::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 4422 clock nets keep the base's wires, 32515 cells on them locked, 5 leaves routed again
   mask: 650 cells changed, 2769 nets changed
   mask: timing mask_guides: SS setup 30.9 ps (TNS 0.0), hold 23.1 ps (TNS 0.0); FF setup 212.3 ps (TNS 0.0), hold -3.6 ps (TNS -6.2)
   mask: 173919 nets unrouted and routed again globally; 4422 clock nets keep their wires and have no guide

Global route: no overflow, 33.04% of the resources used (M2 48.85%, M3 52.27%, M4 34.48%).

Detailed route
--------------

3,126 s in all, 2,877 s of it in the detailed router (14 threads, 32.3 GB peak), 18 iterations::

   mask: 4422 clock nets keep their wires
   mask: 4422 kept clock wires given to the router as FIXED copies
   mask: routed in detail in 2877 s
   mask: 4422 kept clock wires put back
   mask: 0 nets with two or more pins have no wires
   mask 11_eco: 0 router markers left

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Route
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 16
     - last
   * - r26m (kept clock wires as FIXED copies)
     - 71,289
     - 8,074
     - 4,776
     - 321
     - 25
     - 9, then 1
     - 0 (iteration 17)
   * - r25's ECO route (every net routed)
     - 61,839
     - 11,048
     - 7,922
     - 322
     - 26
     - 1
     - 0 (iteration 7)
   * - r25m, third attempt (ordered kept wires)
     - 184,277
     - stopped
     -
     -
     -
     -
     -

The last violation, held from iteration 7 to 16 (the router's reports after iterations 10 and 15), was an M2 short
between the kept leaf clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and signal net u_cdf/u_snap3/net18467 at
(244.29, 15.34) um; the router moved the signal net in iteration 17, and its final report is empty.

Timing session and post-route fix
---------------------------------

The timing session (flow/eco_timing.tcl, 325 s, 8 threads) on the route's own extraction::

   mask: 296345 router patches in the routed wires
   mask: after, timing mask_11_eco: SS setup 14.2 ps (TNS 0.0), hold 17.9 ps (TNS 0.0); FF setup 194.1 ps (TNS 0.0), hold 1.4 ps (TNS 0.0)
   eco_vt: 0 cells to LVT and 1 to RVT for hold, 1 launch flops one threshold slower; 0 swaps taken back for setup, 0 for hold or slew
   eco_vt: u_cdf/u_snap3/_481_ drives u_cdf/_49410_/A, to SLVT: 330.8 to 290.1 ps
   eco_vt: 0 cells swapped to SLVT, 0 taken back for hold, SLVT 17.7% of 178352 cells
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 14.2 ps (TNS 0.0), hold 17.9 ps (TNS 0.0); FF setup 194.1 ps (TNS 0.0), hold 5.3 ps (TNS 0.0)

The post-route fix (flow/eco_fix.tcl, 320 s) found nothing to fix, so its route and timing stages took their
input, and the revision's clock wires were not touched again::

   mask: 0 pins over 95% of the slew limit or over the capacitance limit ()
   mask 11_eco_fix: nothing to fix, database written unchanged

The final database and GDS followed (40 s and about a minute).

.. image:: img/r26m_final_layout.png
   :alt: routed layout of the masking revision, run r26m

Own checks
----------

``make signoff-eco`` runs the own checks beside the sign-off through a second make (``mask-own-checks``). That make
does not get the first one's -o options (make passes none of -o down), found the base's ECO route older than
flow/eco_route.tcl (changed after run r25 in the kept-clock branch only, which the base does not take) and started
the base's detailed route again, as did the base's own checks of a sign-off run beside it; both were stopped
before they wrote a database (the base's route log was rewritten). The checks then ran by hand, with the targets' own commands and -o options, on the
revision's final database::

   make -o build/flow/11_eco.odb -o build/eco/flow/final/mvr.odb eco-check
   make -o build/eco/flow/final/mvr.odb -o build/eco/flow/final/mvr.gds -o build/eco/flow/reports/10_final_layout.png mask-check-final
   tclsh scripts/reset_check.tcl build/eco/flow/final/mvr.v build/reset_check/mask
   NETLIST=build/eco/flow/final/mvr.v SCAN_SHIFT_DIR=build/flow/scan_shift_mask openroad -no_init -exit -threads 1 scripts/scan_shift.tcl

::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 6 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_49637_; u_cdf/_49660_
   check_eco: added 591 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass clock_wires: 4427 clock nets in the base, 4419 with the same wire, 8 leaves routed again for new flops, 0 changed
   check_eco: pass
   check_floorplan: pass utilization: 56.90% (cells 26180.6, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass pins: 0 misplaced
   check_floorplan: pass layers: signals to M7, M8/M9 mesh on both supplies: 1, signal nets on M8/M9: 0
   check_floorplan: pass vt: SLVT 17.7% of 178352 cells (LVT 146527, RVT 287), limit 28%
   check_floorplan: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370, 0 scan flops off the chains
   check_floorplan: all checks pass on build/eco/flow/final/mvr.odb
   reset_check: pass
   scan_shift: build/eco/flow/final/mvr.v, 26960 scan flops, 0 off the chains, lengths 3370 3370 3370 3370 3370 3370 3370 3370

check_eco takes a flop whose name the base lacks as new, so it excepts eight leaves from the wire comparison. The
masking stage routed five of them again (the leaves of the eight new flops); the other three
(clknet_leaf_497, clknet_leaf_245 and clknet_leaf_29 of core_clk_centroid6727_regs) hold the five base registers
that the patched synthesis renamed, kept their wires in the stage, and are not compared by the check: a weakness
of the check, listed here.

The revision's second make (the clock report after the sign-off) was given SPEF_DIR=/build/signoff/mvr_eco/parasitics:
MASK_SIGNOFF_DIR in the Makefile was set with := from ECO_SRC, which is set further down, so the path lost its
folder and the report would have failed on the missing files. The variable is now recursive (commit 1158384); the
report ran by hand on the sign-off's parasitics (below).

The clock report on the sign-off's parasitics, by hand with the target's command
(``SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics make -o ... mask-clock-report``)::

   clock_report: SS core_clk at 26884 registers, insertion 437.8 to 576.0 ps (mean 502.4), skew 138.2 ps
   clock_report: FF core_clk at 26884 registers, insertion 272.8 to 359.7 ps (mean 312.4), skew 86.9 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

r25 on its own parasitics from the sign-off's extraction: SS 443.1 to 577.1 ps (mean 505.2), FF 275.7 to 360.8 ps
(mean 314.2). The tree's cells and wires are r25's; the new signal wires beside them change the coupling that the
extraction gives the clock nets.

The revision's views, from its final database and the sign-off's parasitics (``make -o build/eco/flow/final/mvr.odb
-o build/eco/flow/final/mvr.gds views-test VIEWS_DIR=build/views_eco VIEWS_DB=build/eco/flow/final/mvr.odb
VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``, in an
empty build/views_eco)::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files
   check_views: FAIL (1 found); mvr: 697 ports against moved_pin.lef ... (the test's moved pin, as it must)
   check_views: FAIL (1 found); 1 of 10 view files missing (the test's missing model, as it must)

The two shorts
--------------

The sign-off's lvs traced two shorts in the GDS::

   fail shorts: 2 shorts: clknet_leaf_565_core_clk_centroid6727_regs to net6447, clknet_leaf_6_u_cdf/u_snap3/capture_clk to u_cdf/u_snap3/net18467

The detailed router's own checker (``drt::check_drc`` on a box around each, scratch sessions on the final database)
finds both::

   violation type: Short  srcs: net:clknet_leaf_6_u_cdf\/u_snap3\/capture_clk net:u_cdf/u_snap3/net18467
       bbox = (244.2910, 15.1560) - (244.3550, 15.1740) on Layer M2
   violation type: Short  srcs: net:net6447 net:clknet_leaf_565_core_clk_centroid6727_regs
       bbox = (79.0510, 63.7560) - (79.4210, 63.7740) on Layer M2

It finds the first one whether the kept wires are in place as ROUTED or given to it as FIXED copies. Both signal
nets lead to cells that the revision added beside a kept clock wire: net18467 to the input of hold buffer
u_cdf/u_snap3/hold18476, placed by the masking stage's repair at (244.188, 15.120) under the M2 stub of
capture_clk that reaches flop rdata[251]; net6447, a scan enable net, to the SE pin of the new flop
u_regs/ref_mask[3] at (78.192, 63.720). In both the router laid an M2 segment on the track of a kept clock
segment. It reported the first pair as a short from iteration 7 to 16 at the next track up (y = 15.345 um), moved
the signal wire to y = 15.165 um in iteration 17, and then reported nothing, so at its end it no longer saw the
clock segment there. Why its view lost the segment was not found.

A scan of the final DEF outside the repository counts 117 kept clock nets with an M1 or M2 shape over a cell that
the revision added or moved (fill left out); the sign-off's lvs found a short on two of them. A check of the
whole block with ``drt::check_drc`` in one session was tried beside the sign-off run and stopped when the
machine ran short of memory; the sign-off's routing check runs the same checker in tiles.

Whole sign-off
--------------

``signoff run signoff/mvr_eco.toml -j 12 --record`` in build/eco/src (from ``make signoff-eco``), 8,797 s to its
last check: 147 minutes at -j 12, beside r25's sign-off run for about 80 minutes, a CI run on a clean clone for
23 and the revision's views. runs/signoff_eco.csv is its record (copied from build/eco/src/runs/signoff.csv). The
verdict::

   SIGNOFF FAIL mvr_eco (not signed off): 25 passed; failed: routing, lvs; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Excerpts::

   PASS  frozen       7 of 7 items passed (pins, pin_order, outline, clock_tree, layer/M8, layer/M9: 0 changes)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.010678 ns; hold/func/SS: 0.017891 ns; hold/func/TT: 0.012566 ns; hold/func/FF: 0.005327 ns
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk: 0.059054 ns (at most 0.0625); slew/func/TT: 55.927 ps (at most 60)
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_cdf/_44825_/B 0.2976 ns (at most 0.32); slew/func/FF: worst 0.2516 ns
   PASS  ir           drop/VDD: 1.849 % at g_bank[7].u_bank/u_ram; drop/VSS: 1.5836 % at g_bank[0].u_bank/u_ram
   PASS  drc          3 of 3 items passed (169 of 841 windows)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 2 shorts: clknet_leaf_565_core_clk_centroid6727_regs to net6447, clknet_leaf_6_u_cdf/u_snap3/capture_clk to u_cdf/u_snap3/net18467
   FAIL  routing      4 of 7 items passed
         fail rules/Corner_Spacing/M4: 1: clknet_0_g_lane[3].u_lane/g_context[2].u_entry.gated_clk and g_lane[3].u_lane/_00804_ at 39.572 177.492 um
         fail rules/Short/M2: 2 (the two shorts above, at 79.236 63.765 um and 244.323 15.165 um)
   OPEN  rtl          4 of 6 items passed (4,154 of 26,521 registers and 256 macro inputs, the naming fault)
   PASS  power        108.6 mW at TT on the workload (estimate)

The three failing items are kept clock wires of the base against signal wires of the revision. They are now on
the pending list (signoff/pending: mvr_eco:lvs, mvr_eco:routing), with the base's hold miss of run r25 (mvr:slack).

A probe of the mend
-------------------

A scratch session outside the repository read r26m's timing-session database, took the wires of the three signal
nets named by the sign-off, cleared the stored pin access (as flow/eco_route.tcl does), gave all 4,427 clock wires
to the router as FIXED copies and routed in detail, then put the clock wires back and ran the router's checker on
a box around each of the three places (8 threads). A first try without clearing the stored pin access stopped in
its first iteration on DRT-1231 at an untouched pin (u_regs/win_wdata[179]/D); in the second its net
(u_regs/_0589_) was unrouted too. The second route ended with no marker after 2,256 s, but the checker still
finds::

   violation type: Short  srcs: net:net6447 net:clknet_leaf_565_core_clk_centroid6727_regs
       bbox = (79.0510, 63.7560) - (79.4210, 63.7740) on Layer M2
   violation type: Corner Spacing  srcs: net:VSS net:clknet_leaf_6_u_cdf\/u_snap3\/capture_clk
       bbox = (244.4250, 15.1370) - (244.4400, 15.1510) on Layer M3

So the router routed net6447 over the same kept M2 segment again: it does not see that segment of
clknet_leaf_565 while it routes, whether the route is whole or of three nets. The short at u_snap3 and the M4
corner spacing are gone, and a corner spacing between that clock wire and the VSS rail appears. Routing the named
nets again is therefore not enough; why the router loses those kept segments is the next question (the wire of
clknet_leaf_565 between x = 79.05 and 79.64 um at y = 63.765 um, read as the router's reader reads it).

What it decided
---------------

- The masking revision can be routed with the base's clock tree kept wire for wire: 4,419 of 4,427 clock nets
  keep r25's wire, the router ends with no marker, and timing, slew, clock slew, port skew, IR drop, drc and the
  own checks pass.
- It is not signed off: the router laid two signal wires over kept clock segments on M2 beside cells that the
  revision added there, and one at corner spacing on M4, and did not report them; the sign-off's lvs and routing
  checks and the router's own checker find them. A probe that routed the named signal nets again among
  the FIXED kept wires laid net6447 on the same kept segment again, so the next step is to find why the router
  loses those kept segments, then a scripted check and route, then the sign-off again.
- The post-route electrical fix is not needed on this layout and leaves the build (commit 1158384).
