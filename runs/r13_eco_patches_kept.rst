r13: ECO stage that keeps the router's patches, and the whole sign-off run
=========================================================================

Run r13 took the ECO stage's globally routed database of run r12 (11_eco_groute.odb: RTL of commit 4d2cbfe, flow of
commit f77c45f for the repair, useful skew and global route), routed it in detail again, built the final views and
ran the whole sign-off (``signoff run signoff/mvr.toml -j 12 --record``) with the own checks beside it.

Cause of the DRC markers of r10 to r12
--------------------------------------

Runs r10 to r12 left V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M4.S.2 and M2.S.2 markers and 25 to 35 M2 wire ends that
the GDS lacked, while their router reported no marker, and r09 passed those rules. Scratch sessions on the stored
databases found the cause:

- The wires of stage 9 and r09 are written by the router as separate paths and vias with small patch rectangles
  (297,110 in stage 9's database, 296,601 in r09's). Those of r10 to r12 are written as ordered trees that name the
  pins, with no patch (r10: 0).
- Stage 9's database read into a scratch session, then extracted with ``extract_parasitics`` as the ECO stage does:
  0 V1-under-V2 stacks and 297,110 patches before the extraction, 138,393 stacks and 0 patches after it. OpenRCX
  rewrites every wire in memory and drops the patches.
- From r10 on, flow/eco_route.tcl wrote the database once more after its extraction and Vt swaps, so the layout lost
  the patches that cover V1's enclosure on M2 at via stacks, and the stack count of r10 and r11 counted the stacks
  that the patches had covered. r09 wrote its database before its extraction.

The stored pin access of stage 9 was first suspected (instances keep the access index of stage 9, 0 to 7). The route
of r13 clears it first (flow/pin_access.tcl, which fails on r12's globally routed database with 792,832 instances
or pins that keep stored access points); its timing equals r12's to 0.1 ps, so it was not the cause. It stays,
because a stale access point on a moved cell's neighbour stopped r07's router with DRT-1231.

The stage now writes the routed database (11_eco_route.odb) before the extraction and writes the SPEF file from it.
Timing and Vt swaps run in a session of their own (flow/eco_timing.tcl) from that SPEF file, with no extraction;
that session counts the patches on reading and before writing and fails if there are none or if the count changed.
On r12's final database (no patches) it fails, as it should::

   Error: eco_timing.tcl, 25 eco_timing: build/flow/11_eco_r12.odb has no router patches; it was written after an extraction

How r13 was run
---------------

The detailed route ran with flow/eco_route.tcl as it stood at commit 9bfdfb0 with the clearing of stored access
points added, which still wrote the database after the extraction. Its routed and filled database was copied as soon as the
session had written it, before the extraction, and that copy became 11_eco_route.odb with the session's SPEF file;
the committed route script of commit 468cae9 writes exactly that database and stops after writing the SPEF file.
flow/eco_timing.tcl of commit 468cae9 then ran from make::

   eco: stored pin access cleared on 178981 instances
   eco: routed in detail in 2512 s
   eco: 0 nets with two or more pins have no wires
   eco 11_eco: 0 router markers left
   eco: 300904 router patches in the routed wires
   eco: after, timing eco_11_eco: SS setup -5.2 ps (TNS -5.4), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)
   eco_vt: 13 cells swapped to SLVT, 0 taken back for hold, SLVT 18.5% of 173255 cells
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 13.7 ps (TNS 0.0), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)

The GDS merge of the final views gave no 'Joining path' warning (r12: 40). Asking make for the stamp of a built
database rebuilt 8_groute.odb once in this run (13 minutes); the new file is byte-identical to the old one.

Sign-off
--------

The whole run took 90 minutes on 12 jobs (06:08 to 07:38), with the own checks beside it and the masking stage's
first session for its first ten minutes. Its verdict line::

   SIGNOFF FAIL mvr (not signed off): 21 passed; failed: drc, lvs; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc and lvs failed only on the pending list: each had nothing left to excuse under its pending row ("nothing fails
under the pending row mvr:drc:rule/*: remove the row", and the same for the two gds/wires rows). The three rows were
removed, and ``signoff run signoff/mvr.toml --only drc,lvs -j 3 --out build/signoff/r13_drc`` on the same layout
then passed both::

   PASS  lvs          7 of 7 items passed, 249 s
   PASS  drc          3 of 3 items passed, 1916 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, crossings, parasitics, corners, power, placement, grid, exceptions, constrained, sdc, macros, routing, goals
     - pass
   * - drc
     - pass with the rows removed (no marker in the judged rules in the 169 sampled windows; 176,842 markers in 17 rules that stock blocks break too, which are not judged); in the whole run, failed on the stale pending rows
   * - lvs
     - pass with the row removed (the GDS's metal and vias traced to the cells' pins; the kit has no device deck); in the whole run, failed on the stale pending row
   * - slack
     - open: setup met at SS (+13.7 ps), TT (+172.8 ps) and FF (+241.5 ps); hold -7.3 ps at FF on 7 of 56,000 endpoints (20.9 ps in all) and -1.9 ps at TT on one, worst sym_data[6] to u_cdf/g_context[62].u_context.selected, both modes; +2.6 ps at SS
   * - electrical
     - open: 30 pins over 320 ps at FF in both modes, worst 332.6 ps on SE pins of u_cdf/u_snap1/rdata; none at SS or TT
   * - clocks
     - open: 11 of 26,966 register clock pins over 60 ps at TT, worst 68.6 ps at u_cdf/g_context[63].u_context.upward
   * - ir
     - open: VDD 2.12% (14.8 mV) at g_bank[7].u_bank/u_ram (137.948, 157.056 um); VSS passes
   * - rtl
     - open: 4,192 of 26,439 registers and 256 macro inputs, the naming fault
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (record: 15 figures written to runs/signoff.csv)

Figures of the run: 108.4 mW at TT over the workload (78.1 mW of it the SRAMs' locked estimate, so an estimate),
173,255 placed cells with 25,386.7 um2 of cell area, 1,515,661 um of wire and 2,032,460 vias, no router violation,
core_clk insertion 504.6 ps at SS on average with 128.9 ps of skew. Timing, slew, drop and the rest equal r12's,
which has the same cells and wire paths. The hold and slew misses are those of r12 and keep their causes (see the
pending list). r13 is the base revision's best routed database from here on.

Own checks
----------

::

   check_floorplan: pass utilization: 55.90% (cells 25582.5, macros 8097.0, L core 60247.0 um2), routed, fill and decap left out
   check_floorplan: pass vt: SLVT 18.5% of 173255 cells (LVT 141119, RVT 0), limit 28%
   check_floorplan: pass chains: lengths 3369 3369 3369 3369 3369 3369 3369 3369, 0 scan flops off the chains
   check_floorplan: all checks pass on build/flow/final/mvr.odb
   reset_check: pass
   scan_shift: all 8 chains shift on build/flow/final/mvr.v
   clock_report: SS core_clk at 26876 registers, insertion 454.0 to 582.9 ps (mean 504.6), skew 128.9 ps
   clock_report: FF core_clk at 26876 registers, insertion 284.5 to 361.5 ps (mean 313.9), skew 77.0 ps
   clock_report: pass, every macro clock pin leads its flops on build/flow/final/mvr.odb

.. image:: img/r13_final_layout.png
   :width: 600

.. image:: img/r13_final_clock.png
   :width: 600

Static drop on VDD from the sign-off's voltage file (scripts/ir_map.py, 2 um bins, each showing its worst pin): the
drop peaks at the banks' supply pins along the bank row, worst at bank 7 beside the inner corner.

.. image:: img/r13_ir_vdd.png
   :width: 600
