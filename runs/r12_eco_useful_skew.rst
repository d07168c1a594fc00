r12: ECO stage with useful skew and r10's margins, and the whole sign-off run
============================================================================

Run r12 ran the ECO stage of commit f77c45f on r08's routed database (RTL of commit 4d2cbfe): the repair with 20%
slew and capacitance margins, 20 ps setup and 8 ps hold, useful skew on the registers captured well before their
launch (flow/eco_skew.tcl), a new global route, and the detailed route in a session of its own (flow/eco_route.tcl).
It then built the final views and ran the whole sign-off (``signoff run signoff/mvr.toml -j 12 --record``) with the
own checks beside it and the clock report on the sign-off's parasitics.

The detailed-route session stopped after the fill with STA-0341 (incomplete command), because flow/eco_route.tcl was
edited (commit ac8e6ab, the stack count) while the session was still reading it. The routed and filled database had
been written. The rest of the committed script (markers, extraction, timing, Vt swaps, write) ran on it in a session
of its own, from the same script text, so the database equals what the stage gives. The stack count printed by the
routing session (0) is the old count, which missed the stacks (see run r11).

ECO stage
---------

::

   eco: before, timing 11_eco_before: SS setup -69.0 ps (TNS -616.7), hold 15.2 ps (TNS 0.0); FF setup 217.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   [INFO RSZ-0034] Found 402 slew violations.
   [INFO RSZ-0038] Inserted 561 buffers in 343 nets.
   eco_skew: u_cdf/picked_q[10]$_DFFE_PP_ setup -49.5 ps, capture 57.7 ps before launch, output setup 609.5 ps, hold 51.7 ps
   eco_skew: u_cdf/picked_q[13]$_DFFE_PP_ setup -38.1 ps, capture 37.5 ps before launch, output setup 557.4 ps, hold 45.1 ps
   eco_skew: u_nbr_scan/u_hit_any[0]$_DFF_P_ setup -20.0 ps, capture 42.8 ps before launch, output setup 315.7 ps, hold 74.0 ps
   eco_skew: u_nbr_scan/u_hit[12]$_DFF_P_ setup 11.2 ps, capture 40.2 ps before launch, output setup 468.1 ps, hold 62.6 ps
   eco_skew: u_nbr_scan/u_hit[14]$_DFF_P_ setup 14.0 ps, capture 40.3 ps before launch, output setup 489.3 ps, hold 51.5 ps
   eco_skew: 8 buffers on 4 leaves; of 127 endpoints under 20.0 ps, 5 captured 30.0 ps or more before launch
   [INFO RSZ-0051] Resized 66 instances: 32 up, 0 up match, 0 down, 34 VT
   [INFO RSZ-0032] Inserted 429 hold buffers.
   eco: 1126 cells changed, 172858 nets unrouted and routed again globally
   eco: routed in detail in 2567 s
   eco: 0 nets with two or more pins have no wires
   eco 11_eco: 0 router markers left
   eco: after, timing eco_11_eco: SS setup -5.2 ps (TNS -5.4), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)
   eco_vt: 13 cells swapped to SLVT, 0 taken back for hold, SLVT 18.5% of 173255 cells
   eco: after vt swaps, timing eco_11_eco_vt: SS setup 13.7 ps (TNS 0.0), hold 10.3 ps (TNS 0.0); FF setup 242.7 ps (TNS 0.0), hold -5.3 ps (TNS -10.0)

The first session took 599 s, the detailed route 2,567 s on 14 threads (beside the sign-off's drc and lvs checks of
run r11 for its first 20 minutes). The useful skew moved the clock of five registers by two BUFx2 each; the worst
path of r06 to r10 (context record to u_cdf/picked_q[13]) is no longer among the failing ones. Setup at SS is met in
the stage's own timing after the Vt swaps, with 13.7 ps to spare. Hold at FF misses by 5.3 ps on scan paths, as in
r10: the repair leaves 8 ps, and the reroute takes 13 ps.

Sign-off
--------

SIGNOFF_RESULTS

Own checks
----------

OWN_CHECKS

.. image:: img/r12_final_layout.png
   :width: 600

.. image:: img/r12_final_clock.png
   :width: 600
