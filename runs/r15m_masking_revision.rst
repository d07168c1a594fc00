r15m: the masking revision on r15, with the patch's nets estimated before its repair
=====================================================================================

Run r15m built the reference masking revision on run r15's routed database with the masking stage of commit 23379f6
(flow/mask.tcl, then the base's flow/eco_route.tcl and flow/eco_timing.tcl of commit ae1ab07), its final views, and
ran its whole sign-off from the patched copy (``make eco-src``, then ``signoff run signoff/mvr_eco.toml -j 7
--record`` in build/eco/src) beside r15's run, with the revision's own checks.

Why
---

Run r13m failed slew (115 pins at SS, worst 997 ps) and capacitance on net reg_addr[0], to which the patch connects
its cells: the stage's repair read the base's extracted file alone, in which the patch's connections have no wire.
The stage now makes placement estimates of every net after the patch, reads the extracted file over them and
estimates every net of a new or patched cell again. A trial on r14's layout (stopped after the global route) saw
net reg_addr[0] buffered and the patch's 527 input pins at 245 ps at most on placement estimates.

ECO stage
---------

The netlist patch is the same as on r12 and r13: 182 cells and 8 flops on 31 endpoints. The first session took 597 s,
the detailed route 2,503 s on 14 threads, and the timing session 201 s::

   mask: before, timing mask_before: SS setup 1.1 ps (TNS 0.0), hold 24.1 ps (TNS 0.0); FF setup 230.0 ps (TNS 0.0), hold 0.0 ps (TNS 0.0)
   mask: 190 cells added, 8 of them flops, 23 pins patched, 95 cells removed
   mask: chains after, 3370 3370 3370 3370 3370 3370 3370 3370
   mask: 2012 nets of the patch estimated as placed; 134 slew and capacitance pins over before the repair
   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 205 buffers in 143 nets.
   [INFO RSZ-0032] Inserted 72 hold buffers.
   mask: 8 existing instances moved after repair
   mask: routed in detail in 2286 s
   mask 11_eco: 0 router markers left
   mask: 305759 router patches in the routed wires
   mask: after vt swaps, timing mask_11_eco_vt: SS setup 8.7 ps (TNS 0.0), hold 20.1 ps (TNS 0.0); FF setup 239.2 ps (TNS 0.0), hold 2.5 ps (TNS 0.0)

The stage's "before" line times r15's database on the stage's own extraction; the base's sign-off on the same
database gives +3.9 ps at SS and +1.8 ps at FF. The revision's own check against r15's database (``make eco-check``)::

   check_eco: pass macros: 12 in the base, 0 changed
   check_eco: pass supply: M8/M9 shapes 5800 in the base, 5800 in the revision, 0 differ
   check_eco: pass chains: lengths 3370 3370 3370 3370 3370 3370 3370 3370 (base 3369 3369 3369 3369 3369 3369 3369 3369), 0 scan flops off the chains
   check_eco: pass moved: 8 existing cells moved, at most 300: _0818_; u_cdf/g_context[14].u_context/_1188_; u_cdf/u_snap3/_302_; u_cdf/u_snap3/_355_
   check_eco: added 460 cells and 13 flops (planned about 130 gates and 7 flops), removed 100
   check_eco: pass leaves: 13 new flops, 0 not on a clock driver of the base
   check_eco: pass

The 13 flops counted as added are the patch's 8 and the 5 base registers that it renames, as in r13m. The reset
check (``reset_check: pass``) and the scan shift of all eight chains (3,370 flops each, non-inverting, 256 bits each,
no mismatch and no X) pass on the revision's netlist.

.. image:: img/r15m_final_layout.png
   :width: 600

Sign-off
--------

The whole run took 104 minutes at ``-j 7``, beside the base's::

   SIGNOFF FAIL mvr_eco (not signed off): 24 passed; failed: clocks, electrical; open: rtl, ir; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row mvr_eco:clocks:slew/*: remove the row
   FAIL  electrical   7 of 14 items passed
           fail pending/capacitance/*: nothing fails under the pending row mvr_eco:electrical:capacitance/*: remove the row
           fail slew/func/SS: 18 pins over; worst u_desc/queue[0][380]$_DFFE_PP_/SE 0.3326 ns (at most 0.32)
           fail slew/func/TT: 19 pins over; worst u_desc/queue[0][380]$_DFFE_PP_/SE 0.3406 ns (at most 0.32)
           fail slew/func/FF: 47 pins over; worst u_desc/queue[0][380]$_DFFE_PP_/SE 0.3603 ns (at most 0.32)
           (the same in shift mode)
   OPEN  ir           1 of 2 items passed (VDD 2.1206 %, bank 7)
   OPEN  rtl          4 of 6 items passed (4,173 of 26,480 registers and 256 macro inputs)
   PASS  frozen, equiv, gatesim (the masking bench), drc, lvs, slack, routing, goals (cells_moved 8), and the rest

Setup (+8.7 ps at SS) and hold (+3.2 ps) are met at every corner in both modes, no register clock pin is over 60 ps
at TT (worst 57.9 ps), and the patch's net reg_addr[0] and pins pass slew and capacitance. The clocks and capacitance
rows had nothing left to excuse and are removed. What is left of electrical is the scan enable tree, whose SE pins
the whole reroute takes over the limit, as in the base (r15: 21 pins at FF), here worse, at u_desc's queue registers (why these
pins are worse than in the base was not analysed). The sign-off's cells_added figure is 473 against the
check's 460 (its count includes the base registers that the patch renames). Power at TT on the workload is 108.5 mW,
78.1 mW of it the SRAMs' estimate.

The clock report on the sign-off's parasitics passes::

   clock_report: SS core_clk at 26884 registers, insertion 453.9 to 583.9 ps (mean 504.3), skew 130.0 ps
   clock_report: FF core_clk at 26884 registers, insertion 284.1 to 361.9 ps (mean 313.9), skew 77.8 ps
   clock_report: pass, every macro clock pin leads its flops on build/eco/flow/final/mvr.odb

The revision's views (``make views VIEWS_DIR=build/views_eco VIEWS_DB=build/eco/flow/final/mvr.odb
VIEWS_GDS=build/eco/flow/final/mvr.gds VIEWS_SPEF_DIR=build/eco/src/build/signoff/mvr_eco/parasitics``) were built
from this run, and their check passed (697 ports, 11 view files). The base's views were built from r15 the same way
(``make views``) and their check passed.
