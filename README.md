# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout, run r13](runs/img/r13_final_layout.png)

## Targets

One column for each revision. Base figures come from the whole sign-off run of run r13 (RTL of commit 4d2cbfe, flow of commit 468cae9) and, for timing, from run r14 (flow of commit 3c0e06e: r13's layout with five cells swapped back to LVT for hold), unless another run is named. The masking revision's figures come from its whole sign-off run r13m (its ECO stage on r13's routed database, commit 3c0e06e). Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Masking revision |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS, TT and FF in both modes, r14 (r13: +13.7 ps at SS) | met at SS, TT and FF in both modes (+19.0 ps at SS), r13m |
| hold, SS, TT and FF | 8 ps uncertainty | met at SS and TT; -5.1 ps at FF on 3 endpoints (10.9 ps in all), r14 (r13: -7.3 ps at FF on 7, -1.9 ps at TT on 1) | met at SS, TT and FF in both modes (+1.3 ps), r13m |
| slew and capacitance | Liberty's | slew met at SS and TT; 30 pins over 320 ps at FF (worst 332.6 ps, SE pins of snapshot RAM 1's read registers); no capacitance miss, r13 and r14 | fail: 115 pins over the slew limit at SS (worst 997 ps) and one over the capacitance limit (63.2 fF against 46.08 fF), all on the net reg_addr[0], to which the patch connects its cells (one INVx1 drives 35 pins over 108 by 79 um), r13m |
| clock skew and macro clock leads | own clock report | SS 454.0 to 582.9 ps, FF 284.5 to 361.5 ps, five registers clocked later on purpose (useful skew); every macro clock pin ahead of its flops, r13 | clock tree frozen from r13; SS 459.2 to 581.9 ps, FF 286.9 to 360.4 ps; every macro clock pin ahead of its flops, r13m |
| clock slew at registers | 60 ps (sign-off) | 11 of 26,966 register clock pins over at TT, worst 68.6 ps (u_cdf/g_context[63].u_context.upward), r13 (r06: 21, worst 75.1 ps) | 18 of 26,974 register clock pins over at TT, worst 66.7 ps, r13m |
| static IR drop | 2% per rail | VDD 2.12% (14.8 mV) at bank 7 beside the inner corner, VSS 1.93% (13.5 mV), r13 | VDD 2.12% (14.8 mV) at bank 7, VSS passes (grid frozen), r13m |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded | same outline (frozen, r13m) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 55.90% routed; SLVT 18.5% of 173,255 cells, r13 | 631 cells added (13 flops, 5 of them renamed base registers), 100 removed, 6 existing moved (limit 300), r13m |
| size | 1.5 times 96,000 cells at synthesis | 154,170 cells after synthesis, r13 | 182 gates and 8 flops added by the patch |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, routing check passes, r13 | no router marker, no unrouted net, routing check passes, r13m |
| DRC, LVS | kit deck, no marker beyond a stock block's | pass, r13 (once its three stale pending rows were removed) | pass, r13m |
| rtl check | final netlist against the RTL | fail: 4,192 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass, r13 | fail: 4,173 registers and 256 macro inputs, the same naming fault; equiv and gate simulation pass, r13m |
| power | | 108.4 mW at TT on the workload (78.1 mW of it the SRAMs' estimate), r13 | 108.4 mW at TT on the workload (estimate), r13m |

Neither revision is signed off. The whole sign-off run of r13 (`signoff run signoff/mvr.toml -j 12 --record`, 90 minutes) ended SIGNOFF FAIL: drc and lvs failed only because their pending rows had nothing left to excuse, and with those rows removed both pass (`--only drc,lvs`); rtl, ir, slack (hold), clocks (clock slew) and electrical (slew at FF) miss on their pending rows, and the other 21 checks pass. Run r14 (`--only parasitics,slack,electrical,clocks`) took hold at TT to met and at FF from 7 endpoints to 3. The masking revision's whole run r13m (`signoff run signoff/mvr_eco.toml -j 8 --record` in the patched copy, 94 minutes) ended SIGNOFF FAIL: electrical fails on the net reg_addr[0] that its patch loads; frozen failed on five base registers that the patch renames, now in the except list with their reason; slack failed only on its stale hold row, since setup and hold are met; rtl, ir and clocks miss on their pending rows, and the other 22 checks pass. Each miss stands in signoff/pending with its figure and cause. The own checks pass on both revisions: floorplan and scan targets (base), the masking revision's check of macros, mesh, chains and moved cells (`make eco-check`), the four-state reset check and the scan shift of all eight chains on each netlist, and the clock report; the base views build and pass their check. Release 1.0 has not been made, since `signoff run --release` needs every check passed.

Run r13 (runs/r13_eco_patches_kept.rst) found why r10 to r12 failed DRC: the ECO stage wrote its database after its extraction, which rewrites every wire in memory and drops the router's patches. The stage now writes the routed database first and times it in a session of its own. Run r14 is r13's layout with the hold Vt swaps of flow/eco_vt.tcl. The estimates of placement and global route were fitted to the block's own wires (runs/r08_rc_fit.rst), and the fit is not yet read by the stages.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) and ECO stage (flow/mask.tcl, then the base's detailed route and timing scripts) built its layout on r13's routed database (runs/r13m_masking_revision.rst), and its whole sign-off ran from the patched copy (`signoff run signoff/mvr_eco.toml`).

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

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout, so its wall time is not measured. In its parts (runs r08, r13 and r13m) the base takes about four and a half hours on this machine: synthesis 5 minutes, placement 7, clock tree 11, global route 15, detailed route 50, the ECO stage 56 (10 for the repair and global route, 43 for the detailed route, 3 for timing and Vt swaps), the final views 5 and the sign-off run 90, with the own checks beside it. The masking revision adds its ECO stage (9, 37 and 3 minutes in r13m) and its own sign-off run (94 minutes). build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure: the floorplan and scan targets again on the routed database (`check-final`), insertion delay, skew and the macro clock leads (`clock-report`), a four-state reset simulation in Icarus (`reset-check`) and a scan shift through every chain (`scan-shift`). The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, with the extracted parasitics of the old wires and placement estimates for every net that it makes or changes; it splits the clock leaves whose register clock pins see too slow an edge (flow/eco_leaves.tcl), gives the scan and input port endpoints a hold margin of their own (flow/eco_hold.tcl), adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), and routes the whole block again globally (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change. The masking stage uses the same two scripts. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`, the frozen macros, M8/M9 mesh, chains and moved cells against the base). runs/signoff.csv is written by `signoff run --record`, and runs/signoff_eco.csv is the masking revision's record, written by the same command in the patched copy (build/eco/src/runs/signoff.csv) and copied. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
