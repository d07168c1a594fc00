r24m: the masking revision with a post-route electrical fix
===========================================================

Run r24m is the masking revision of run r23m with one more stage after its timing session: flow/eco_fix.tcl
resizes the drivers of nets near or over the slew limit on the routed wires, and the block is routed again from a
new global route. Before it, the same stage with a route of only the resized cell's nets was tried on r23m's
database and failed (commit 3e5a512, below). The new stages ran with ``make -o build/eco/flow/11_eco.odb -o
build/eco/flow/eco/11_eco.spef mask-final`` on r23m's database (flow of commit 2e18314), then the whole sign-off
from the patched copy (``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 8 --record`` in build/eco/src).

Why
---

r23m's sign-off was open on slew: 3 pins over 320 ps at SS (worst 324.9 ps), the far C2 inputs of net
u_nbr_scan/_11590_, which an SLVT BUFx2 (u_nbr_scan/_27394_) drives to 10 loads. The net is outside the patch; the
revision's whole reroute gave it 32.9 fF of wire where the base's route has 29.1 fF (228.0 ps). The timing session's
own extraction read the same 324.9 ps as the sign-off, so the miss can be found and fixed on the routed database.
A Vt swap cannot speed an SLVT driver; a stronger driver changes its outline and pins, so its nets need new wires.

First attempt: a route of the touched nets only (commit 3e5a512)
-----------------------------------------------------------------

The stage resized the driver, legalised it with every other cell locked, took the wires of its two nets and of the
nets of the 12 cells beside it (25 nets), gave those nets guides from a global route, cleared every other net's
guide and routed in detail among the kept wires. Probe runs on r23m's database (build/probe/fix, not committed), 14
threads::

   mask: 3 pins over the slew or capacitance limit before the fix (u_nbr_scan/_27500_/C2 u_nbr_scan/_27557_/C2 u_nbr_scan/_27591_/C2)
   mask: u_nbr_scan/_27394_ BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL on net u_nbr_scan/_11590_, worst ratio to the limit 0.815 on the extracted wire
   mask: 1 resized cells moved by the legalisation
   [INFO GRT-0018] Total wirelength: 1905 um
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/diff_drl_ctx\[7\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/g_comp_tree\[1\].u_tree/g_level.u_next.g_level.u_next/_0939_/A does not have access point

- The global router routes only the nets without wires and counts no demand from the kept wires (0.06% usage), so
  the guides of the touched nets ignore the congestion around them.
- The detailed router stopped in its first iteration on two untouched pins far from the resized cell (the XNOR2 at
  47.3, 17.6 um; the buffer at 72.1, 259.7 um), whether the stored pin access was cleared on every cell, kept on
  every cell, or the nets of the cells beside the resized one were rerouted too.
- With the nets of such pins unrouted as well, after each stop and in the same session, the second route stopped
  on two more SE pins; the third ran all 64 iterations in 33 minutes (32.7 GB peak) and ended with 494 markers
  (268 shorts, 148 end-of-line keep-outs, 27 cut spacing, 25 metal spacing, 23 end-of-line spacing, 3 cut shorts),
  where the routed nets meet kept wires and the rails. The router cannot rip up a kept net, which has no guide:
  with guides kept on every net (run r08) it routes every net again over the kept wires.
- On that database the three pins were fixed (0 pins over the slew or capacitance limit on the new extraction) and
  the timing was unchanged (SS setup +12.9 ps, FF hold +4.0 ps), but the stage failed on the markers, as written.

So a route of only the touched nets, which the plan asks for, does not converge in this router; the item stays
open (see the pending list and the design review, W7).

Second attempt: the driver resized, then a whole route
------------------------------------------------------

flow/eco_fix.tcl now lists the pins over 95% of the slew limit (and any over the capacitance limit) on the routed
wires, resizes each net's driver to the smallest stronger cell of its function and flavour that brings the net
within 85% of the limit on the same wire, legalises it with every other cell locked, takes every signal and clock
net's wire and routes the block globally with the masking stage's settings. The base's detailed route and timing
sessions then run again in build/eco/flow/fix. With no pin over the threshold, the three stages take their input.
The base's chain has no such stage: r21's routed wires have no pin over the limit.

The three sessions took 457 s (14 threads), 2,925 s (14 threads, 2,678 s of it in detailed routing) and 466 s (8
threads)::

   mask: 3 pins over the slew or capacitance limit (u_nbr_scan/_27500_/C2 u_nbr_scan/_27557_/C2 u_nbr_scan/_27591_/C2)
   mask: 5 pins over 95% of the slew limit or over the capacitance limit (u_nbr_scan/_27415_/C2 u_nbr_scan/_27500_/C2 u_nbr_scan/_27557_/C2 u_nbr_scan/_27591_/C2 u_nbr_scan/_27612_/C2)
   mask: u_nbr_scan/_27394_ BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL on net u_nbr_scan/_11590_, worst ratio to the limit 0.815 on the extracted wire
   mask: 1 resized cells moved by the legalisation
   mask: timing mask_11_eco_fix_guides: SS setup 24.7 ps (TNS 0.0), hold 19.5 ps (TNS 0.0); FF setup 206.2 ps (TNS 0.0), hold -3.7 ps (TNS -12.5)
   mask 11_eco_fix: 1 drivers resized, 1 moved; 178929 nets unrouted and routed again globally
   mask: routed in detail in 2678 s
   mask: 0 nets with two or more pins have no wires
   mask 11_eco: 0 router markers left
   mask: after, timing mask_11_eco: SS setup 0.0 ps (TNS 0.0), hold 20.0 ps (TNS 0.0); FF setup 188.2 ps (TNS 0.0), hold -3.1 ps (TNS -23.6)
   eco_vt: round 1, 2 endpoints under 10.0 ps, 3 cells to SLVT
   eco_vt: 4 cells to LVT and 75 to RVT for hold, 17 launch flops one threshold slower; 0 swaps taken back for setup, 0 for hold or slew
   eco_vt: mask_cell_112 drives mask_cell_124/B, to SLVT: 308.6 to 271.3 ps
   eco_vt: 1 of 1 slew drivers to SLVT, 0 pins over 320.0 ps left
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 5.2 ps (TNS 0.0), hold 20.0 ps (TNS 0.0); FF setup 188.2 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

All five pins near the limit are on the one net, so one driver was resized. The new route has no pin over the slew
or capacitance limit on the stage's extraction (report 11_eco_electrical.txt of build/eco/flow/fix is empty). Its
setup at SS is 7.7 ps below r23m's after the swaps (+5.2 ps against +12.9 ps on the stages' own extraction): the
route differs throughout, not only on the resized net.

Own checks
----------

Run by hand with the commands of ``make mask-own-checks`` (a make of the target would run the patched synthesis
again), beside the sign-off, and the clock report on the sign-off's parasitics after it::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 9 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_38482_; u_cdf/_38485_
   check_eco: added 535 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass
   reset_check: pass
   scan_shift: all 8 chains shift on build/eco/flow/final/mvr.v
   clock_report: SS core_clk at 26884 registers, insertion 447.5 to 577.1 ps (mean 503.5), skew 129.6 ps
   clock_report: FF core_clk at 26884 registers, insertion 277.4 to 363.8 ps (mean 312.6), skew 86.4 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The revision's views were rebuilt from r24m and its sign-off parasitics (``make -o build/eco/flow/11_eco.odb -o
build/eco/flow/final/mvr.odb -o build/eco/flow/final/mvr.gds views-test VIEWS_DIR=build/views_eco
VIEWS_DB=build/eco/flow/final/mvr.odb VIEWS_GDS=build/eco/flow/final/mvr.gds
VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``, after build/views_eco was emptied)::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files
   check_views: FAIL (1 found); mvr: 697 ports against moved_pin.lef ... (the test's moved pin, as it must)
   check_views: FAIL (1 found); 1 of 10 view files missing (the test's missing model, as it must)

Whole sign-off
--------------

About 117 minutes at -j 8 (6,988 s to its last check; it ran beside a CI run on a clean clone for its first 23
minutes); runs/signoff_eco.csv is its record. The revision's slew pending row was removed before the run, on the
stage's figures. The verdict::

   SIGNOFF OPEN mvr_eco (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

From the report::

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst u_cdf/_48892_/A2 0.3017 ns (at most 0.32)
           slew/func/TT: 0 pins over, worst eco_se_split_335/A 0.2604 ns; slew/func/FF: 0 pins over, worst eco_se_split_335/A 0.2714 ns
           capacitance: 0 pins over at every corner, worst u_nbr_scan/_19622_/Y 17.66 fF at FF (at most 23.04)
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.004077 ns, sym_data[8] to u_cdf/g_context[20].u_context/upward[1]$_DFF_P_/D
           hold/func/SS 0.019964 ns, hold/func/TT 0.012537 ns, hold/func/FF 0.001287 ns
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/core_clk 60.9 ps (at most 62.5), 0 of 1867 port registers over; slew/func/TT 54.1 ps (at most 60)
   PASS  frozen       7 of 7 items passed     pins, pin order, outline, clock tree, M8 and M9 against r21
   PASS  routing (0 of 179238 signal nets open), ir (VDD 1.8491 %, VSS 1.5837 %), power (108.6 mW at TT on the workload, an estimate)
   PASS  drc, lvs, equiv, gatesim, bench, placement, macros, grid, corners, crossings, mutants, coverage, sdc, constrained, exceptions, parasitics
   PASS  goals        7 of 7 items passed     cells_moved 9 (at most 300), die_area_um2 81972, bench goals with and without a mask
   OPEN  rtl          4 of 6 items passed     4134 of 26555 registers and 256 of 2212 macro inputs, the naming fault (pending)

What it decided
---------------

- The post-route fix closes the revision's slew: no slew or capacitance miss at any corner in either mode, with one
  driver resized and 9 existing cells moved in all (r23m: 3 pins at 324.9 ps at SS, 8 moved). rtl, the base's naming
  fault, is the revision's one open check.
- The second whole route costs margin elsewhere: setup at SS is +4.1 ps (r23m +9.9 ps), hold at FF +1.3 ps (r23m
  +1.7 ps) and the port register skew 60.9 ps against 62.5 ps (r23m 57.7 ps), all met.
- The plan's route of only the touched nets stays undone: in this router it stops on pins without access and keeps
  markers against the kept wires, so the revision routes the whole block again, once after its patch and once after
  the fix.

.. image:: img/r24m_final_layout.png
   :width: 600
