# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout, run r21](runs/img/r21_final_layout.png)

## Targets

One column for each revision. Base figures come from the whole sign-off run of run r21 (RTL of commit 4d2cbfe, flow of commit 76fc3f1: r17's layout from the grid stage and its route, with the ECO stage run again, its scan enable leaves split ahead of its whole reroute), unless another run is named. The masking revision's figures come from the whole sign-off run of run r24m (its ECO stage of commit 566380d on r21's database, then the post-route electrical fix of commit 2e18314: one driver resized on the routed wires and the block routed again), with its own checks. Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Masking revision |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS, TT and FF in both modes, +6.4 ps at SS, r21 (r20: +8.1 ps) | met at SS, TT and FF in both modes, +4.1 ps at SS, r24m (r23m: +9.9 ps) |
| hold, SS, TT and FF | 8 ps uncertainty | met at SS (+16.6 ps), TT (+14.7 ps) and FF (+1.2 ps) in both modes, r21; the ECO stage's last hold swaps go to RVT (161 cells, 4 of them launch flops) (r20: +4.0 ps at FF) | met at SS (+20.0 ps), TT (+12.5 ps) and FF (+1.3 ps) in both modes, r24m (r23m: +1.7 ps at FF) |
| slew and capacitance | Liberty's | met at every corner in both modes, worst slew 311.4 ps at SS on a CDF logic input and 291.4 ps at FF on a scan enable split buffer's input; every scan enable leaf over 40 SE pins split ahead of the ECO stage's reroute (441 buffers), r21 (r20: 17 SE pins over at FF, worst 348.1 ps) | met at every corner in both modes, worst slew 301.7 ps at SS on a CDF logic input and 271.4 ps at FF on a scan enable split buffer's input, r24m (r23m: 3 pins over at SS, 324.9 ps, on one u_nbr_scan net outside the patch that the whole reroute lengthened; its driver now BUFx4) |
| clock skew and macro clock leads | own clock report | SS 444.6 to 576.5 ps, FF 276.5 to 363.1 ps, three registers clocked later on purpose (useful skew); every macro clock pin ahead of its flops, r21 | clock tree frozen from the base; SS 447.5 to 577.1 ps, FF 277.4 to 363.8 ps; every macro clock pin ahead of its flops, r24m |
| clock slew at registers | 60 ps (sign-off) | met, no register clock pin over 60 ps at TT, worst 55.2 ps; port register skew met, 57.2 ps at SS against 62.5 ps, r21 (r20: 59.1 ps; r17: 67.6 ps, 15 of 1,867 over) | met, no register clock pin over 60 ps at TT, worst 54.1 ps; port register skew met, 60.9 ps at SS against 62.5 ps (r21's tree, frozen), r24m (r23m: 57.7 ps) |
| static IR drop | 2% per rail | VDD 1.85% (12.9 mV) at bank 7 beside the inner corner, VSS 1.58% (11.1 mV), r21 (r16: VDD 2.12%, over) | VDD 1.85% (12.9 mV) at bank 7, VSS 1.58% (11.1 mV) (grid frozen from r17), r24m |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded | same outline (frozen, r24m) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 56.81% routed; SLVT 17.7% of 177,893 cells (RVT 161), r21 | 535 cells and 13 flops added by the own check (5 of the flops renamed base registers), 100 removed, 9 existing moved (limit 300), r24m |
| size | 1.5 times 96,000 cells at synthesis | 154,170 cells after synthesis (RTL unchanged since r08) | 182 gates and 8 flops added by the patch |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, routing check passes, r21 | no router marker, no unrouted net, routing check passes, r24m |
| DRC, LVS | kit deck, no marker beyond a stock block's | pass, r21 | pass, r24m |
| rtl check | final netlist against the RTL | fail: 4,172 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass, r21 | fail: 4,134 registers and 256 macro inputs, the same naming fault; equiv and gate simulation pass, r24m |
| power | | 108.6 mW at TT on the workload, r21 (an estimate: the SRAMs' share rests on their typical views) | 108.6 mW at TT on the workload, r24m (estimate) |

Neither revision is signed off. The base revision is run r21 (runs/r21_eco_se_split.rst): r17's layout, rebuilt from the grid stage with M5 straps over the SRAMs at twice the density (runs/r17_macro_grid.rst), and its route, with the ECO stage run again. Ahead of its whole reroute the ECO stage now cuts every scan enable leaf of more than 40 SE pins into strips on buffers of their own (flow/se_split.tcl, 441 buffers), as the masking stage did in r22m, and after its global route it repairs setup once more on the guides' parasitics. Its whole sign-off run (106 minutes at -j 8) ended SIGNOFF OPEN with 27 checks passed, slack, electrical, clocks, drc, lvs, routing, ir, power and goals among them: setup +6.4 ps at SS, hold +1.2 ps at FF, no slew or capacitance miss at any corner in either mode (r20: 17 SE pins over at FF), port register skew 57.2 ps. rtl, a naming fault, is its one open check (signoff/pending). Run r18 (runs/r18_eco_scan_enable_split.rst) had split only the 19 slowest scan enable nets, and the slew miss grew. The own checks pass on r21: floorplan and scan targets (`check-final`, utilisation 56.81%, SLVT 17.7%), the four-state reset check, the scan shift of all eight chains and the clock report; its hand-off views were built from r21 (`make views`) and pass their check.

The masking revision was rebuilt on r20 as run r22m (runs/r22m_masking_guides_repair.rst): the same netlist patch, with two changes to its ECO stage. Its whole reroute had left 122 SE pins over the slew limit in r20m (runs/r20m_masking_revision.rst, whose whole sign-off ended SIGNOFF OPEN on rtl and that slew): every scan enable leaf of more than 40 SE pins is now cut into strips on buffers of their own ahead of the reroute (flow/se_split.tcl, 441 buffers; run r21m, runs/r21m_masking_se_split.rst), and, since r21m's reroute then took 20.6 ps from an input path through the patched logic, setup is repaired once more on the global route's parasitics (flow/mask.tcl). r22m's whole sign-off run (89 minutes at -j 8) passed 26 checks, slack, clocks, drc, lvs, routing, ir, power, equiv, gatesim, frozen and goals among them, with no slew or capacitance miss at any corner (setup +13.5 ps at SS, hold +0.3 ps at FF, port register skew 61.9 ps, 10 existing cells moved against 300); it ended SIGNOFF FAIL only because the revision's slew pending row no longer had a miss under it, and that row is removed, so the same database now gives SIGNOFF OPEN with rtl, the base's naming fault, alone open (not run again to show it). Its own checks pass on r22m: `make eco-check`'s commands (10 existing cells moved, 1,200 cells and 13 flops added, 100 removed), the reset check, the scan shift and the clock report; its hand-off views were rebuilt from r22m. r22m is built on r20, the base before r21. The revision was then built on r21 as run r23m (runs/r23m_masking_on_r21.rst), with the same masking stage; its whole sign-off run ended SIGNOFF OPEN with 26 checks passed, open on rtl and on slew: three pins of one u_nbr_scan net outside the patch at SS (324.9 ps against 320 ps), which the whole reroute lengthened (the base's route: 228.0 ps). Run r24m (runs/r24m_masking_slew_fix.rst) adds a post-route stage to the revision (flow/eco_fix.tcl): the driver of each net with a pin over 95% of the slew limit on the routed wires is resized (u_nbr_scan/_27394_, BUFx2 to BUFx4, 0.815 of the limit on r23m's wire), and the block is routed again, globally and in detail, and timed with the Vt swaps. A route of only the resized cell's nets, as the plan asks, failed on r23m's database (DRT-1231 on untouched pins, then 494 router markers against the kept wires). r24m's whole sign-off run (about 117 minutes at -j 8) ended SIGNOFF OPEN with 27 checks passed, electrical among them, and rtl, the base's naming fault, alone open: setup +4.1 ps at SS, hold +1.3 ps at FF, no slew or capacitance miss at any corner, port register skew 60.9 ps, 9 existing cells moved. Its own checks pass on r24m (`make eco-check`'s commands, the reset check, the scan shift, the clock report), and its hand-off views were rebuilt from r24m.

Release 1.0 has not been made, since `signoff run --release` needs every check passed.

Run r21 closed the scan enable tree's slew in the base, run r20 hold, and run r19 the port register skew. Run r17 closed static IR drop and clock slew in the base: the sign-off's voltage file of r16 put most of the drop at the banks in the macro grid between the mesh and each SRAM's M4 bars, and a trial of the denser grid on r16's layout gave 1.85%, the figure that r17's sign-off then measured. Run r16 (runs/r16_eco_fast_corner_parasitics.rst) found that the ECO stage's sessions read each extracted file into the slow corner only; with the file read into both corners the repair sizes the tree on the FF wires. Run r13 (runs/r13_eco_patches_kept.rst) found why r10 to r12 failed DRC: the ECO stage wrote its database after its extraction, which drops the router's patches. The estimates of placement and global route were fitted to the block's own wires (runs/r08_rc_fit.rst), and the fit is not yet read by the stages.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) and ECO stage (flow/mask.tcl, then the base's detailed route and timing scripts) built its layout on r21's database (runs/r24m_masking_slew_fix.rst, with the post-route fix of flow/eco_fix.tcl; r23m, r22m, r20m and r21m on r20's, r17m on r17's, r16m on r16's, r15m on r15's, r13m on r13's), and its sign-off runs from the patched copy (`signoff run signoff/mvr_eco.toml`).

## RTL freeze

The RTL was frozen at commit 7fe9aad. From there an RTL change needs a reason from a report, a review or a failing test. Commit 4d2cbfe changed the stack builder and the neighbour scan for run r06's worst path (1.15 ns of logic at SS), without changing function, latency or throughput. At freeze the standard cells after the scan swap take 23,106.3 um2 with taps, the 12 SRAMs 8,097.0 um2, and at 52% starting utilisation the L's bounding box is 285.228 um wide and 286.2 um high (core 59,994.6 um2, run r06).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram holds the macros' simulation models |
| model/ | reference model |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by mode |
| flow/ | synthesis settings and the Tcl stages after synthesis |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface specification, design review, verification, integration notes |
| runs/ | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

## Commands

    make test          # the landing check: sign-off function checks and mutants, flow to global placement,
                       # flow checks, floorplan and scan check, early sign-off
    make function      # signoff run --only lock,design,bench,coverage,mutants
    make synth         # synthesis at LANES 6 and 8, with per-unit cell counts
    make place         # scan swap, floorplan, power grid, placement and timing reports
    make cts groute    # clock tree, global route with repair and fill
    make droute eco    # detailed route on 14 threads, then the ECO stage on extracted parasitics (three sessions)
    make final         # final database, netlist, DEF and GDS
    make signoff       # both revisions from a clean checkout: the base (signoff-base), then the masking
                       # revision (signoff-eco), each with its whole sign-off run and own checks
    make check-tests   # each own check on a copy broken on purpose, which must fail
    make eco-function  # the masking revision's patches applied to a copy, and its bench
    make mask-eco      # the masking revision's synthesis, netlist patch and ECO stage on the routed base
    make views         # hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout, so its wall time is not measured. In its parts (runs r17 and r17m) the base takes about three and a half hours on this machine: synthesis 5 minutes (r08), placement 5, clock tree 11, global route 12, detailed route 35, the ECO stage 54 in r17 (12 for the repair and global route, 38 for the detailed route, 4 for timing and Vt swaps; the timing session took 12 in r20 with the hold swaps on to RVT; in r21, with the leaf split and the setup repair on the guides, 14, 36 and 9), the final views 3 and the sign-off run 93 to 106 minutes at -j 8 (106 in r21), with the own checks beside it. The masking revision adds its synthesis (5 minutes), its ECO stage (14, 42 and 6 minutes in r23m), its post-route fix when a net is near the slew limit (8 minutes for the resize and global route, 49 for the detailed route, 8 for timing in r24m) and its own sign-off run (89 to 117 minutes; 117 in r24m, partly beside a CI run), with its own checks beside it, about four hours, so `make signoff` takes about seven and a half hours in all, a sum of parts rather than a measurement. build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure: the floorplan and scan targets again on the routed database (`check-final`), insertion delay, skew and the macro clock leads (`clock-report`), a four-state reset simulation in Icarus (`reset-check`) and a scan shift through every chain (`scan-shift`). The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, with the extracted parasitics of the old wires, read into both corners, and placement estimates for every net that it makes or changes; it splits the clock leaves whose register clock pins see too slow an edge (flow/eco_leaves.tcl), gives the scan and input port endpoints a hold margin of their own (flow/eco_hold.tcl), adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), splits every scan enable leaf of more than 40 SE pins into strips on buffers of their own (flow/se_split.tcl), routes the whole block again globally and repairs setup once more on the guides' parasitics (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths, on the failing hold paths (one threshold slower a round, on to RVT, which only these swaps use, flow/rvt.tcl, and on a path with no cell left its launch flop) and on the drivers of pins within 5% of the slew limit (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change. The masking stage does the same leaf split and setup repair on the guides around its own whole reroute, and uses the same two scripts after it. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`, the frozen macros, M8/M9 mesh, chains and moved cells against the base). runs/signoff.csv is written by `signoff run --record`, and runs/signoff_eco.csv is the masking revision's record, written by the same command in the patched copy (build/eco/src/runs/signoff.csv) and copied. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
