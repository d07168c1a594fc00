r25: the base rebuilt from a clean checkout by the committed flow
=================================================================

Run r25 built the base revision from an empty build folder with ``make eco``, then ``make final`` and the own checks
``make check-final reset-check scan-shift`` (RTL of commit 4d2cbfe, flow of commit f8ca291, 8 threads for the
stages and 14 for the routes), on a machine that had lost the earlier build folder. It is the database on which the
masking revision r25m is built (runs/r25m_masking_clock_kept.rst). Its whole sign-off was not run (see Own checks). Only the sign-off's extraction ran on it (``signoff run
signoff/mvr.toml --only parasitics``), for the clock report and the hand-off views.

Stage times
-----------

Synthesis 262 s, scan 7 s, floorplan 7 s, power grid 7 s, global placement 192 s, repair 114 s, placement 20 s,
clock tree 650 s, global route 914 s, detailed route 2,748 s (14 threads), the ECO stage's first session 1,025 s,
its detailed route 2,588 s (14 threads) and its timing session 889 s, the final database 40 s: 2 hours 38 minutes
from synthesis to the final database.

Against r21
-----------

r21 is r17's layout with the ECO stage run again at commit 76fc3f1. The stages up to the detailed route have not
changed since r17 (commit 9d36837), and the ECO stage's scripts have changed since 76fc3f1 only in a log count and
in the masking revision's branches. r25's clock tree stage gives r17's figures to the picosecond::

   clock 7_cts: core_clk at 26876 registers, SS insertion 449.2 to 578.6 ps (mean 523.3), skew 129.4 ps, FF insertion 281.9 to 372.7 ps (mean 326.3), skew 90.8 ps

but its ECO stage differs from r21's from its first figures on, so the route it starts from is not r17's::

   eco: 66 register clock pins over 55.0 ps at SS, 9 leaves split (r17: 67 pins, 10 leaves)
   eco: after the repair, timing 11_eco_repaired: SS setup 21.5 ps (TNS 0.0), hold 25.9 ps (TNS 0.0); FF setup 227.1 ps (TNS 0.0), hold 6.7 ps (TNS 0.0)
   eco: 4383 cells changed, 174157 nets unrouted and routed again globally (r21: 4416 and 174161)
   eco: timing 11_eco_guides: SS setup 30.6 ps (TNS 0.0), hold 8.5 ps (TNS 0.0); FF setup 232.0 ps (TNS 0.0), hold -12.1 ps (TNS -292.1)
   eco: routed in detail in 2380 s
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup 4.6 ps (TNS 0.0), hold 6.6 ps (TNS 0.0); FF setup 211.0 ps (TNS 0.0), hold -11.4 ps (TNS -296.0)
   eco_vt: 94 cells to LVT and 260 to RVT for hold, 25 launch flops one threshold slower; 1 swaps taken back for setup, 6 for hold or slew
   eco_vt: 4 of 4 slew drivers to SLVT, 0 pins over 320.0 ps left
   eco_vt: 50 register clock pins more than 55.0 ps after the mean at SS, 12 of 13 leaf buffers to SLVT, 18 left (mean 505.2 ps)
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 11.9 ps (TNS 0.0), hold 16.6 ps (TNS 0.0); FF setup 211.0 ps (TNS 0.0), hold 2.2 ps (TNS 0.0)

The stage 9 database of r17 no longer exists, so where the two first part cannot be told; the ECO stage's first
figures already differ. r25 is therefore a layout of its own, with the stage's figures close to r21's (SS setup
+11.9 ps against +10.9 ps, FF hold +2.2 ps against +4.0 ps on the stage's own extraction). The base's figures in the
README and the integration notes stay r21's, whose whole sign-off ran.

Own checks
----------

::

   check_floorplan: pass utilization: 56.80% (cells 26124.1, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass pins: 0 misplaced
   check_floorplan: pass layers: signals to M7, M8/M9 mesh on both supplies: 1, signal nets on M8/M9: 0
   check_floorplan: pass vt: SLVT 17.7% of 177848 cells (LVT 146057, RVT 285), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: compile 19 s, simulation 1987 s, 3625 shift cycles
   scan_shift: all 8 chains shift on build/flow/final/mvr.v

The clock report on the parasitics of the sign-off's extraction (``signoff run signoff/mvr.toml --only parasitics
--out build/signoff/base_par``, 41 minutes with its timing sessions at -j 2, then ``SPEF_DIR=build/signoff/base_par/parasitics
make clock-report``)::

   clock_report: SS core_clk at 26876 registers, insertion 443.1 to 577.1 ps (mean 505.2), skew 134.0 ps
   clock_report: FF core_clk at 26876 registers, insertion 275.7 to 360.8 ps (mean 314.2), skew 85.1 ps
   clock_report: u_cdf/u_snap1/u_ram/clk               791 flops, SS pin 406.1 ps, ahead by 120.3 ps, FF pin 243.2 ps, ahead by 82.4 ps
   clock_report: g_bank\[6\].u_bank/u_ram/wclk         425 flops, SS pin 462.2 ps, ahead by 62.9 ps, FF pin 298.7 ps, ahead by 28.2 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

(r21: SS 444.6 to 576.5 ps, mean 506.7 ps; FF 276.5 to 363.1 ps.)

The hand-off views on the same parasitics (``make views VIEWS_SPEF_DIR=build/signoff/base_par/parasitics``, 18
minutes)::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

Each interface's worst input setup and output delay in mvr_SS.lib and mvr_FF.lib, from the core_clk or hclk pin,
outputs at the 5.76 fF table point, read with a short script outside the repository (the integration notes'
port table)::

   interface  SS setup, output             FF setup, output
   ms_*       -120.0 ps, 971.2 ps          -71.4 ps, 618.6 ps
   nb_*       -26.6 ps, 1,050.9 ps         -53.8 ps, 672.9 ps
   sym_*      -11.9 ps, 1,033.6 ps         +8.0 ps, 648.8 ps
   res_*      +14.1 ps, 835.2 ps           -41.0 ps, 501.9 ps
   AHB-Lite   369.7 ps, 363.2 ps           197.7 ps, 192.4 ps

Of the inputs, 240 of the 257 ms_* pins, 114 of the 129 nb_* pins and 14 of the 65 sym_* pins carry a setup arc in
the SS model; the views' writer gives no arc to an input that reaches no register. sym_data bits 63:13 are reserved
and ignored (Interface of mvr, Symbol record); the ms_* and nb_* pins without an arc were not looked into. The whole sign-off was started on r25 at -j 12 and
stopped after a minute, to leave the machine's memory to the masking revision's third detailed route
(runs/r25m_masking_clock_kept.rst); it was not run again in the session.

What it decided
---------------

- The committed flow rebuilds the base from a clean checkout through the final database in 2 hours 38
  minutes, with no router marker and timing met on the stage's own extraction.
- The rebuild is a layout of its own, not r21's; the masking revision r25m is built on it, and its whole sign-off
  judges r25m against r25 ([frozen], ``make eco-check``).
- r25's whole sign-off ran later and was stopped before its end (below).

Sign-off run (stopped)
----------------------

``make -o build/flow/11_eco.odb -o build/flow/final/mvr.odb -o build/flow/final/mvr.gds -o
build/flow/reports/10_final_layout.png SIGNOFF_JOBS=6 signoff-base`` ran ``signoff run signoff/mvr.toml -j 6
--record`` on r25's final database beside the masking revision's sign-off (run r26m). Its own checks, run by a
second make that gets none of the first one's -o options, found the base's ECO route older than
flow/eco_route.tcl (changed after r25 only in the kept-clock branch, which the base does not take) and started
that route again; it was stopped before it wrote a database (it rewrote the route's log). A memory watch outside
the repository stopped the sign-off run 77 minutes in, during its timing audit, when the machine had under 2.5 GB
left, so the run has no verdict, no report and no record (runs/signoff.csv stays r21's). The checks that had
reported::

   PASS  lock, size, design, bench (15 of 15), structure, coverage, equiv, gatesim (22 of 22), mutants, crossings,
         lvs (7 of 7), drc (3 of 3), grid, power, placement, ir, electrical (13 of 13), parasitics, corners, macros
   OPEN  rtl          4 of 6 items passed (4,191 of 26,441 registers and 256 macro inputs, the naming fault)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000275 ns (at least 0), g_lane[5].u_lane/g_context[13].u_entry.costs[8]$_DFF_P_/QN to g_lane[5].u_lane/look_comp_sum[0][8]$_DFF_P_/D; 1 of 55999 endpoints miss, by 0.000275 ns in all
         fail hold/shift/FF: the same path, 1 of 56000 endpoints

So the committed flow's base misses hold at FF by 0.3 ps on one endpoint on the sign-off's parasitics, where the
stage's own extraction read +2.2 ps; r21, the base with a whole sign-off, met hold (+1.2 ps at FF). The design
review lists it (W9). Not reached before the stop: the timing audit and the checks after it.

.. image:: img/r25_final_layout.png
