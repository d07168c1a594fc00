# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout, run r10](runs/img/r10_final_layout.png)

## Targets

One column for each revision. Base figures come from the whole sign-off run of run r10 (RTL of commit 4d2cbfe, flow of commit 351c69f) unless another run is named. Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Masking revision |
|---|---|---|---|
| core_clk setup, SS | 1.25 ns, 40 ps uncertainty, 5% OCV | -11.2 ps on 1 of 56,013 endpoints (CDF engine pick), r10 | layout not built |
| hold, SS, TT and FF | 8 ps uncertainty | met at SS and TT; -5.6 ps at FF on 6 endpoints, r10 (met at every corner in r09) | layout not built |
| slew and capacitance | Liberty's | 39 pins over the slew limit at SS, 89 at FF (scan enable tree); no capacitance miss, r10 | layout not built |
| clock skew and macro clock leads | own clock report | SS 454.8 to 567.3 ps (skew 112.5 ps), FF 285.1 to 356.9 ps (71.8 ps); every macro clock pin ahead of its flops, r10 | layout not built |
| clock slew at registers | 60 ps (sign-off) | not reached in r10 (the sign-off run was cut off before its clocks check); 21 pins over at TT in r06 | layout not built |
| static IR drop | 2% per rail | VDD 2.12% (14.8 mV) in the IR tool's log of r10, whose check had not given its verdict when the run was cut off; VSS not reached; r06 VDD 4.20%, VSS 5.62% | layout not built |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench (make eco-function) |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded, r08 | same outline (frozen) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 55.88% routed; SLVT 18.5% of 173,068 cells, r10 | layout not built |
| size | 1.5 times 96,000 cells at synthesis | 154,182 cells after synthesis, r08 | 182 gates and 8 flops added by the patch |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net, r10 | layout not built |
| DRC, LVS | kit deck, no marker beyond a stock block's | fail: 35 M2 stubs missing from the GDS and six M2, M3, M4 and V1 rules, r10 (r09 passed the rules) | layout not built |
| rtl check | final netlist against the RTL | fail: 4,172 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass, r10 | not run |
| power | | power check passed in r10, figure not recorded (the run was cut off before its report); 107.3 mW at TT in r06 (estimate) | not run |

Neither revision is signed off. The whole sign-off run of r10 failed. It was cut off at the end of the working session after 90 minutes, before its ir, routing, clocks, sdc, constrained, exceptions, levels and goals checks gave their verdicts, so it has no final verdict line and wrote no record. Its misses are setup by 11.2 ps on one path, hold by 5.6 ps at FF, slew on the scan enable tree, the GDS and DRC rules above and the rtl check's naming fault. Each stands in signoff/pending with its figure and cause. The own checks pass on r10: floorplan and scan targets, the four-state reset check, the scan shift of all eight chains and the clock report.

Run r10 (runs/r10_eco_global_reroute.rst) is the base revision's best routed database. Its ECO stage repairs on the extracted wires of the detailed route, then routes the whole block again, and that reroute gives back up to 31 ps of setup, the hold margin and the slew margin. The stage's other attempts (r07, r08, r09) are in the run records. The estimates of placement and global route were fitted to the block's own wires (runs/r08_rc_fit.rst), and the fit is not yet read by the stages.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) and ECO stage (flow/mask.tcl) were run on the routed base up to global route, and the patched netlist was proved equal to the patched synthesis there. The stage has not been run through detailed routing, so the revision has no layout, no sign-off run and no release. Release 1.0 has not been made.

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
    make droute eco    # detailed route on 14 threads, then the ECO stage on extracted parasitics (two sessions)
    make final         # final database, netlist, DEF and GDS
    make signoff       # both revisions from a clean checkout: the base (signoff-base), then the masking
                       # revision (signoff-eco), each with its whole sign-off run and own checks
    make check-tests   # each own check on a copy broken on purpose, which must fail
    make eco-function  # the masking revision's patches applied to a copy, and its bench
    make mask-eco      # the masking revision's synthesis, netlist patch and ECO stage on the routed base
    make views         # hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout. In its parts (runs r08 and r10) it takes about four hours on this machine: synthesis 5 minutes, placement 7, clock tree 11, global route 15, detailed route 50, the ECO stage 69, the final views 5 and the sign-off run about 85, with the own checks beside it. build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure: the floorplan and scan targets again on the routed database (`check-final`), insertion delay, skew and the macro clock leads (`clock-report`), a four-state reset simulation in Icarus (`reset-check`) and a scan shift through every chain (`scan-shift`). The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), and routes the whole block again globally (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own (11_eco.odb), fails if a net is left without wires, and ends with Vt swaps (flow/eco_vt.tcl), which change no wire. The masking stage uses the same detailed-route script. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`, the frozen macros, M8/M9 mesh, chains and moved cells against the base). runs/signoff.csv is written by `signoff run --record`. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
