r30 and r30m: make signoff as one command, with the repair on the sign-off's figures
===================================================================================

Runs r30 (the base) and r30m (the masking revision) are one ``make signoff`` at commit 4bf12ca, in a clean work
tree, on a build folder that held run r29's stages (runs/r29_base_clean_build.rst). The flow's stamps are the md5 of
each stage's inputs, so every stage whose inputs the commit changed ran again: the base from its ECO stage's timing
session on (the stages before it are r29's, built from an empty build folder at commit 0831af0 with the same
scripts), and the whole masking revision after its synthesis. It was not run from an empty build folder: that takes
about 2 hours 36 minutes more (r29's stage times), and the whole would not have ended within a working session.

What changed against r29 and r29m
---------------------------------

Hold. The ECO stage's timing session read hold at FF 2.5 to 2.8 ps above the sign-off's (r25: +2.2 against -0.3 ps;
r29: +4.0 against +1.2 ps), on the same extraction. A session on r29's 11_eco.odb with the stage's libraries and
SPEF file timed the sign-off's worst endpoint at FF, g_lane[5].u_lane/look_comp_sum[0][8] from costs[8] of context
13, at +8.3 ps where the sign-off reads +1.2 ps; the clock paths agree to 0.1 ps, and the difference lies in one
cell, the RVT XNOR2x1 g_comp_tree[0].u_tree/g_level.u_next.g_level.u_next/_0814_: 16.7 ps in the stage, 9.6 ps in
the sign-off. The kit's SIMPLE RVT FF Liberty is a later release than its SS file and gives XOR2, XNOR2 and HAxp5 an
extra non-unate arc with no condition; in a session with both corners OpenSTA pairs each fast arc with the slow
cell's arc in its place (STA-1111 for 28 arcs of these 7 cells), so the fast corner times them on the wrong tables.
The sign-off times one corner a session and is not affected. The same session with the sign-off's copy of the SEQ
Liberty (its ICG arcs without condition) read the same +8.3 ps, so that copy plays no part. The hold swaps now take
none of these cells to RVT, and the timing session fails on a database that holds one (flow/rvt.tcl,
flow/eco_vt.tcl).

Slew. The masking revision's clearing stage now reads the route's SPEF file and resizes the driver of each net with
a pin over 95% of the slew limit or over the capacitance limit (flow/slew_resize.tcl) before it routes every signal
net again; the clearing stage runs a second time on the timing session's database and takes it unless a pin is
over a limit. The base gets the same guard after its ECO stage (flow/eco_fix.tcl and the fix folder of
flow/layout.mk).

make signoff now builds both databases first, then runs the two sign-offs side by side with 7 jobs each, each with
its own checks beside it.

Base, r30
---------

The ECO stage's timing session (643 s) on r29's routed wires::

   eco: after, timing eco_11_eco: SS setup 5.1 ps (TNS 0.0), hold 11.4 ps (TNS 0.0); FF setup 199.3 ps (TNS 0.0), hold -8.6 ps (TNS -170.8)
   eco_vt: 75 cells to LVT and 136 to RVT for hold, 9 launch flops one threshold slower; 1 swaps taken back for setup, 3 for hold or slew
   eco_vt: after the hold swaps, 0 endpoints under 4.0 ps, 0 at or under 0 ps
   eco_vt: 8 of 9 slew drivers to SLVT, 0 pins over 320.0 ps left
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 10.9 ps (TNS 0.0), hold 16.6 ps (TNS 0.0); FF setup 197.2 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

(r29: 157 cells to RVT and 4 launch flops, the same closing figures, which on r29 rested on the mistimed cells.) A
session with the FF corner alone, as the sign-off times it, on this database and SPEF file read the worst hold at
FF as +4.00 ps, on g_lane[1].u_lane/look_joint[11]. The post-route electrical fix (265 s) found nothing to fix::

   eco: 0 pins over the slew or capacitance limit on the extracted wires ()
   eco 11_eco_fix: nothing to fix, database written unchanged

and the final database took 41 s (412,630 instances).

.. image:: img/r30_final_layout.png
   :alt: routed layout of the base, run r30

Masking revision, r30m
----------------------

Synthesis 248 s, the base's extraction 101 s, the masking stage 778 s, its detailed route 3,114 s (14 threads, 2
markers left), the clearing stage 3,313 s, the timing session 390 s, the second clearing stage 285 s, the final
database 33 s.

The masking stage::

   mask: 4423 clock nets keep the base's wires, 32516 cells on them locked, 5 leaves routed again
   mask: 596 cells changed, 2658 nets changed
   mask: timing mask_guides: SS setup 30.7 ps (TNS 0.0), hold 18.3 ps (TNS 0.0); FF setup 216.6 ps (TNS 0.0), hold -4.3 ps (TNS -20.5)

The clearing stage cleared r29m's two markers and flop again, and resized the driver of r29m's slew miss::

   mask: 6 pins over the slew or capacitance limit on the extracted wires (u_nbr_scan/_27395_/C2 u_nbr_scan/_27415_/C2 u_nbr_scan/_27500_/C2 u_nbr_scan/_27557_/C2 u_nbr_scan/_27591_/C2 u_nbr_scan/_27612_/C2)
   mask: 7 pins over 95% of the slew limit or over the capacitance limit (u_cdf/_38535_/A2 u_nbr_scan/_27395_/C2 u_nbr_scan/_27415_/C2 u_nbr_scan/_27500_/C2 u_nbr_scan/_27557_/C2 u_nbr_scan/_27591_/C2)
   mask: u_regs/_2542_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L on net win_wdata\[221\], worst ratio to the limit 0.569 on the extracted wire
   mask: u_nbr_scan/_27394_ BUFx2_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL on net u_nbr_scan/_11590_, worst ratio to the limit 0.838 on the extracted wire
   mask: 2 drivers resized; 0 pins over a limit on the extracted wires after it ()
   mask 11_eco_clear: 2 drivers resized, 5 cells moved, 0 router markers left, 0 nets with two or more pins have no wires, 0 cells within spacing of a kept clock shape

The timing session on the cleared route::

   mask: after, timing mask_11_eco: SS setup 2.1 ps (TNS 0.0), hold 13.2 ps (TNS 0.0); FF setup 196.4 ps (TNS 0.0), hold -5.4 ps (TNS -6.9)
   eco_vt: 4 cells to LVT and 15 to RVT for hold, 0 launch flops one threshold slower; 1 swaps taken back for setup, 0 for hold or slew
   eco_vt: 0 of 0 slew drivers to SLVT, 0 pins over 320.0 ps left
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 10.2 ps (TNS 0.0), hold 18.9 ps (TNS 0.0); FF setup 196.4 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

and the second clearing stage found no pin over a limit, so the timing session's database is the revision's::

   mask: 0 pins over the slew or capacitance limit on the extracted wires ()
   mask 11_eco_clear: nothing to clear, database and SPEF file copied unchanged

.. image:: img/r30m_final_layout.png
   :alt: routed layout of the masking revision, run r30m

Sign-off runs
-------------

The two runs went side by side after both databases were built, ``-j 7`` each, with the own checks beside each
(base 7,582 s to its last check, masking revision 7,648 s). The base's (``signoff run signoff/mvr.toml -j 7
--record``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  bench        15 of 15 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  crossings    6 of 6 items passed, 956 s
   PASS  gatesim      22 of 22 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  grid         7 of 7 items passed, 2134 s
   OPEN  rtl          4 of 6 items passed, 2154 s
   PASS  placement    4 of 4 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  power        4 of 4 items passed, 3308 s
   PASS  lvs          7 of 7 items passed, 3405 s
   PASS  macros       11 of 11 items passed, 3480 s
   PASS  electrical   13 of 13 items passed, 4155 s
   PASS  parasitics   3 of 3 items passed, 4162 s
   PASS  slack        36 of 36 items passed, 4170 s
   PASS  corners      11 of 11 items passed, 4170 s
   PASS  ir           2 of 2 items passed, 4317 s
   PASS  exceptions   3 of 3 items passed, 6933 s
   PASS  constrained  19 of 19 items passed, 6933 s
   PASS  clocks       16 of 16 items passed, 6934 s
   PASS  sdc          23 of 23 items passed, 6934 s
   PASS  routing      6 of 6 items passed, 7582 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN mvr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The masking revision's, from the patched copy (``signoff run signoff/mvr_eco.toml -j 7 --record``)::

   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  placement    4 of 4 items passed, 408 s
   PASS  grid         7 of 7 items passed, 768 s
   PASS  equiv        6 of 6 items passed, 780 s
   PASS  frozen       7 of 7 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  crossings    6 of 6 items passed, 1909 s
   OPEN  rtl          4 of 6 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 2326 s
   PASS  macros       11 of 11 items passed, 2987 s
   PASS  lvs          7 of 7 items passed, 3093 s
   FAIL  electrical   13 of 14 items passed, 3535 s
   PASS  parasitics   3 of 3 items passed, 3538 s
   PASS  slack        36 of 36 items passed, 3545 s
   PASS  corners      11 of 11 items passed, 3545 s
   PASS  power        4 of 4 items passed, 3703 s
   PASS  exceptions   3 of 3 items passed, 6415 s
   PASS  constrained  19 of 19 items passed, 6416 s
   PASS  clocks       16 of 16 items passed, 6416 s
   PASS  sdc          23 of 23 items passed, 6417 s
   PASS  ir           2 of 2 items passed, 6924 s
   PASS  routing      6 of 6 items passed, 7648 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL mvr_eco (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Its electrical check failed on the pending list alone: "nothing fails under the pending row mvr_eco:electrical:
remove the row". Every slew and capacitance item passed; the row, written for r29m's miss, is removed in the commit
that lands this record. ``signoff run signoff/mvr_eco.toml --only electrical -j 8 --out build/signoff/eco_electrical30`` with the new list, in the patched copy (2,117 s)::

   PASS  electrical   13 of 13 items passed, 2117 s
   SIGNOFF PARTIAL mvr_eco (not signed off): 1 passed

Worst slacks from the timing sessions' tables (func; shift gives the same hold at each corner)::

   r30   setup SS +6.4 ps, TT +125.9 ps, FF +192.0 ps; hold SS +16.6 ps, TT +14.7 ps, FF +4.0 ps
   r30m  setup SS +5.6 ps, TT +129.3 ps, FF +191.7 ps; hold SS +18.9 ps, TT +13.6 ps, FF +4.0 ps

Worst slew: r30 311.4 ps at SS (u_cdf/_30463_/A), 291.4 ps at FF; r30m 288.7 ps at SS (u_cdf/_49410_/A), 296.1 ps
at FF. The sign-off's figures: power at TT on the workload 108.6 mW in both (an estimate, the SRAMs' share resting on
their typical views); static drop 1.85% (12.9 mV) on the worst rail in both; register clock slew 55.2 ps and 53.1
ps; port register skew 57.2 ps and 55.8 ps; wire length 1,529,296 um and 1,538,818 um. runs/signoff.csv and
runs/signoff_eco.csv are these runs' records.

Own checks
----------

Base (``make check-final reset-check scan-shift``, beside the sign-off): the floorplan and scan check passes
(utilisation 56.81%, SLVT 17.7% of 177,893 cells with 145 RVT, chains of 3,369 flops, 0 pins misplaced, no signal
on M8/M9), the reset check passes, and all 8 chains shift (3,625 shift cycles, 2,092 s). The clock report on the
sign-off's parasitics::

   clock_report: SS core_clk at 26876 registers, insertion 444.6 to 576.5 ps (mean 506.7), skew 131.9 ps
   clock_report: FF core_clk at 26876 registers, insertion 276.5 to 363.1 ps (mean 314.9), skew 86.6 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

Masking revision (``make mask-own-checks``)::

   check_eco: pass moved: 10 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_38482_; u_cdf/_38485_
   check_eco: added 536 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass clock_wires: 4427 clock nets in the base, 4422 with the same wire, 5 leaves routed again for new flops, 0 changed
   check_eco: pass
   check_floorplan: pass utilization: 56.90% (cells 26183.4, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.7% of 178342 cells (LVT 146615, RVT 160), limit 28%
   check_floorplan: all checks pass on build/eco/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/eco/flow/final/mvr.v

The clock report on its sign-off's parasitics (``mask-clock-report``)::

   clock_report: SS core_clk at 26884 registers, insertion 439.0 to 574.5 ps (mean 502.8), skew 135.5 ps
   clock_report: FF core_clk at 26884 registers, insertion 273.0 to 359.5 ps (mean 312.7), skew 86.5 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The hand-off views of both revisions (``make views``, from each final database and its sign-off's parasitics, one
corner a session) pass their check::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

The first start of the masking revision's views, and its own checks beside its sign-off, ran its second clearing
stage again (285 s, the same result), since the stage's copy kept its input's date; the make rules now touch the
copy (commit 29ead5d).

Wall time
---------

``make signoff`` ran from 02:24 to 07:04 (16,828 s, 4 hours 40 minutes) and exited with 2, since the masking revision's sign-off ended SIGNOFF FAIL: the base's timing session, electrical fix and final
database 16 minutes, the masking revision 2 hours 14 minutes, the two sign-off runs side by side about 2 hours 7
minutes, and the clock reports after them. From an empty build folder the base's stages before its timing session
add about 2 hours 26 minutes (r29).

What it decided
---------------

- The ECO stage's hold at FF is the sign-off's once no RVT XOR2, XNOR2 or HAxp5 cell is in the database: +4.0 ps
  in both revisions at the stage and at sign-off.
- The clearing stage's resize mends r29m's slew miss: the worst slew at SS falls from 341.6 ps to 288.7 ps.
- The base's whole sign-off ends SIGNOFF OPEN with rtl alone open. The masking revision's ends SIGNOFF FAIL on the
  stale pending row; with the row removed its only open check is rtl.
- ``make signoff`` has not been run from an empty build folder.
