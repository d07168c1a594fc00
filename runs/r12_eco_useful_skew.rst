r12: ECO stage with useful skew and r10's margins, and the whole sign-off run
============================================================================

Run r12 ran the ECO stage of commit f77c45f on r08's routed database (RTL of commit 4d2cbfe): the repair with 20%
slew and capacitance margins, 20 ps setup and 8 ps hold, useful skew on the registers captured well before their
launch (flow/eco_skew.tcl), a new global route, and the detailed route in a session of its own (flow/eco_route.tcl).
It then built the final views and ran the whole sign-off (``signoff run signoff/mvr.toml -j 12 --record``) with the
own checks beside it and the clock report on the sign-off's parasitics. The sign-off run was stopped after 94 minutes,
at the end of the working session, before its routing, levels, goals and faults checks; it has no verdict line.

The detailed-route session stopped after the fill with STA-0341 (incomplete command), because flow/eco_route.tcl was
edited (commit ac8e6ab, the stack count) while the session was still reading it. The routed and filled database had
been written. The rest of the committed script (markers, extraction, timing, Vt swaps, write) ran on it in a session
of its own, from the same script text, so the database equals what the stage gives. The stack count printed by the
routing session (0) is the old count, which missed the stacks (see run r11).

ECO stage
---------

::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 217.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   [INFO RSZ-0034] Found 402 slew violations.
   [INFO RSZ-0038] Inserted 561 buffers in 343 nets.
   eco_skew: u_cdf/picked_q[10]$_DFFE_PP_ setup -49.5 ps, capture 57.7 ps before launch, output setup 609.5 ps, hold 51.7 ps
   eco_skew: u_cdf/picked_q[13]$_DFFE_PP_ setup -38.1 ps, capture 37.5 ps before launch, output setup 557.4 ps, hold 45.1 ps
   eco_skew: u_nbr_scan/u_hit_any[0]$_DFF_P_ setup -20.0 ps, capture 42.8 ps before launch, output setup 315.7 ps, hold 74.0 ps
   eco_skew: u_nbr_scan/u_hit[12]$_DFF_P_ setup 11.2 ps, capture 40.2 ps before launch, output setup 468.1 ps, hold 62.6 ps
   eco_skew: u_nbr_scan/u_hit[14]$_DFF_P_ setup 14.0 ps, capture 40.3 ps before launch, output setup 489.3 ps, hold 51.5 ps
   eco_skew: 8 buffers on 4 leaves; of 127 endpoints under 20.0 ps, 5 captured 30.0 ps or more before launch
   [INFO RSZ-0051] Resized 66 instances: 32 up, 0 up match, 0 down, 34 VT
   [INFO RSZ-0032] Inserted 429 hold buffers.
   eco: 1126 cells changed, 172858 nets unrouted and routed again globally
   eco: routed in detail in 2567 s
   eco: 0 nets with two or more pins have no wires
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup -5.2 ps (TNS -5.4), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)
   eco_vt: 13 cells swapped to SLVT, 0 taken back for hold, SLVT 18.5% of 173255 cells
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 13.7 ps (TNS 0.0), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)

The first session took 599 s, the detailed route 2,567 s on 14 threads (beside the sign-off's drc and lvs checks of
run r11 for its first 20 minutes). The useful skew moved the clock of five registers by two BUFx2 each; the worst
path of r06 to r10 (context record to u_cdf/picked_q[13]) is no longer among the failing ones. Setup at SS is met in
the stage's own timing after the Vt swaps, with 13.7 ps to spare. Hold at FF misses by 5.3 ps on scan paths, as in
r10: the repair leaves 8 ps, and the reroute takes 13 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, placement, crossings, equiv, mutants, gatesim, grid, power, parasitics, corners, macros, exceptions, constrained, sdc
     - pass
   * - slack
     - fail: setup met at SS (+13.7 ps), TT (+172.8 ps) and FF (+241.5 ps) in func and shift, so the setup pending row is removed; hold -7.3 ps at FF on 7 of 56,000 endpoints (TNS -21 ps) and -1.9 ps at TT on one, worst sym_data[6] to u_cdf/g_context[62].u_context.selected
   * - electrical
     - open: 30 pins over 320 ps at FF, worst 332.6 ps on SE pins of u_cdf/u_snap1/rdata; none at SS or TT; no capacitance miss
   * - clocks
     - open: 11 of 26,966 register clock pins over 60 ps at TT, worst 68.6 ps at u_cdf/g_context[63].u_context.upward
   * - ir
     - open: VDD 2.12% (14.8 mV) at g_bank[7].u_bank/u_ram (137.948, 157.056 um), beside the inner corner of the L; VSS 1.93% (13.5 mV) passes
   * - drc
     - open: 35 M2 wire ends missing from the GDS; V1.M2.EN.2 (42,555), M3.S.6 (4,055), M2.S.6 (741), V1.S.3 (20), M4.S.2 (6) and M2.S.2 (2) in the 169 sampled windows
   * - lvs
     - open: the same 35 M2 wire ends (gds/wires)
   * - rtl
     - open: the naming fault, as in r10
   * - routing, levels, goals, faults
     - not reached: the run was stopped after 94 minutes at the end of the working session, so it has no verdict line and wrote no record

The hold misses at FF are input port paths from sym_data[6] into three CDF contexts, u_desc's queue scan path and one
context record to a lane cost entry. Setup at SS equals the ECO stage's own figure to 0.1 ps.

Own checks
----------

::

   check_floorplan: pass utilization: 55.90% (cells 25582.5, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 18.5% of 173255 cells (LVT 141119, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v
   clock_report: SS core_clk at 26876 registers, insertion 454.0 to 582.9 ps (mean 504.6), skew 128.9 ps
   clock_report: FF core_clk at 26876 registers, insertion 284.5 to 361.5 ps (mean 313.9), skew 77.0 ps
   clock_report: u_cdf/u_snap1/u_ram/clk               791 flops, SS pin 434.5 ps, ahead by 87.5 ps, FF pin 250.9 ps, ahead by 73.5 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb
   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib

The skew at SS rose from 112.5 ps (r10) to 128.9 ps, because the registers clocked later on purpose are counted
too. The views (GDS, LEF abstract, Liberty at SS and FF written one corner a session, netlists, SPEF, SDC per mode)
were built from r12 with ``make views``, and their check passed.

Masking revision on r12
-----------------------

The masking stage (flow/mask.tcl) ran on r12's database up to the global route, beside the sign-off run, in 581 s:

::

   mask: patch of 182 cells and 8 flops on 31 endpoints
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 2 existing instances moved after placement
   mask: 6 existing instances moved after repair
   [INFO RSZ-0038] Inserted 123 buffers in 104 nets.
   [INFO RSZ-0032] Inserted 326 hold buffers.
   mask: 683 cells changed, 2898 nets changed

Its detailed route was not run: it needs 25 to 31 GB, and the base's sign-off run held 11 to 20 GB of the machine's 47.

.. image:: img/r12_final_layout.png
   :width: 600

.. image:: img/r12_final_clock.png
   :width: 600
