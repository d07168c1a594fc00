r17m: the masking revision on r17, with the Vt swaps' cell lookup fixed
=======================================================================

Run r17m built the reference masking revision on run r17's routed database (build/flow/11_eco.odb of r17) with the
masking stage of commit fdace02: flow/mask.tcl of commit ee8c47f, then the base's flow/eco_route.tcl and
flow/eco_timing.tcl, with flow/eco_vt.tcl as in fdace02 but for its base-only section on register clock arrival,
which was added after this stage ran and does not act on the revision. Then its final views, its whole sign-off
from the patched copy (``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 8 --record`` in build/eco/src),
alone on the machine apart from the revision's own checks and, for its first 13 minutes, the base's ECO global
route of run r19.

Why
---

The revision was last built on r16 (run r16m). Run r17 rebuilt the base from the grid stage, with a denser macro
grid and a rebuilt clock tree, so the revision had to be built again on it.

ECO stage
---------

The netlist patch is the same as on r13, r15 and r16: 182 cells and 8 flops on 31 endpoints. The patched synthesis
took 280 s, the first session 681 s, the detailed route 2,384 s on 14 threads and the timing session 252 s::

   mask: before, timing mask_before: SS setup 11.3 ps (TNS 0.0), hold 14.0 ps (TNS 0.0); FF setup 187.1 ps (TNS 0.0), hold -3.1 ps (TNS -39.5)
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 2021 nets of the patch estimated as placed; 149 slew and capacitance pins over before the repair
   [INFO RSZ-0034] Found 158 slew violations.
   [INFO RSZ-0038] Inserted 221 buffers in 149 nets.
   [INFO RSZ-0032] Inserted 446 hold buffers.
   mask: 8 existing instances moved after repair
   mask: 177955 nets unrouted and routed again globally
   mask: routed in detail in 2189 s
   mask 11_eco: 0 router markers left
   mask: after, timing mask_11_eco: SS setup -0.6 ps (TNS -0.6), hold 18.4 ps (TNS 0.0); FF setup 205.9 ps (TNS 0.0), hold -3.1 ps (TNS -7.2)
   eco_vt: round 1, 2 endpoints under 10.0 ps, 4 cells to SLVT
   eco_vt: 6 cells to LVT for hold, 0 left in SLVT for setup
   eco_vt: 7 of 8 slew drivers to SLVT, 45 pins over 320.0 ps left
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 12.1 ps (TNS 0.0), hold 18.4 ps (TNS 0.0); FF setup 201.8 ps (TNS 0.0), hold -2.1 ps (TNS -4.1)

The revision starts from r17's database, which misses FF hold on 29 endpoints (the base's sign-off figure, which
the stage's timing on its own extraction repeats: -3.1 ps, TNS -39.5 ps). The stage's hold repair mends those too,
with its margin, so it inserted 446 hold buffers where r16m, on a base that met hold, inserted 84; the count of
added cells below rests mostly on them. The stage's report of the routed wires (reports/11_eco_electrical.txt,
before the swaps) holds 44 pins over 320 ps, 43 of them SE pins, worst 345.2 ps at
g_lane[5].u_lane/g_context[20].u_entry.costs[57]/SE.

The revision's own check against r17's database (``make eco-check``)::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 8 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_38485_; u_cdf/_49685_
   check_eco: added 849 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass

The 13 flops counted as added are the patch's 8 and the 5 base registers that it renames, as in r13m to r16m. The
reset check (``reset_check: pass``) and the scan shift of all eight chains (3,370 flops each, non-inverting, 256
bits compared, no mismatch and no X) pass on the revision's netlist.

.. image:: img/r17m_final_layout.png
   :width: 600

Sign-off
--------

The whole run took 95 minutes at ``-j 8`` (largest process 19.7 GB), with the revision's own checks beside it and,
for its first 13 minutes, the base's ECO global route of run r19. It is the revision's first whole run since r15m
that reached every check::

   SIGNOFF FAIL mvr_eco (not signed off): 23 passed; failed: ir, slack, clocks; open: rtl, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  size, structure, bench, design, coverage, frozen (7 of 7), equiv, gatesim (24 of 24), mutants, crossings, drc, lvs,
         grid, placement, parasitics, corners, power, exceptions, constrained, sdc, macros, routing (6 of 6), goals (7 of 7)
   FAIL  ir           2 of 3 items passed
           drop/VDD 1.8491% (12.9 mV at g_bank[7].u_bank/u_ram), drop/VSS 1.5837% (11.1 mV at g_bank[0].u_bank/u_ram): both pass
           fail pending/drop/*: nothing fails under the pending row mvr_eco:ir:drop/*: remove the row
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.00208 ns (at least 0), u_nbr_scan/fill_used[38]$_DFF_P_/QN to u_nbr_scan/g_read_list[2].used_n[6]$_DFF_P_/D; 4 of 56015 endpoints miss, by 0.004079 ns in all
           fail hold/shift/FF: the same
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.068161 ns (at most 0.0625), u_cdf/g_context[20].u_context/upward[3]$_DFF_P_/CLK at 0.5728, mean 0.5047; 15 of 1867 port registers over
   OPEN  electrical   9 of 13 items passed
           slew/func/SS: 0 pins over, worst 0.3158 ns
           fail slew/func/TT: 9 pins over; fail slew/func/FF: 44 pins over; worst g_lane[5].u_lane/g_context[20].u_entry.costs[57]$_DFF_P_/SE 0.3444 ns (at most 0.32)
           (the same in shift mode; capacitance passes at every corner)
   OPEN  rtl          4 of 6 items passed (4,134 of 26,555 registers and 256 macro inputs)

The goals passed: cells_moved 8 (at most 300), the bench's 15 cycles a block and 28 cycles of latency with a mask
set and with none. The figures are in runs/signoff_eco.csv (19 figures of this run's record; the file held r15m's
before).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r16m (on r16)
     - r17m (on r17)
   * - setup at SS (ps)
     - +6.6
     - +11.2
   * - hold at FF (ps)
     - +1.8
     - -2.1 on 4 endpoints
   * - pins over the slew limit at FF
     - 20 SE pins, worst 396.5 ps
     - 44 SE pins, worst 344.4 ps
   * - core_clk port register skew at SS (ps)
     - met
     - 68.2 (limit 62.5; the base r17: 67.6)
   * - static drop, VDD / VSS
     - 2.12% / passes
     - 1.85% / 1.58%
   * - power at TT on the workload (mW)
     - not written
     - 108.6 (power_mw 108.593)

The own clock report on the run's parasitics (``CHECK_DB=build/eco/flow/final/mvr.odb
SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``, scripts/clock_report.tcl)::

   clock_report: SS core_clk at 26884 registers, insertion 441.9 to 580.7 ps (mean 504.7), skew 138.8 ps
   clock_report: FF core_clk at 26884 registers, insertion 274.3 to 366.9 ps (mean 313.6), skew 92.6 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The revision's views (``make views VIEWS_DIR=build/views_eco VIEWS_DB=build/eco/flow/final/mvr.odb
VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``) were built
from r17m's final database and the run's parasitics::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

What it decided
---------------

- IR drop is closed in the revision, on r17's grid: the ir pending row is removed.
- The revision now carries the base's port register skew, through the clock tree that [frozen] keeps, and a hold
  miss of its own after its whole reroute: 4 endpoints at FF, all flop-to-flop copies in the neighbour scan whose
  only cells are LVT hold buffers, which the swaps (SLVT back to LVT) cannot slow further. Both have pending rows.
- Slew on the scan enable tree is left as in r16m: fewer pins at SS and TT, more at FF. The remedy is at the base's
  placement, where the tree is built (see the pending row).
- The Vt swaps of the revision's timing session now reach cells under array instances (commit fdace02; up to r18
  the lookup by the timer's name found only cells at the top level): 4 cells went to SLVT for setup and 6 to LVT for
  hold. The 4 endpoints left at FF have only LVT hold buffers on their paths.
