# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout of the base, run r30](runs/img/r30_final_layout.png)

## Targets

One column for each revision. Base figures come from run r30 and the masking revision's from run r30m, one `make signoff` at commit 4bf12ca (runs/r30_make_signoff.rst), each with its whole sign-off run and the own checks named. Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision, r30 | Masking revision, r30m |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS, TT and FF in both modes, +6.4 ps at SS | met at SS, TT and FF in both modes, +5.6 ps at SS |
| hold, SS, TT and FF | 8 ps uncertainty | met in both modes: SS +16.6 ps, TT +14.7 ps, FF +4.0 ps | met in both modes: SS +18.9 ps, TT +13.6 ps, FF +4.0 ps |
| slew and capacitance | Liberty's | met at every corner in both modes, worst slew 311.4 ps at SS, 291.4 ps at FF | met at every corner in both modes, worst slew 288.7 ps at SS, 296.1 ps at FF |
| clock tree frozen after netlist freeze | cells, places and wires of the base's tree | n/a (the revision's reference) | met in cells, places and wires: 4,422 of r30's 4,427 core_clk and hclk nets keep their wire, and the five leaves that gain new flops were routed again (`make eco-check`); [frozen] passes |
| clock skew and macro clock leads | own clock report | SS 444.6 to 576.5 ps, FF 276.5 to 363.1 ps, three registers clocked later on purpose; every macro clock pin ahead of its flops (`clock-report`) | SS 439.0 to 574.5 ps, FF 273.0 to 359.5 ps (r30: SS 444.6 to 576.5 ps, FF 276.5 to 363.1 ps); every macro clock pin ahead of its flops (`mask-clock-report`) |
| clock slew at registers, port register skew | 60 ps at TT, 62.5 ps at SS (sign-off) | met: worst 55.2 ps; 57.2 ps | met: worst 53.1 ps; 55.8 ps |
| static IR drop | 2% per rail | worst rail 1.85% (12.9 mV) | worst rail 1.85% (12.9 mV) |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded | the base's ([frozen] passes) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 56.81% routed; SLVT 17.7% of 177,893 cells (RVT 145) (`check-final`) | 56.90% routed; SLVT 17.7% of 178,342 cells (RVT 160) (`mask-check-final`) |
| pins, layers, scan chains | pin edges, M1 to M7, eight chains | pass (`check-final`), chains of 3,369 flops | pass (`mask-check-final`), chains of 3,370 flops; pins and pin order the base's ([frozen] passes) |
| size | 1.5 times 96,000 cells at synthesis; at most 300 existing cells moved | 154,170 cells after synthesis (RTL unchanged since r08) | 182 gates and 8 flops in the patch; 536 cells and 13 flops added (five of the flops base registers renamed), 100 removed, 10 existing cells moved (`make eco-check`) |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, routing check passes | no overflow, no router marker, no unrouted net, routing check passes |
| DRC, LVS | kit deck, no marker beyond a stock block's | pass | pass |
| rtl check | final netlist against the RTL | fail: 4,172 of 26,475 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass | fail: 4,134 of 26,555 registers and 256 macro inputs, the same naming fault; equiv and gate simulation pass |
| power | | 108.6 mW at TT on the workload (an estimate: the SRAMs' share rests on their typical views) | 108.6 mW at TT on the workload (estimate) |

Neither revision is signed off, and release 1.0 has not been made, since `signoff run --release` needs every check passed. The table's figures come from runs r30 (the base) and r30m (the masking revision), one `make signoff` at commit 4bf12ca in a clean work tree (runs/r30_make_signoff.rst). That run rebuilt every stage whose inputs the commit changed: the base from its ECO stage's timing session on, on run r29's route (r29 was built from an empty build folder at commit 0831af0 with the same scripts, runs/r29_base_clean_build.rst), and the whole masking revision after its synthesis. `make signoff` has not been run from an empty build folder. The base's sign-off ended SIGNOFF OPEN, with rtl, the naming fault on the pending list, as its only open check (27 checks passed); the masking revision's ended SIGNOFF FAIL: 26 checks passed, rtl open on the pending list, and electrical failed only because the pending list still held its row for r29m's slew miss, under which nothing failed; that row is now removed, and the electrical check, run again alone on r30m with the new list (`signoff run signoff/mvr_eco.toml --only electrical`), passes 13 of 13 items, so rtl is its only open check. Both revisions' own checks pass (`check-final`, `reset-check`, `scan-shift`, `mask-own-checks` with `make eco-check`), and so do both sets of hand-off views (`make views`, from each revision's final database and its sign-off's parasitics).

The post-route repair of both revisions now works on the sign-off's figures. The timing session's Vt swaps take no XOR2, XNOR2 or HAxp5 cell to RVT, since a session with both corners times those RVT cells on the wrong fast-corner arcs (design review W10); on r30 the stage's worst hold at FF (+4.0 ps) is the sign-off's (+4.0 ps), where r29's stage read +4.0 ps and its sign-off +1.2 ps. After the last route, a pin still over the slew or capacitance limit has its driver resized and the block routed again; in r30m the clearing stage took the driver of r29m's slew miss, u_nbr_scan/_27394_, from BUFx2 to BUFx6f, and the worst slew at SS is 288.7 ps against r29m's 341.6 ps.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) goes onto the base's routed database in the masking stage (flow/mask.tcl), which routes every signal net again and keeps the wire of every core_clk and hclk net except the leaves that gain a new flop (flow/clock_wires.tcl). The base's wires are extracted for the stage's repair in a session of their own (flow/mask_spef.tcl), since the extraction rewrites every wire in memory and the stage keeps the clock wires as the router wrote them. The base's detailed route and timing scripts follow (flow/eco_route.tcl, flow/eco_timing.tcl); the detailed route sees the kept clock nets as special nets with their wires' shapes, so that it keeps clear of them, and puts the wires back unchanged (flow/clock_special.tcl). Between the two, a scripted clearing stage (flow/mask_clear.tcl) reads the router's last markers: each one between a kept clock wire and a signal net moves the new cell under it, and every cell off the kept clock nets whose own pin or obstruction on M1, V1 or M2 comes within spacing of a kept clock shape (which the router does not report) moves too, to a free place clear of the kept clock shapes on M1 and M2; every signal net is then routed again from its guides among the kept clock wires, as in the route stage (the router stops on a pin with no access point where it is given nets that keep their wires), and any other marker, or a marker or such a cell left, fails the stage. The same stage reads the route's extracted wires and resizes the driver of each net with a pin over 95% of the slew limit, or over the capacitance limit (flow/slew_resize.tcl), and places it as it places the moved cells, before that route: the route among the kept clock wires can lengthen a net that the patch did not touch, and the timing session's Vt swaps cannot speed a driver that is already SLVT. After the timing session, the clearing stage runs once more on its database and takes it unchanged unless a pin is still over a limit, in which case it resizes and routes again, and the timing session follows (flow/mask.mk). The base has the same guard after its ECO stage: if a pin is over a limit after the Vt swaps, flow/eco_fix.tcl resizes the drivers of the pins over 95% of the slew limit and routes the whole block again, and the detailed route and timing sessions run again (flow/layout.mk). The revision's sign-off runs from the patched copy (`signoff run signoff/mvr_eco.toml`), with `make eco-check` (macros, M8/M9 mesh, chains, moved and added cells and every clock net's wires against the base), the floorplan and scan check and the clock report on its final database.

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
    make signoff       # both revisions' databases (the base, then the masking revision on it), then their
                       # whole sign-off runs side by side (signoff-base, signoff-eco), each with its own checks
    make check-tests   # each own check on a copy broken on purpose, which must fail
    make eco-function  # the masking revision's patches applied to a copy, and its bench at six and eight lanes
    make mask-eco      # the masking revision's synthesis, netlist patch and ECO stage on the routed base
    make views         # hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` ran once as one command (runs r30 and r30m, runs/r30_make_signoff.rst) on a build folder that held run r29's base stages up to its ECO stage's detailed route: 4 hours 40 minutes in all (16,828 s), of which the base's timing session, electrical fix and final database took 16 minutes, the masking revision 2 hours 14 minutes (synthesis 4, the base's extraction 2, the masking stage 13, its detailed route 52, the clearing stage 55, timing 7, the second clearing stage 5), and the two sign-off runs side by side, with the own checks beside them, about 2 hours 7 minutes. From an empty build folder the base's earlier stages add about 2 hours 26 minutes (run r29: synthesis 4 minutes, placement 5, clock tree 11, global route 17, detailed route 44, the ECO stage's first two sessions 19 and 46), so a whole `make signoff` from a clean checkout takes about seven and a half hours; that has not been measured. build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure, on each revision's final database: the floorplan and scan targets (`check-final`, `mask-check-final`), insertion delay, skew and the macro clock leads on the sign-off's parasitics (`clock-report`, `mask-clock-report`), a four-state reset simulation in Icarus (`reset-check`), a scan shift through every chain (`scan-shift`), and for the masking revision `make eco-check` against the base. The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, with the extracted parasitics of the old wires, read into both corners, and placement estimates for every net that it makes or changes; it splits the clock leaves whose register clock pins see too slow an edge (flow/eco_leaves.tcl), gives the scan and input port endpoints a hold margin of their own (flow/eco_hold.tcl), adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), splits every scan enable leaf of more than 40 SE pins into strips on buffers of their own (flow/se_split.tcl), routes the whole block again globally and repairs setup once more on the guides' parasitics (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths, on the failing hold paths (one threshold slower a round, on to RVT, which only these swaps use, flow/rvt.tcl, but for XOR2, XNOR2 and HAxp5, whose RVT fast-corner arcs a two-corner session mistimes, and on a path with no cell left its launch flop) and on the drivers of pins within 5% of the slew limit (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change, or if an RVT cell that it cannot time is in the database. With those cells left out, its figures are the sign-off's: on run r30's 11_eco.odb the stage read hold +4.0 ps at FF, and a session with the FF corner alone, as the sign-off times it, read +4.00 ps. flow/eco_fix.tcl then takes the database as 11_eco_fix.odb unless a pin is over a limit (see above). The masking stage does the same scan enable split and setup repair on the guides around its own reroute of the signal nets, and uses the same two scripts after it. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`). runs/signoff.csv is written by `signoff run --record`, and runs/signoff_eco.csv is the masking revision's record, written by the same command in the patched copy (build/eco/src/runs/signoff.csv) and copied. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
