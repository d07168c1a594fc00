r13m: the masking revision's layout on r13, and its whole sign-off run
=====================================================================

Run r13m built the reference masking revision on run r13's routed database with the masking stage of commit 3c0e06e
(flow/mask.tcl, then the base's flow/eco_route.tcl and flow/eco_timing.tcl), its final views, and ran its whole
sign-off from the patched copy (``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 8 --record`` in
build/eco/src) beside run r14's timing checks, with the revision's own checks.

ECO stage
---------

The netlist patch (scripts/eco_patch.py) is the same as on r12: 182 cells and 8 flops on 31 endpoints. The first
session (repair, placement, global route) took 513 s, the detailed route 2,211 s on 14 threads (31 GB peak, after
the base's sign-off run had ended), and the timing session 189 s::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 6 existing instances moved after repair
   [INFO RSZ-0038] Inserted 123 buffers in 104 nets.
   [INFO RSZ-0032] Inserted 326 hold buffers.
   mask: 683 cells changed, 2898 nets changed
   mask: stored pin access cleared on 179887 instances
   mask: routed in detail in 2021 s
   mask: 0 nets with two or more pins have no wires
   mask 11_eco: 0 router markers left
   mask: 302663 router patches in the routed wires
   mask: after, timing mask_11_eco: SS setup 1.0 ps (TNS 0.0), hold 6.9 ps (TNS 0.0); FF setup 239.2 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)
   eco_vt: 27 cells swapped to SLVT, 0 taken back for hold, SLVT 18.6% of 173799 cells
   eco_vt: hold round 1, 4 endpoints under 4.0 ps, 0 cells to LVT
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 5.8 ps (TNS 0.0), hold 6.9 ps (TNS 0.0); FF setup 239.2 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)

The revision's own check against r13's database (``make eco-check``)::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 6 existing cells moved, at most 300: u_cdf/_38455_; u_cdf/_38469_; u_cdf/u_snap2/_414_; u_cdf/u_snap3/_302_
   check_eco: added 631 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass

Of the 13 flops counted as added, 8 are the patch's own (REF_MASK and the flag of a waiting write) and 5 are base
registers whose next state the patch changes (u_cdf/_50581_ and _50582_, u_desc/_5991_, _5992_ and rd_en), which
the patch pairs with the patched synthesis' registers and renames. The 631 added cells are counted by name against
r13's database: the patch's cells and the repair's buffers and hold buffers. The patch has more
gates (182) and one flop more than the plan's about 130 gates and seven flops: the extra flop holds a write that
waits for a cycle with no bank read.

The reset check (``reset_check: pass``), the scan shift of all eight chains (3,370 flops each, non-inverting from
scan_in to scan_out, 256 bits each, no mismatch and no X) and the clock report on the sign-off's parasitics pass::

   clock_report: SS core_clk at 26884 registers, insertion 459.2 to 581.9 ps (mean 506.6), skew 122.6 ps
   clock_report: FF core_clk at 26884 registers, insertion 286.9 to 360.4 ps (mean 315.2), skew 73.5 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

.. image:: img/r13m_final_layout.png
   :width: 600

Sign-off
--------

The whole run took 94 minutes on 8 jobs (08:25 to 09:59), beside run r14's timing checks and the views. Its verdict
line::

   SIGNOFF FAIL mvr_eco (not signed off): 22 passed; failed: frozen, slack, electrical; open: rtl, ir, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, bench, design, coverage, equiv, gatesim, mutants, crossings, drc, placement, lvs, parasitics, corners, grid, power, exceptions, constrained, sdc, macros, routing, goals
     - pass; gatesim runs the patched bench, the masking run included, on the revision's final netlist; goals: cells_moved 6 (at most 300), cells_added 644 (recorded), 15 cycles a block and 28 cycles of latency with and without a mask
   * - frozen
     - fail: 10 changes in the clock tree beyond the 8 new flops, which are the five base registers that the patch renames (u_cdf/_50581_ and _50582_ to _51658_ and _51657_, u_desc/_5991_ and _5992_ to _6003_ and _6004_, rd_en to rd_valid), each removed and added on its leaf. They were added to the except list with their reason; the frozen check then ran alone (see below)
   * - slack
     - setup met at every corner (+19.0 ps at SS) and hold met at every corner (+1.3 ps); failed only because the pending hold row had nothing left to excuse, and the row was removed
   * - electrical
     - fail: 115 pins over the slew limit at SS (61 at TT, 81 at FF), worst 997 ps at SS on mask_cell_320/A2, and one pin over the capacitance limit, _0817_/Y at 63.2 fF against 46.08 fF. _0817_ is an INVx1 that drives net reg_addr[0], to which the patch connects its cells: 35 pins over x 88.6 to 196.7 um and y 11.1 to 89.6 um. The stage's repair reads the base's SPEF file, in which the patch's new connections have no wire, so it saw no load to repair. The stage is to estimate the new connections' wires before its repair
   * - clocks
     - open: 18 of 26,974 register clock pins over 60 ps at TT, worst 66.7 ps (base r13: 11, worst 68.6 ps)
   * - ir
     - open: VDD 2.12% (14.8 mV) at bank 7, as the base
   * - rtl
     - open: 4,173 of 26,480 registers and 256 macro inputs, the base's naming fault
   * - lock, antenna, rebuilt, levels, faults, record
     - not applicable (lock: the patched copy has no locked files to compare; record: 19 figures written, committed as runs/signoff_eco.csv)

Figures of the run: 108.4 mW at TT on the workload (an estimate, as in the base), 173,799 placed cells with 25,431.0
um2 of cell area, 1,523,616 um of wire and 2,039,738 vias, 154,582 cells after the patched synthesis.

With the five renamed registers in the except list, ``signoff run signoff/mvr_eco.toml --only frozen -j 4 --out
build/signoff/r13m_frozen`` in the patched copy passed::

   PASS  frozen       7 of 7 items passed, 249 s
           note: clock_tree: frozen.except allows 18 changes

The revision's views (``make views VIEWS_DIR=build/views_eco VIEWS_DB=build/eco/flow/final/mvr.odb
VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``) were built
from this run, and their check passed (697 ports, 11 view files).
