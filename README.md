# mvr

`mvr` is the motion-vector and reference rate estimator of an AV1 encoder's mode-decision engine. For each coding block it takes the motion search's best vector for each of the seven reference frames and the neighbours' mode info, prices every way of coding each vector (NEARESTMV, NEARMV with a DRL index, NEWMV against a stack candidate) from CDFs that adapt to the entropy coder's symbols, and returns the cheapest choice for each reference and the best reference. It is built in ASAP7 at 800 MHz with 12 SRAM macros on an L-shaped outline.

![routed layout, run r12](runs/img/r12_final_layout.png)

## Targets

One column for each revision. Base figures come from the whole sign-off run of run r12 (RTL of commit 4d2cbfe, flow of commit f77c45f) unless another run is named. Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Masking revision |
|---|---|---|---|
| core_clk setup | 1.25 ns, 40 ps uncertainty, 5% OCV | met at SS (+13.7 ps), TT and FF in both modes, r12 | ECO stage run to global route on r12, not routed |
| hold, SS, TT and FF | 8 ps uncertainty | met at SS; -1.9 ps at TT on 1 endpoint, -7.3 ps at FF on 7 (TNS -21 ps), r12 | not routed |
| slew and capacitance | Liberty's | slew met at SS and TT; 30 pins over 320 ps at FF (worst 332.6 ps, SE pins of snapshot RAM 1's read registers); no capacitance miss, r12 | not routed |
| clock skew and macro clock leads | own clock report | SS 454.0 to 582.9 ps, FF 284.5 to 361.5 ps, five registers clocked later on purpose (useful skew); every macro clock pin ahead of its flops, r12 | not routed |
| clock slew at registers | 60 ps (sign-off) | 11 of 26,966 register clock pins over at TT, worst 68.6 ps (u_cdf/g_context[63].u_context.upward), r12 (r06: 21, worst 75.1 ps) | not routed |
| static IR drop | 2% per rail | VDD 2.12% (14.8 mV) at bank 7 beside the inner corner, VSS 1.93% (13.5 mV), r12 | not routed |
| throughput | 15 cycles a block (six lanes) | 15 cycles a block, bench | 15 cycles a block with and without a mask, bench (make eco-function) |
| latency, descriptor to result | 32 cycles | 28 cycles, bench | 28 cycles with and without a mask, bench |
| outline | L, die_area_um2 80,800 to 82,450 | 286.416 x 286.2 um bounding box (81,972 um2), northeast quadrant ceded, r08 | same outline (frozen) |
| utilisation, SLVT share | 52% start, at most 28% SLVT | 52.01% at the start (r08), 55.90% routed; SLVT 18.5% of 173,255 cells, r12 | 190 cells added (8 flops), 95 removed, 6 existing moved, r12 base to global route |
| size | 1.5 times 96,000 cells at synthesis | 154,182 cells after synthesis, r08 | 182 gates and 8 flops added by the patch |
| routing | signals on M1 to M7 | no overflow, no router marker, no unrouted net in the ECO stage, r12; the sign-off's routing check not reached | not routed |
| DRC, LVS | kit deck, no marker beyond a stock block's | fail: 35 M2 wire ends missing from the GDS, and V1.M2.EN.2 (42,555), M3.S.6, M2.S.6, V1.S.3, M4.S.2 and M2.S.2 markers in the sampled windows, r12 (r09 passed the rules) | not routed |
| rtl check | final netlist against the RTL | fail: 4,172 registers and 256 macro inputs, a naming fault; equiv and gate simulation pass, r12 | not run |
| power | | power check passed in r12, figure not recorded (the run was stopped before it wrote its report); 107.3 mW at TT in r06 (estimate) | not run |

Neither revision is signed off. The whole sign-off run of r12 (`signoff run signoff/mvr.toml -j 12 --record`) ran for over 94 minutes and was stopped at the end of the working session before its routing, levels, goals and faults checks gave verdicts, so it has no verdict line and wrote no record. Of the checks it finished, slack fails on hold (TT and FF), and electrical (slew at FF), clocks (clock slew at TT), ir (VDD), drc, lvs and rtl miss on their pending rows; lock, size, structure, design, bench, coverage, placement, crossings, equiv, mutants, gatesim, grid, power, parasitics, corners, macros, exceptions, constrained and sdc pass. Each miss stands in signoff/pending with its figure and cause. The own checks pass on r12: floorplan and scan targets, the four-state reset check, the scan shift of all eight chains and the clock report, and the views build and pass their check.

Run r12 (runs/r12_eco_useful_skew.rst) is the base revision's best routed database. Its ECO stage repairs on the extracted wires of the detailed route, adds useful skew where the tree clocks a register well before its launching register, routes the whole block again globally, and routes it in detail in a session of its own. Since r10 that detailed route places V1 vias straight under V2 vias with no M2 wire between them, which the deck flags as V1.M2.EN.2; r09, which routed from the global route stage's guides, did not, and the cause is open (runs/r11_eco_split_route.rst). The estimates of placement and global route were fitted to the block's own wires (runs/r08_rc_fit.rst), and the fit is not yet read by the stages.

The reference masking revision is kept as patches on the base (eco/rtl.patch, eco/bench.patch). `make eco-src` applies them to a copy under build/eco/src, and `make eco-function` runs its bench there. Its netlist patch (scripts/eco_patch.py, 182 gates and 8 flops on 23 endpoints) and ECO stage (flow/mask.tcl) ran on r12 up to global route, and the patched netlist was proved equal to the patched synthesis on an earlier base. The stage has not been run through detailed routing, so the revision has no layout, no sign-off run and no release. Release 1.0 has not been made.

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

`make test` is what CI runs (.ci/run). It takes about 20 minutes on 8 threads. `make signoff` has not been run as one command from a clean checkout. In its parts (runs r08 and r12) the base alone takes about four and a half hours on this machine: synthesis 5 minutes, placement 7, clock tree 11, global route 15, detailed route 50, the ECO stage 53 (10 for the repair and global route, 43 for the detailed route), the final views 5 and the sign-off run over 95, with the own checks beside it. The masking revision adds its ECO stage (about 55 minutes) and its own sign-off run. build/ may be a link to a folder elsewhere; it is not part of the repository.

The own checks of `make signoff` cover what the sign-off command does not measure: the floorplan and scan targets again on the routed database (`check-final`), insertion delay, skew and the macro clock leads (`clock-report`), a four-state reset simulation in Icarus (`reset-check`) and a scan shift through every chain (`scan-shift`). The SDC sets no clock slew limit, so no clock slew script is needed. flow/eco.tcl repairs timing and slew on the routed database between detailed routing and the final views, adds useful skew where the clock tree's imbalance costs a register-to-register path its slack (flow/eco_skew.tcl), and routes the whole block again globally (11_eco_groute.odb); flow/eco_route.tcl routes it in detail in a session of its own, fails if a net is left without wires, writes the routed database (11_eco_route.odb) and only then extracts its parasitics into a SPEF file, since the extraction rewrites every wire in memory and drops the router's patches. flow/eco_timing.tcl reads the routed database and that SPEF file, swaps Vt on the failing setup paths (flow/eco_vt.tcl), which changes no wire, and writes 11_eco.odb; it fails if the router's patches are missing or change. The masking stage uses the same two scripts. The masking revision's targets are in flow/mask.mk (`make mask-synth mask-patch mask-eco mask-final`) and flow/mask_checks.mk (`make eco-check`, the frozen macros, M8/M9 mesh, chains and moved cells against the base). runs/signoff.csv is written by `signoff run --record`. signoff/mvr.power.toml is generated by `make power-sources` (scripts/gen_power_sources.tcl) from the power grid.
