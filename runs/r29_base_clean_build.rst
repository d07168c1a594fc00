r29: the base built from a clean checkout by the committed flow
================================================================

Run r29 built the base revision from an empty build folder with ``make final`` (RTL of commit 4d2cbfe, flow of
commit 0831af0, 8 threads for the stages and 14 for the routes), then its own checks ``make check-final reset-check
scan-shift``. It is the database on which the masking revision r29m is built (runs/r29m_masking_full_reroute.rst).

Stage times
-----------

Synthesis 262 s, scan 8 s, floorplan 7 s, power grid 8 s, global placement 185 s, repair 95 s, placement 19 s,
clock tree 657 s, global route 1,032 s, detailed route 2,624 s (14 threads), the ECO stage's first session 1,131 s,
its detailed route 2,784 s (14 threads) and its timing session 628 s, the final database 39 s: 2 hours 36 minutes
from synthesis to the final database.

Against r21 and r25
-------------------

The clock tree and global route give r25's figures to the picosecond::

   clock 7_cts: core_clk at 26876 registers, SS insertion 449.2 to 578.6 ps (mean 523.3), skew 129.4 ps, FF insertion 281.9 to 372.7 ps (mean 326.3), skew 90.8 ps
   timing 8_groute: SS setup 7.4 ps (TNS 0.0), hold 17.5 ps (TNS 0.0); FF setup 221.1 ps (TNS 0.0), hold 7.9 ps (TNS 0.0)

The ECO stage then gives r21's first figures (r17's route: 67 register clock pins, 10 leaves split, 4,416 cells
changed, 174,161 nets), not r25's (66, 9, 4,383 and 174,157), and its last figures are r21's::

   eco: 67 register clock pins over 55.0 ps at SS, 10 leaves split; on the split leaves' estimated wires 0 pins over, worst 42.9 ps
   eco: after the repair, timing 11_eco_repaired: SS setup 11.3 ps (TNS 0.0), hold 25.5 ps (TNS 0.0); FF setup 217.9 ps (TNS 0.0), hold 5.9 ps (TNS 0.0)
   eco: 4416 cells changed, 174161 nets unrouted and routed again globally
   eco: timing 11_eco_guides: SS setup 30.1 ps (TNS 0.0), hold 9.5 ps (TNS 0.0); FF setup 217.7 ps (TNS 0.0), hold -12.0 ps (TNS -267.2)
   eco: routed in detail in 2548 s
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup 5.1 ps (TNS 0.0), hold 11.4 ps (TNS 0.0); FF setup 199.3 ps (TNS 0.0), hold -8.6 ps (TNS -170.8)
   eco_vt: 75 cells to LVT and 157 to RVT for hold, 4 launch flops one threshold slower; 1 swaps taken back for setup, 4 for hold or slew
   eco_vt: 8 of 9 slew drivers to SLVT, 0 pins over 320.0 ps left
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 10.9 ps (TNS 0.0), hold 16.6 ps (TNS 0.0); FF setup 197.2 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)
   final: 412630 instances, 103096 fillers, 124914 decaps

So the stage 9 route of r29 is r17's (and r21's) and not r25's, although r25 ran the same stage scripts at the
same thread counts; where r25's route parted from it was not found, since r25's stage 9 database no longer exists.

.. image:: img/r29_final_layout.png
   :alt: routed layout of the base, run r29

Own checks
----------

::

   check_floorplan: pass utilization: 56.81% (cells 26128.5, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass pins: 0 misplaced
   check_floorplan: pass layers: signals to M7, M8/M9 mesh on both supplies: 1, signal nets on M8/M9: 0
   check_floorplan: pass vt: SLVT 17.7% of 177893 cells (LVT 146209, RVT 161), limit 28%
   check_floorplan: pass scan: 26965 scan flops, 0 plain flops , 0 SE pins off scan_en
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: compile 20 s, simulation 1430 s, 3625 shift cycles
   scan_shift: all 8 chains shift on build/flow/final/mvr.v

Sign-off timing checks
----------------------

``signoff run signoff/mvr.toml --only timing -j 8 --out build/signoff/base_timing`` on r29's final database::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

Worst slacks from the timing sessions' tables, r21's to the tenth of a picosecond::

   func SS: setup +6.4 ps, hold +16.6 ps
   func TT: setup +125.9 ps, hold +14.7 ps
   func FF: setup +192.0 ps, hold +1.2 ps
   shift: hold as in func at each corner (SS +16.6 ps, TT +14.7 ps, FF +1.2 ps)

So the hold miss of r25 (design review W9) does not occur in the layout that the committed flow builds, and the
pending list loses its row for it. The timing group's clocks, sdc, constrained and exceptions checks had not
reported when this record was written, and r29's whole sign-off run (with rtl, drc, lvs, power, ir and the record
row) has not been made; runs/signoff.csv stays r21's.
