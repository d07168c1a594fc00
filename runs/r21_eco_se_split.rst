r21: the base's ECO stage with the scan enable leaves split and setup repaired on the guides
============================================================================================

Run r21 ran the base revision's ECO stage again on r17's stage 9 database, the base's detailed route since r17 (RTL of commit 4d2cbfe), with
flow/eco.tcl of commit 76fc3f1: every scan enable leaf of more than 40 SE pins split into strips on buffers of their
own ahead of the whole reroute (flow/se_split.tcl, as in the masking stage since r21m), and setup repaired once more
on the global route's parasitics. make ran the stage's three sessions (the first one and the detailed route on 14
threads, the timing session on 8) and the final views, GDS and pictures. Then the own checks and the check tests,
and the whole sign-off run (``signoff run signoff/mvr.toml -j 8 --record``, run by hand, with the masking
revision's timing session and own checks beside it), and the clock report on its parasitics.

Commit 869112c came after the run and changes only one log line of the stage: the run's first session logged
"6728 cells added or resized by the setup repair on the guides", a count that took in the fixed tap and boundary
cells; the repair resized one cell (RSZ-0051 below).

Why
---

r20's sign-off left 17 SE pins of the scan enable tree over the 320 ps slew limit at FF (worst 348.1 ps), on r17's
route. The tree that the placement stage builds has about 400 leaves of 40 to 90 SE pins on BUFx24 drivers, and the
ECO stage's whole reroute moves each leaf's worst pin by 36 ps (one standard deviation). Run r18 split the 19
slowest leaves, and 39 pins on other leaves went over. The masking revision's runs r21m and r22m split every leaf of
more than 40 SE pins and left no SE pin over; r22m also repaired setup on the guides, after r21m's reroute took
20.6 ps from one input path. This run puts both into the base's ECO stage.

The stage
---------

The first session took 841 s, the detailed route 2,164 s and the timing session 514 s::

   eco: 441 scan enable buffers added, leaves over 40 SE pins split
   [INFO RSZ-0038] Inserted 586 buffers in 333 nets.
   [INFO RSZ-0032] Inserted 324 hold buffers.
   eco: after the repair, timing 11_eco_repaired: SS setup 11.3 ps (TNS 0.0), hold 25.5 ps (TNS 0.0); FF setup 217.9 ps (TNS 0.0), hold 5.9 ps (TNS 0.0)
   eco: 4416 cells changed, 174161 nets unrouted and routed again globally
   eco: scan enable on the guides: 27568 SE pins, worst 206.0 ps, 0 over 224 ps (70% of the limit)
   eco: timing 11_eco_guides_before_repair: SS setup 29.2 ps (TNS 0.0), hold 9.5 ps (TNS 0.0); FF setup 217.7 ps (TNS 0.0), hold -12.0 ps (TNS -267.2)
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: timing 11_eco_guides: SS setup 30.1 ps (TNS 0.0), hold 9.5 ps (TNS 0.0); FF setup 217.7 ps (TNS 0.0), hold -12.0 ps (TNS -267.2)
   eco: routed in detail in 1982 s
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup 5.1 ps (TNS 0.0), hold 11.4 ps (TNS 0.0); FF setup 199.3 ps (TNS 0.0), hold -8.6 ps (TNS -170.8)
   eco_vt: round 1, 1 endpoints under 10.0 ps, 5 cells to SLVT
   eco_vt: 75 cells to LVT and 157 to RVT for hold, 4 launch flops one threshold slower; 1 swaps taken back for setup, 4 for hold or slew
   eco_vt: 8 of 9 slew drivers to SLVT, 0 pins over 320.0 ps left
   eco_vt: 9 register clock pins over 58.0 ps at SS, 1 of 1 leaf buffers to SLVT, 9 pins over left
   eco_vt: 38 register clock pins more than 55.0 ps after the mean at SS, 12 of 12 leaf buffers to SLVT, 11 left (mean 506.7 ps)
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 10.9 ps (TNS 0.0), hold 16.6 ps (TNS 0.0); FF setup 197.2 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

The guides read setup at SS with 29 ps to spare before the second repair, so that repair took one cell. The route
then took 25 ps from the guides' figure at SS, as in r22m (17 ps), and the post-route Vt swaps gave back 6 ps. The
slew drivers that the swaps took to SLVT are logic and clock gate outputs; no SE pin is among the pins within 5% of
the limit.

Own checks and check tests
--------------------------

::

   check_floorplan: pass utilization: 56.81% (cells 26128.5, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 17.7% of 177893 cells (LVT 146209, RVT 161), limit 28%
   check_floorplan: pass scan: 26965 scan flops, 0 plain flops , 0 SE pins off scan_en
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v

The check tests (``make reset-check-test scan-shift-test``) fail their bad inputs on r21's netlist, as they must::

   reset_check: FAIL a control output is unknown after reset
   scan_shift: FAIL chain 3: 3369 flops, inverting, 256 bits compared, 122 mismatches, 0 X, first error in cycle 3369, forward trace stops after 1684 flops, backward after 1685

The base's views (``make views``, on the sign-off's parasitics) were built from r21 and pass their check::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files

Sign-off
--------

106.5 minutes (1:46:27) at -j 8, 15.0 GB peak resident size, beside the masking revision's timing session, final
views and own checks; runs/signoff.csv is its record. The slew pending row had been removed before the run, on the
stage's figures (no pin over the limit). The verdict::

   SIGNOFF OPEN mvr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the report::

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.006371 ns, sym_data[12] to u_cdf/g_context[15].u_context/upward[0]$_DFF_P_/D
           hold/func/SS 0.016639 ns, hold/func/TT 0.014741 ns
           hold/func/FF: 0.001176 ns, g_lane[5].u_lane/g_context[13].u_entry.costs[8]$_DFF_P_/QN to g_lane[5].u_lane/look_comp_sum[0][8]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst u_cdf/_30463_/A 0.3114 ns (at most 0.32)
           slew/func/TT and FF: 0 pins over; worst eco_se_split_290/A 0.2794 and 0.2914 ns (the same in shift mode)
           capacitance: 0 pins over at every corner; worst u_nbr_scan/_19470_/Y 17.64 fF at FF (at most 23.04)
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.057192 ns (at most 0.0625), 0 of 1867 port registers over; slew/func/TT: 55.231 ps (at most 60)
   PASS  routing      0 of 178790 signal nets open, 0 shorts, 0 violations
   PASS  ir           drop/VDD 1.849 % (12.9 mV at g_bank[7].u_bank/u_ram), drop/VSS 1.5839 %
   PASS  power        108.6 mW at TT on the workload (an estimate: the SRAMs' share rests on their typical views)
   PASS  drc, lvs, equiv, gatesim, bench, coverage, mutants, placement, macros, grid, corners, crossings, sdc, goals and the rest
   OPEN  rtl          4 of 6 items passed
           registers: 4172 of 26475 registers' next states differ from the RTL (the naming fault, pending)
           macros: 256 of 2212 macro inputs differ from the RTL

The clock report on the sign-off's parasitics, after the run (``SPEF_DIR=build/signoff/mvr/parasitics make
clock-report``)::

   clock_report: SS core_clk at 26876 registers, insertion 444.6 to 576.5 ps (mean 506.7), skew 131.9 ps
   clock_report: FF core_clk at 26876 registers, insertion 276.5 to 363.1 ps (mean 314.9), skew 86.6 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r20
     - r21
   * - setup at SS (ps)
     - +8.1
     - +6.4
   * - hold at SS / TT / FF (ps)
     - +18.4 / +13.7 / +4.0
     - +16.6 / +14.7 / +1.2
   * - pins over the slew limit at FF
     - 17 SE pins, worst 348.1 ps
     - none, worst 291.4 ps (a split buffer's input)
   * - core_clk port register skew at SS (ps)
     - 59.1
     - 57.2
   * - register clock slew at TT, worst (ps)
     - 51.8
     - 55.2
   * - static drop, VDD / VSS
     - 1.85% / 1.58%
     - 1.85% / 1.58%
   * - power at TT on the workload (mW)
     - 108.56
     - 108.58 (an estimate)
   * - cells placed (sign-off), cell area (um2)
     - 177,462, 25,744
     - 177,893, 25,933

What it decided
---------------

- SE slew is closed in the base: no pin over the limit at any corner in either mode (r20: 17 at FF), and its
  pending row stays removed. The base's only open check is rtl, the naming fault, open after three attempts.
- The split stays in the base's ECO stage, with the setup repair on the guides; the ECO stage now builds the scan
  enable leaves that the masking stage used to split itself, so the masking stage on r21 adds no split buffer.
- Setup and hold stay met, with less margin than r20: +6.4 ps at SS and +1.2 ps at FF. The route took 25 ps of setup
  from the guides' figure at SS; the margins of the ECO stage's repairs are not changed in this run.
- The masking revision is built again on r21's database (run r23m).

.. image:: img/r21_final_clock.png
   :width: 600

.. image:: img/r21_final_layout.png
   :width: 600
