r29m: the masking revision on r29, with every signal net routed again in the clearing stage
============================================================================================

Run r29m is the masking revision built by the committed flow on run r29's database
(runs/r29_base_clean_build.rst), RTL of commit 4d2cbfe with eco/rtl.patch, from an empty build folder: ``make
mask-patch`` beside the base's build, then ``make mask-final`` once the base's ECO stage had written its database,
with no -o option. Flow of commit 0831af0, then of this run's commit for the clearing stage and after it.

Patched synthesis, netlist patch and masking stage
--------------------------------------------------

The patched synthesis took 248 s and the patch is r28m's: 182 new cells, 8 of them flops, 103 base nets reused. The
base's extraction took 91 s and the masking stage 778 s::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 4423 clock nets keep the base's wires, 32516 cells on them locked, 5 leaves routed again
   mask: 8 existing instances moved after the setup repair on the guides
   mask: timing mask_guides: SS setup 30.7 ps (TNS 0.0), hold 18.3 ps (TNS 0.0); FF setup 216.6 ps (TNS 0.0), hold -4.3 ps (TNS -20.5)
   mask: 173963 nets unrouted and routed again globally; 4423 clock nets keep their wires and have no guide

The detailed route (flow/eco_route.tcl, 2,990 s, 14 threads) left two markers, each a short on M2 between a kept
clock wire and a new cell's net::

   mask: 4423 kept clock wires given to the router as special nets (235717 shapes)
   mask: routed in detail in 2772 s
   mask 11_eco: 2 router markers left

First clearing stage: DRT-1231
------------------------------

The clearing stage of commit 0831af0 moved the two cells under the markers and the new flop u_regs/ref_mask[3],
whose SE pin's M2 bar lay within spacing of a kept M2 clock segment (as in r27m), unrouted their nine nets and
routed the block in detail with every other net keeping its wire. The router stopped in its first iteration, 42 s
after the start of detailed routing::

   mask: wire18296 moved from 66474 233550 to 66474 234090 MX (clear of clknet_1_0__leaf_u_nbr_scan\/g_fill_list\[5\].g_entry\[4\].u_vector_gate.gclk and every kept clock shape on M1 and M2 by 0.018 um)
   mask: 9 nets of the moved cells unrouted and routed again globally: ...
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/diff_drl_ctx\[7\]$_SDFF_PN0_/SE does not have access point
   Error: mask_clear.tcl, 408 DRT-1231

The flop g_lane[2].u_lane/diff_drl_ctx[7] stands at 14.742 um 48.060 um, far from the three moved cells (66 um
234 um, 244 um 15 um, 78 um 63 um), and none of its nets was unrouted. A probe of the route's database (outside the
repository) gave its SE pin's preferred access point at x = 15.957 um, 3 nm short of x = 15.96 um, which is the edge
of a window of the router's first iteration (7 global routing cells of 0.57 um, so 4 windows of 3.99 um). The
router's source (FlexDRWorker::initNet_term_helper) keeps only the access points inside a worker's window for each
pin that the worker finds, and a worker finds the pins of a net that keeps its wire through the ends of that wire
inside its window; an existing wire that crosses the window's edge over the pin then gives a pin with no access
point. That is the reading of the source; the net's wire at that edge was not drawn out. The route stage itself
never meets this, since every net reaches it without a wire.

What changed
------------

flow/mask_clear.tcl: after the incremental global route for the moved cells' nets, every net with two or more pins
that is not a kept clock net loses its wire, and the block is routed in detail from the guides that the route left
in the database, as in the route stage; the stage fails if such a net has no guide.

A second start of the changed stage was lost after its route: its script was edited while it ran, and OpenROAD
reads a script as it runs it, so it stopped on STA-0341 (incomplete command at the end of the file) with no
database written. The third start, with the script as committed, is the stage of this run.

Clearing stage
--------------

3,066 s (14 threads), 2,836 s of it in the detailed router::

   mask: 2 router markers in build/eco/flow/reports/11_eco_drc.rpt
   mask: marker Short on M2 at 244.2910 15.3360 244.3550 15.3540 um between clknet_leaf_6_u_cdf\/u_snap3\/capture_clk and u_cdf/u_snap3/net18548: moving u_cdf/u_snap3/hold18557
   mask: marker Short on M2 at 66.7390 233.7660 66.8030 233.7840 um between clknet_1_0__leaf_u_nbr_scan\/g_fill_list\[5\].g_entry\[4\].u_vector_gate.gclk and net18287: moving wire18296
   mask: u_regs/ref_mask\[3\]$_SDFFE_PP0P_ has a pin or obstruction on M2 78403 63756 79421 63774 within 0.018 um of clknet_leaf_565_core_clk_centroid6727_regs 79056 63756 79650 63774: moving it
   mask: 174497 signal nets unrouted, to be routed in detail from their guides
   mask: 4423 kept clock wires given to the router as special nets (235717 shapes)
   mask: routed in detail in 2836 s
   mask: 4423 kept clock wires put back
   mask 11_eco_clear: 3 cells moved, 0 router markers left, 0 nets with two or more pins have no wires, 0 cells within spacing of a kept clock shape

The router's iterations ended with 60,411, 12,516, ..., 5, 5 and 0 violations.

Timing session and final database
---------------------------------

The timing session (flow/eco_timing.tcl, 329 s, 8 threads) on the clearing stage's extraction::

   mask: after, timing mask_11_eco: SS setup -5.1 ps (TNS -23.9), hold 12.5 ps (TNS 0.0); FF setup 201.7 ps (TNS 0.0), hold -5.5 ps (TNS -7.0)
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 17.2 ps (TNS 0.0), hold 21.1 ps (TNS 0.0); FF setup 201.7 ps (TNS 0.0), hold 5.3 ps (TNS 0.0)
   final: 413057 instances, 103244 fillers, 124745 decaps

The final database (42 s), GDS and layout pictures followed.

.. image:: img/r29m_final_layout.png
   :alt: routed layout of the masking revision, run r29m

Own checks
----------

``make mask-own-checks`` on r29m's final database, beside the base's sign-off timing checks::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 8 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_38482_; u_cdf/_38485_
   check_eco: added 535 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass clock_wires: 4427 clock nets in the base, 4422 with the same wire, 5 leaves routed again for new flops, 0 changed
   check_floorplan: pass utilization: 56.90% (cells 26183.3, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.7% of 178341 cells (LVT 146594, RVT 176), limit 28%
   check_floorplan: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370, 0 scan flops off the chains
   check_floorplan: all checks pass on build/eco/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/eco/flow/final/mvr.v

Slew
----

The timing session's report of the routed wires (build/eco/flow/reports/11_eco_electrical.txt) has five pins over
the 320 ps slew limit at SS, all C2 inputs in u_nbr_scan, and its Vt swaps leave them over::

   u_nbr_scan/_27591_/C2                 320.00  341.61  -21.61 (VIOLATED)
   u_nbr_scan/_27557_/C2                 320.00  341.60  -21.60 (VIOLATED)
   u_nbr_scan/_27500_/C2                 320.00  339.87  -19.87 (VIOLATED)
   u_nbr_scan/_27612_/C2                 320.00  334.13  -14.13 (VIOLATED)
   u_nbr_scan/_27415_/C2                 320.00  327.56   -7.56 (VIOLATED)
   eco_vt: 1 of 2 slew drivers to SLVT, 5 pins over 320.0 ps left

A probe of the final database (outside the repository) finds all five on one net, u_nbr_scan/_11590_ (11 pins),
driven by the BUFx2 u_nbr_scan/_27394_ (already SLVT) at 72.2 um 259.7 um, with loads out to 107.1 um 280.8 um;
the cells are the base's, and the base r29 meets the slew limit at every corner at its sign-off's electrical check.
The post-route electrical fix (flow/eco_fix.tcl), which resizes such
drivers and routes again among the kept clock wires, is outside the build since r26m.

The sign-off's electrical check on r29m (``signoff run signoff/mvr_eco.toml --only electrical -j 4 --out
build/signoff/eco_electrical``, from the patched copy) gives the same five pins in its SS timing session, the
worst at 341.6 ps, and none at TT or FF, and no capacitance miss::

   u_nbr_scan/_27591_/C2                   0.320000    0.341614   -0.021614 (VIOLATED)

The miss is on the pending list (mvr_eco:electrical).

Not run
-------

r29m's whole sign-off (signoff/mvr_eco.toml), its clock report and its hand-off views were not run, and neither
was ``make signoff`` as one command; the stages ran through make from an empty build folder, with no -o option.
