r16m: the masking revision on r16, with the extracted wires read into both corners
===================================================================================

Run r16m built the reference masking revision on run r16's routed database with the masking stage of commit ee8c47f
(flow/mask.tcl, then the base's flow/eco_route.tcl and flow/eco_timing.tcl with flow/eco_vt.tcl of commit e1751c3),
its final views, and ran its whole sign-off from the patched copy (``make eco-src``, then ``signoff run
signoff/mvr_eco.toml -j 7 --record`` in build/eco/src) beside r16's run, with the revision's own checks.

Why
---

Run r15m left SE pins of the scan enable tree over the slew limit (18 at SS, 19 at TT, 47 at FF, worst 360.3 ps).
Its stage read the extracted file into the slow corner only, as the base's did (see r16), so its repair and its
timing session saw the FF corner on estimated wires.

ECO stage
---------

The netlist patch is the same as on r13 and r15: 182 cells and 8 flops on 31 endpoints. The first session took
605 s, the detailed route 2,171 s on 14 threads, and the timing session 248 s::

   mask: before, timing mask_before: SS setup 5.9 ps (TNS 0.0), hold 11.4 ps (TNS 0.0); FF setup 217.4 ps (TNS 0.0), hold 0.7 ps (TNS 0.0)
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 2012 nets of the patch estimated as placed; 117 slew and capacitance pins over before the repair
   [INFO RSZ-0034] Found 155 slew violations.
   [INFO RSZ-0038] Inserted 191 buffers in 145 nets.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   mask: 5 existing instances moved after repair
   mask: 176404 nets unrouted and routed again globally
   mask: routed in detail in 1974 s
   mask 11_eco: 0 router markers left
   mask: after, timing mask_11_eco: SS setup 1.3 ps (TNS 0.0), hold 9.4 ps (TNS 0.0); FF setup 207.5 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   eco_vt: 6 of 7 slew drivers to SLVT, 20 pins over 320.0 ps left
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 6.7 ps (TNS 0.0), hold 9.4 ps (TNS 0.0); FF setup 207.5 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)

The stage's report of the routed wires (reports/11_eco_electrical.txt, before the swaps) holds 22 SE pins: 14 clock
gate clones of the neighbour scan's vector gates at 386.9 to 396.5 ps, and 8 flops of lane 5's context 29 at 320.3
to 322.5 ps. The swaps of their drivers to SLVT gain about 1 ps, since the edge there is set by the wire, and the
driver of the worst net was SLVT already from r16. The revision routes the whole block again. The worst pin,
g_fill_list[3].g_entry[6]'s clone, sits on net net12829 (53 SE pins), which came out of that route with 8.9 kOhm and
30.7 fF of wire against 7.6 kOhm and 28.1 fF in r16 (the two stages' SPEF files, resistances summed over the
net's segments); in r16 the same pin read 311.3 ps at its worse corner before the swaps.

The revision's own check against r16's database (``make eco-check``)::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 5 existing cells moved, at most 300: u_cdf/_38455_; u_cdf/_48847_; u_cdf/u_snap3/_302_; u_rank/g_two_pass.held[13]$_DFFE_PP_
   check_eco: added 457 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass

The 13 flops counted as added are the patch's 8 and the 5 base registers that it renames, as in r13m and r15m.

The reset check (``reset_check: pass``) and the scan shift of all eight chains (3,370 flops each, non-inverting,
256 bits compared, no mismatch and no X) pass on the revision's netlist.

.. image:: img/r16m_final_layout.png
   :width: 600

Sign-off
--------

The whole run (``-j 7``, beside the base's) reached every check but routing and goals. At its routing check,
about 85 minutes in, the machine ran out of memory with both runs' routing checks and the sign-off's own process
(15 GB) at once, and the kernel stopped the sign-off, so it wrote no verdict, no report.json and no record
(runs/signoff_eco.csv still holds r15m's figures). The checks it had ended::

   PASS  size, structure, design, bench, coverage, frozen (7 of 7), equiv, gatesim (24 of 24), mutants, crossings,
         drc, grid, lvs, parasitics, slack (36 of 36), corners, placement, power, macros, exceptions, constrained,
         clocks (16 of 16), sdc
   OPEN  rtl          4 of 6 items passed (4,173 of 26,480 registers and 256 macro inputs)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 14 pins over; worst u_nbr_scan/g_fill_list[3].g_entry[6].u_vector_gate.u_icg_clone_1/SE 0.3779 ns (at most 0.32)
           fail slew/func/TT: 14 pins over; worst the same pin, 0.3836 ns
           fail slew/func/FF: 20 pins over; worst the same pin, 0.3965 ns
           (and the same three in shift mode)
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.1206 % (at most 2), 14.8 mV at g_bank[7].u_bank/u_ram (137.948, 157.056)

A run of the two checks left, from the same copy (``signoff run signoff/mvr_eco.toml --only routing,goals -j 8
--out build/signoff/mvr_eco_routing``, 21 minutes), passed routing and could not judge goals, whose figures come
from the other checks of a whole run::

   PASS  routing      6 of 6 items passed, 1026 s
   ERROR goals        0 of 7 items passed, 0 s
           error bench_cycles_per_block: this run measured no figure bench_cycles_per_block; ...
   SIGNOFF FAIL mvr_eco (not signed off): 1 passed; failed: goals; not run: ...

So the revision's goals (cells_moved, cells_added, the bench figures with a mask) were not judged in r16m; the own
check gives 5 cells moved and 457 added, and the masking bench passed in gatesim.

Setup is met at every corner in both modes (+6.6 ps at SS) and hold too (+1.8 ps at FF, +8.2 ps at TT, +9.4 ps at
SS), from the run's timing reports. Every register clock pin is within 60 ps at TT. The slew misses are the scan
enable tree's, all SE pins, on nets that the revision's whole reroute lengthened (see ECO stage above); the base
revision passes slew on the same tree (r16). The pending row of the revision's slew has these figures; its
capacitance passes.

The own clock report on the run's parasitics::

   clock_report: SS core_clk at 26884 registers, insertion 458.8 to 582.9 ps (mean 506.0), skew 124.1 ps
   clock_report: FF core_clk at 26884 registers, insertion 286.5 to 361.0 ps (mean 314.8), skew 74.5 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The revision's views (``make views VIEWS_DIR=build/views_eco VIEWS_DB=build/eco/flow/final/mvr.odb
VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``) were built
from r16m's final database and the run's parasitics, and their check passed::

   check_views: pass mvr: 697 ports against mvr.lef and mvr_SS.lib, mvr_FF.lib, names, directions and signal pin sides on 6 outline edges; 343 obstructions against the outline; 11 view files
