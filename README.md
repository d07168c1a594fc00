# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout of the base, run r21](runs/img/r21_final_layout.png)

## Targets

One column for each revision. Base figures come from run r21 (RTL of commit 4d2cbfe, flow of commit 76fc3f1: r17's layout and route with the ECO stage run again) and its whole sign-off run; the masking revision's from run r28m (the committed flow of commit 0c9cfff on run r25's database, r25 being the base as the committed flow rebuilds it) and its whole sign-off run, with the own checks named. Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision, r21 | Masking revision, r28m |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS, TT and FF in both modes, +6.4 ps at SS | met at SS, TT and FF in both modes, +6.6 ps at SS |
| hold, SS, TT and FF | 8 ps uncertainty | met in both modes: SS +16.6 ps, TT +14.7 ps, FF +1.2 ps | met in both modes: SS +18.7 ps, TT +14.9 ps, FF +4.7 ps |
| slew and capacitance | Liberty's | met at every corner in both modes, worst slew 311.4 ps at SS, 291.4 ps at FF | met at every corner in both modes, worst slew 295.8 ps at SS, 288.5 ps at FF |
| clock tree frozen after netlist freeze | cells, places and wires of the base's tree | n/a (the revision's reference) | met in cells, places and wires: 4,422 of r25's 4,427 core_clk and hclk nets keep their wire, and the five leaves that gain new flops were routed again (`make eco-check`); [frozen] passes |
| clock skew and macro clock leads | own clock report | SS 444.6 to 576.5 ps, FF 276.5 to 363.1 ps, three registers clocked later on purpose; every macro clock pin ahead of its flops | SS 438.5 to 574.5 ps, FF 273.3 to 358.4 ps (r25: SS 443.1 to 577.1 ps, FF 275.7 to 360.8 ps); every macro clock pin ahead of its flops |
| clock slew at registers, port register skew | 60 ps at TT, 62.5 ps at SS (sign-off) | met: worst 55.2 ps; 57.2 ps | met: worst 54.7 ps; 58.8 ps |
| static IR drop | 2% per rail | VDD 1.85% (12.9 mV) at bank 7 beside the inner corner, VSS 1.58% (11.1 mV) | VDD 1.85% (12.9 mV) at bank 7, VSS 1.58% (11.1 mV) at bank 0 |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded | the base's ([frozen] passes) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 56.81% routed; SLVT 17.7% of 177,893 cells (RVT 161) | 56.90% routed; SLVT 17.7% of 178,352 cells (RVT 286) (`mask-check-final`) |
| pins, layers, scan chains | pin edges, M1 to M7, eight chains | pass (`check-final`), chains of 3,369 flops | pass (`mask-check-final`), chains of 3,370 flops; pins and pin order the base's ([frozen] passes) |
| size | 1.5 times 96,000 cells at synthesis; at most 300 existing cells moved | 154,170 cells after synthesis (RTL unchanged since r08) | 182 gates and 8 flops in the patch; 591 cells and 13 flops added (five of the flops base registers renamed), 100 removed, 6 existing cells moved |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, routing check passes | no overflow, no router marker, no unrouted net, routing check passes |
| DRC, LVS | kit deck, no marker beyond a stock block's | pass | pass |
| rtl check | final netlist against the RTL | fail: 4,172 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass | fail: 4,154 registers and 256 macro inputs, the same naming fault; equiv and gate simulation pass |
| power | | 108.6 mW at TT on the workload (an estimate: the SRAMs' share rests on their typical views) | 108.6 mW at TT on the workload (estimate) |

Neither revision is signed off, and release 1.0 has not been made, since `signoff run --release` needs every check passed. The base's whole sign-off run on r21 ended SIGNOFF OPEN with rtl, the naming fault, as its only open check (signoff/pending, runs/r21_eco_se_split.rst); its own checks pass. r21's database was lost with an earlier machine. The committed flow now builds the base from a clean checkout as run r29 (runs/r29_base_clean_build.rst), whose route and ECO stage give r21's figures; its own checks pass, and the sign-off's timing checks on it (`signoff run signoff/mvr.toml --only timing`) pass with r21's slacks to the tenth of a picosecond (setup +6.4 ps at SS, hold +1.2 ps at FF). Its whole sign-off run has not been made. Run r25, an earlier clean build whose route parted from r29's before its ECO stage, missed hold at FF by 0.3 ps (design review W9).

The masking revision r28m was built on r25's database by the flow of commit 0c9cfff and keeps the base's clock tree wire for wire: every core_clk and hclk net keeps r25's wire except the five leaves that gain its eight new flops (`make eco-check`). Its whole sign-off run ended SIGNOFF OPEN with rtl, the naming fault that the base shares, as its only open check; its own checks, clock report and views pass (runs/r28m_masking_cell_clear.rst), and the table's figures are its. Its parts ran by hand with make's -o options. The committed flow, run from a clean checkout, builds run r29m on r29 (runs/r29m_masking_full_reroute.rst): its clearing stage routes every signal net again from its guides, since the router stopped on a pin with no access point when the other nets kept their wires. r29m's own checks pass (`make mask-own-checks`: 4,422 of 4,427 clock nets keep r29's wire, 5 leaves routed again; SLVT 17.7%; reset check; scan shift through all 8 chains), and its timing is met on the stage's own extraction (+17.2 ps setup at SS, +5.3 ps hold at FF), but 5 pins on one net of u_nbr_scan are over the slew limit at SS (worst 341.6 ps against 320 ps), on the stage's extraction and in the sign-off's electrical check (`signoff run signoff/mvr_eco.toml --only electrical` in the patched copy), a miss on the pending list (mvr_eco:electrical). r29m's whole sign-off has not been run.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) goes onto the base's routed database in the masking stage (flow/mask.tcl), which routes every signal net again and keeps the wire of every core_clk and hclk net except the leaves that gain a new flop (flow/clock_wires.tcl). The base's wires are extracted for the stage's repair in a session of their own (flow/mask_spef.tcl), since the extraction rewrites every wire in memory and the stage keeps the clock wires as the router wrote them. The base's detailed route and timing scripts follow (flow/eco_route.tcl, flow/eco_timing.tcl); the detailed route sees the kept clock nets as special nets with their wires' shapes, so that it keeps clear of them, and puts the wires back unchanged (flow/clock_special.tcl). Between the two, a scripted clearing stage (flow/mask_clear.tcl) reads the router's last markers: each one between a kept clock wire and a signal net moves the new cell under it, and every cell off the kept clock nets whose own pin or obstruction on M1, V1 or M2 comes within spacing of a kept clock shape (which the router does not report) moves too, to a free place clear of the kept clock shapes on M1 and M2; every signal net is then routed again from its guides among the kept clock wires, as in the route stage (the router stops on a pin with no access point where it is given nets that keep their wires), and any other marker, or a marker or such a cell left, fails the stage. The post-route electrical fix (flow/eco_fix.tcl), which resizes the drivers of nets near the slew limit and routes the block again, is not part of the build: r26m's routed wires had no pin over 95% of the slew limit (the stage ran on them and found nothing to fix), and r28m's timing session found one slew driver to swap to SLVT and no pin over the limit after it. It ran in the build at commit 2e18314 (run r24m). The revision's sign-off runs from the patched copy (`signoff run signoff/mvr_eco.toml`), with `make eco-check` (macros, M8/M9 mesh, chains, moved and added cells and every clock net's wires against the base), the floorplan and scan check and the clock report on its final database.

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

    make test          # the landing check: sign-off function checks and mutants, the bench at eight lanes,
                       # flow to global placement, flow checks, floorplan and scan check, early sign-off
    make function      # signoff run --only lock,design,bench,coverage,mutants
    make bench-lanes   # every bench run on copies of the bench and model set to LANES 8 (scripts/bench_lanes.py)
    make synth         # synthesis at LANES 6 and 8, with per-unit cell counts
    make place         # scan swap, floorplan, power grid, placement and timing reports
    make cts groute    # clock tree, global route with repair and fill
    make droute eco    # detailed route on 14 threads, then the ECO stage on extracted parasitics (three sessions)
    make final         # final database, netlist, DEF and GDS
    make signoff       # both revisions from a clean checkout: the base (signoff-base), then the masking
                       # revision (signoff-eco), each with its whole sign-off run and own checks
    make check-tests   # each own check on a copy broken on purpose, which must fail
    make eco-function  # the masking revision's patches applied to a copy, and its bench at six and eight lanes
    make mask-eco      # the masking revision's synthesis, netlist patch and ECO stage on the routed base
    make views         # hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout, so its wall time is not measured. Run r29 built the base from an empty build folder to its final database in 2 hours 36 minutes (synthesis 4 minutes, placement 5, clock tree 11, global route 17, detailed route 44, the ECO stage 19, 46 and 10, the final database 1); the base's sign-off run takes 93 to 106 minutes at -j 8 (106 in r21), with the own checks beside it. The masking revision adds its synthesis and netlist patch (about 9 minutes), the base's extraction (2 minutes in r29m), its masking stage and detailed route (13 and 50 minutes in r29m), its clearing stage and timing (51 and 5 minutes in r29m) and its own sign-off run (89 to 147 minutes; 131 in r28m at -j 12), so `make signoff` takes about seven hours in all, a sum of parts rather than a measurement. build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure, on each revision's final database: the floorplan and scan targets (`check-final`, `mask-check-final`), insertion delay, skew and the macro clock leads on the sign-off's parasitics (`clock-report`, `mask-clock-report`), a four-state reset simulation in Icarus (`reset-check`), a scan shift through every chain (`scan-shift`), and for the masking revision `make eco-check` against the base. The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, with the extracted parasitics of the old wires, read into both corners, and placement estimates for every net that it makes or changes; it splits the clock leaves whose register clock pins see too slow an edge (flow/eco_leaves.tcl), gives the scan and input port endpoints a hold margin of their own (flow/eco_hold.tcl), adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), splits every scan enable leaf of more than 40 SE pins into strips on buffers of their own (flow/se_split.tcl), routes the whole block again globally and repairs setup once more on the guides' parasitics (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths, on the failing hold paths (one threshold slower a round, on to RVT, which only these swaps use, flow/rvt.tcl, and on a path with no cell left its launch flop) and on the drivers of pins within 5% of the slew limit (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change. The masking stage does the same scan enable split and setup repair on the guides around its own reroute of the signal nets, and uses the same two scripts after it. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`). runs/signoff.csv is written by `signoff run --record`, and runs/signoff_eco.csv is the masking revision's record, written by the same command in the patched copy (build/eco/src/runs/signoff.csv) and copied. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
