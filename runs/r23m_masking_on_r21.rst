r23m: the masking revision on run r21
=====================================

Run r23m built the masking revision on run r21's ECO stage database with the masking stage of commit 566380d (as
r22m): flow/mask.tcl, then the base's flow/eco_route.tcl and flow/eco_timing.tcl. The three stages were run by hand
with the make rules' commands and thread counts (14 threads for the first session and the detailed route, 8 for the
timing session), since a make of the revision would have run the patched synthesis again; the final views, GDS and
pictures came from ``make -o build/eco/flow/11_eco.odb mask-final``. The first session ran beside r21's final views,
the timing session, final views and own checks beside r21's sign-off. Then its whole sign-off from the patched copy
(``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 8 --record`` in build/eco/src), with a CI run on a
clean clone beside it.

Why
---

The base is now r21, whose ECO stage splits the scan enable leaves itself; r22m was built on r20. The revision is
built again on the base it ships with.

ECO stage
---------

The first session took 831 s, the detailed route 2,493 s on 14 threads and the timing session 345 s::

   mask: before, timing mask_before: SS setup 10.9 ps (TNS 0.0), hold 16.6 ps (TNS 0.0); FF setup 197.2 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: 0 scan enable buffers added, leaves over 40 SE pins split; 0 such leaves have no buffer driver ()
   mask: 2021 nets of the patch estimated as placed; 132 slew and capacitance pins over before the repair
   [INFO RSZ-0038] Inserted 227 buffers in 129 nets.
   [INFO RSZ-0032] Inserted 125 hold buffers.
   mask: 8 existing instances moved after repair
   mask: scan enable on the guides: 27576 SE pins, worst 206.0 ps, 0 over 224 ps (70% of the limit)
   mask: timing mask_guides_before_repair: SS setup -0.4 ps (TNS -0.4), hold 18.3 ps (TNS 0.0); FF setup 214.2 ps (TNS 0.0), hold -4.3 ps (TNS -20.5)
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
   mask: 8 existing instances moved after the setup repair on the guides
   mask: timing mask_guides: SS setup 30.7 ps (TNS 0.0), hold 18.3 ps (TNS 0.0); FF setup 216.6 ps (TNS 0.0), hold -4.3 ps (TNS -20.5)
   mask: routed in detail in 2270 s
   mask 11_eco: 0 router markers left
   mask: after, timing mask_11_eco: SS setup 7.9 ps (TNS 0.0), hold 12.2 ps (TNS 0.0); FF setup 194.8 ps (TNS 0.0), hold -5.5 ps (TNS -13.8)
   eco_vt: round 1, 6 endpoints under 10.0 ps, 12 cells to SLVT
   eco_vt: 4 cells to LVT and 27 to RVT for hold, 2 launch flops one threshold slower; 2 swaps taken back for setup, 0 for hold or slew
   eco_vt: 0 of 1 slew drivers to SLVT, 3 pins over 320.0 ps left
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 12.9 ps (TNS 0.0), hold 22.5 ps (TNS 0.0); FF setup 194.8 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

The base's leaves are already split, so the stage adds no scan enable buffer. The three pins over the slew limit
after the route (stage report 11_eco_electrical.txt)::

   u_nbr_scan/_27591_/C2                 320.00  324.90   -4.90 (VIOLATED)
   u_nbr_scan/_27557_/C2                 320.00  324.84   -4.84 (VIOLATED)
   u_nbr_scan/_27500_/C2                 320.00  323.08   -3.08 (VIOLATED)

They are C2 inputs of OA222 cells on net u_nbr_scan/_11590_, which an SLVT BUFx2 (u_nbr_scan/_27394_) drives to 10
loads over a box of about 40 by 58 um. The net is not in the patch. Probes of its slew, with the stages' own
parasitics (build/probe/slew, not committed)::

   r21, routed (its stage SPEF):   29.1 fF of wire, far pins 228.0 ps
   r23m, guides:                   26.8 fF of wire, far pins 252.0 ps
   r23m, routed (its stage SPEF):  32.9 fF of wire, far pins 324.9 ps

So the revision's whole reroute gave an untouched net a slower wire than both the base's route and its own guides;
the timing session cannot speed the driver, which is SLVT already. The same guides read u_cost_pipe/_1137_/A at
354.9 ps, a pin that is under the limit when routed, so a repair on the guides would chase the wrong pins.

Own checks
----------

Run by hand with the commands of ``make mask-own-checks`` beside r21's sign-off::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 8 existing cells moved, at most 300: _0789_; _0790_; u_cdf/_38482_; u_cdf/_38485_
   check_eco: added 535 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass
   reset_check: pass
   scan_shift: all 8 chains shift on build/eco/flow/final/mvr.v

Whole sign-off
--------------

105.5 minutes (1:45:31) at -j 8, 20.0 GB peak resident size; runs/signoff_eco.csv is its record. The revision's
slew pending row was added before the run, on the stage's figures. The verdict::

   SIGNOFF OPEN mvr_eco (not signed off): 26 passed; open: rtl, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

From the report::

   OPEN  electrical   11 of 13 items passed
           slew/func/SS and slew/shift/SS: 3 pins over; worst u_nbr_scan/_27591_/C2 0.3249 ns, u_nbr_scan/_27557_/C2 0.3248 ns (at most 0.32) (pending)
           slew/func/TT: 0 pins over, worst u_nbr_scan/_27591_/C2 0.2827 ns; slew/func/FF: 0 pins over, worst eco_se_split_290/A 0.2767 ns
           capacitance: 0 pins over at every corner
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.009932 ns, sym_data[11] to u_cdf/g_context[8].u_context.upward$_DFF_P_/D
           hold/func/SS 0.022521 ns, hold/func/TT 0.01378 ns, hold/func/FF 0.001658 ns
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/core_clk 57.7 ps (at most 62.5), 0 of 1867 port registers over; slew/func/TT 53.3 ps (at most 60)
   PASS  frozen       7 of 7 items passed     pins, pin order, outline, clock tree, M8 and M9 against r21
   PASS  routing (0 of 179238 signal nets open), ir (VDD 1.8491 %, VSS 1.5837 %), power (108.6 mW at TT on the workload, an estimate)
   PASS  drc, lvs, equiv, gatesim, bench, placement, macros, grid, corners, crossings, mutants, coverage, sdc
   PASS  goals        7 of 7 items passed     cells_moved 8 (at most 300), die_area_um2 81972, bench goals with and without a mask
   OPEN  rtl          4 of 6 items passed     4134 of 26555 registers and 256 of 2212 macro inputs, the naming fault (pending)

The revision's views were not rebuilt from r23m in this run; build/views_eco is still r22m's.

What it decided
---------------

- The masking revision on r21 meets setup and hold at every corner in both modes (setup +9.9 ps at SS, hold +1.7 ps
  at FF), the port register skew (57.7 ps) and the register clock slew, with 8 existing cells moved.
- Its whole reroute put three pins of one untouched u_nbr_scan net over the slew limit at SS (324.9 ps), where the
  base's route had 228.0 ps; the pending row names it. Slew on nets outside the patch stays open while the revision
  routes the whole block again: the remedy is the plan's route of only the touched nets, or a post-route buffer with
  an incremental detailed route.

.. image:: img/r23m_final_layout.png
   :width: 600
