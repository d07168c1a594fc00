# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout, run r15](runs/img/r15_final_layout.png)

## Targets

One column for each revision. Base figures come from the whole sign-off run of run r15 (RTL of commit 4d2cbfe, ECO stage of commits 23379f6 and ae1ab07 on run r08's routed database), unless another run is named. The masking revision's figures come from its whole sign-off run r15m (its ECO stage of the same commits on r15's database). Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Masking revision |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS, TT and FF in both modes, +3.9 ps at SS, r15 | met at SS, TT and FF in both modes, +8.7 ps at SS, r15m |
| hold, SS, TT and FF | 8 ps uncertainty | met at SS, TT and FF in both modes, +1.8 ps at FF, r15 (r14: -5.1 ps at FF on 3 endpoints) | met at SS, TT and FF in both modes, +3.2 ps, r15m |
| slew and capacitance | Liberty's | slew met at SS and TT; 21 pins over 320 ps at FF (worst 328.4 ps), all SE pins of the scan enable tree; no capacitance miss, r15 | capacitance met; slew 18 pins over at SS, 19 at TT and 47 at FF (worst 360.3 ps at FF), all SE pins of the scan enable tree, r15m (r13m: 115 at SS, worst 997 ps, on the patch's net reg_addr[0]) |
| clock skew and macro clock leads | own clock report | SS 460.8 to 580.1 ps, FF 287.3 to 359.0 ps, three registers clocked later on purpose (useful skew); every macro clock pin ahead of its flops, r15 | clock tree frozen from r15; SS 453.9 to 583.9 ps, FF 284.1 to 361.9 ps; every macro clock pin ahead of its flops, r15m |
| clock slew at registers | 60 ps (sign-off) | met: worst 56.0 ps at TT, r15 (r13: 11 pins over, worst 68.6 ps) | met: worst 57.9 ps at TT, r15m (r13m: 18 pins over) |
| static IR drop | 2% per rail | VDD 2.12% (14.8 mV) at bank 7 beside the inner corner, VSS 1.93% (13.5 mV), r15 | VDD 2.12% (14.8 mV) at bank 7, VSS passes (grid frozen), r15m |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded | same outline (frozen, r15m) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 56.44% routed; SLVT 17.9% of 176,983 cells, r15 | 460 cells added by the own check, 473 by the sign-off's figure (13 flops, 5 of them renamed base registers), 100 removed, 8 existing moved (limit 300), r15m |
| size | 1.5 times 96,000 cells at synthesis | 154,170 cells after synthesis, r15 | 182 gates and 8 flops added by the patch |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, routing check passes, r15 | no router marker, no unrouted net, routing check passes, r15m |
| DRC, LVS | kit deck, no marker beyond a stock block's | pass, r15 | pass, r15m |
| rtl check | final netlist against the RTL | fail: 4,192 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass, r15 | fail: 4,173 registers and 256 macro inputs, the same naming fault; equiv and gate simulation pass, r15m |
| power | | 108.5 mW at TT on the workload (78.1 mW of it the SRAMs' estimate), r15 | 108.5 mW at TT on the workload (estimate), r15m |

Neither revision is signed off. The whole sign-off run of r15 (`signoff run signoff/mvr.toml -j 7 --record`, 100 minutes beside the masking revision's run) ended SIGNOFF FAIL: slack and clocks failed only because their pending rows (hold and clock slew) had nothing left to excuse, and those rows are removed; rtl, ir and electrical (slew at FF on the scan enable tree) miss on their pending rows; the other 23 checks pass. The masking revision's whole run r15m (`signoff run signoff/mvr_eco.toml -j 7 --record` in the patched copy) ended SIGNOFF FAIL: clocks failed only on its stale clock slew row and electrical on its stale capacitance row, both removed, while its slew row stays open for the SE pins; rtl and ir miss on their pending rows; the other 24 checks pass, frozen, equiv, gatesim with the masking bench and the goals (8 existing cells moved) among them. Each miss stands in signoff/pending with its figure and cause. The own checks pass on both revisions: floorplan and scan targets (base), the masking revision's check of macros, mesh, chains and moved cells (`make eco-check`), the four-state reset check and the scan shift of all eight chains on each netlist, and the clock report. The base revision's hand-off views were rebuilt from r15 (`make views`) and pass their check; the masking revision's views were built from r15m (`make views VIEWS_DIR=build/views_eco ...`) and pass theirs. Release 1.0 has not been made, since `signoff run --release` needs every check passed.

Run r15 (runs/r15_eco_leaves_hold_margin.rst) closed hold and clock slew in the ECO stage: the repair estimates the nets it makes or changes, clock leaves with a slow edge are split, scan and input port endpoints get a hold margin of their own, and after the route the leaf buffers of the last failing endpoints go to SLVT. Run r13 (runs/r13_eco_patches_kept.rst) found why r10 to r12 failed DRC: the ECO stage wrote its database after its extraction, which rewrites every wire in memory and drops the router's patches. The estimates of placement and global route were fitted to the block's own wires (runs/r08_rc_fit.rst), and the fit is not yet read by the stages.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) and ECO stage (flow/mask.tcl, then the base's detailed route and timing scripts) built its layout on r15's routed database (runs/r15m_masking_revision.rst; r13m on r13's), and its whole sign-off ran from the patched copy (`signoff run signoff/mvr_eco.toml`).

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

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout, so its wall time is not measured. In its parts (runs r08, r15 and r15m) the base takes about four and three quarter hours on this machine: synthesis 5 minutes, placement 7, clock tree 11, global route 15, detailed route 50, the ECO stage 68 (13 for the repair and global route, 51 for the detailed route, 4 for timing and Vt swaps), the final views 5 and the sign-off run 90 to 100, with the own checks beside it. The masking revision adds its ECO stage (10, 42 and 3 minutes in r15m) and its own sign-off run (about 95 minutes). build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure: the floorplan and scan targets again on the routed database (`check-final`), insertion delay, skew and the macro clock leads (`clock-report`), a four-state reset simulation in Icarus (`reset-check`) and a scan shift through every chain (`scan-shift`). The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, with the extracted parasitics of the old wires and placement estimates for every net that it makes or changes; it splits the clock leaves whose register clock pins see too slow an edge (flow/eco_leaves.tcl), gives the scan and input port endpoints a hold margin of their own (flow/eco_hold.tcl), adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), and routes the whole block again globally (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change. The masking stage uses the same two scripts. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`, the frozen macros, M8/M9 mesh, chains and moved cells against the base). runs/signoff.csv is written by `signoff run --record`, and runs/signoff_eco.csv is the masking revision's record, written by the same command in the patched copy (build/eco/src/runs/signoff.csv) and copied. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
