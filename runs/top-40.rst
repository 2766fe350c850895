Top-40: the register ring's reset mend through a full layout pass
=================================================================

Run on 2026-12-24 on a new machine (15 cores, 47 GB) with an empty build folder. The top's RTL changed in two commits: ``74741ca`` (the ring node waits for the core domain once it has raised a request, the core domain holds a raised acknowledge and its answer through a core reset, and ``ring_out_valid`` is the output register itself) and ``661bb91`` (the handshake takes the core reset from a register of its own). Top-39 is the first of the two through global route; top-40 is the second, from synthesis to sign-off. The slice's RTL and flow did not change.

The slice (slice-13)
--------------------

``make -j2 slice-signoff slice-abstract`` from ``5b00fe6`` built the slice to GDS on 4 threads in about 50 minutes (18:20 to 19:10). Its ``6_final.odb`` has the sha256 ``fdaf705e108e`` of slice runs 8 and 10 to 12. The make's sign-off run failed its coverage check, because the bench was being edited while it ran (``the bench does not build``); ``signoff run signoff/mcr_slice.toml -j 8`` with the bench of ``efb4a35``: SIGNOFF PASS, 29 passed, setup +55.6 ps, hold +8.3 ps, 31.56 mW.

Top-39: the first mend through global route
-------------------------------------------

Synthesis to placement took about 20 minutes, the tree stage about 10 and the global-route stage 40 (2,370 s), on the flow of ``5b00fe6``. At the tree stage ``flow/mcr/clock_leaves.tcl`` moved no register (no trunk net clocked a register; 7 nets that feed clock gates and tree cells stay leaves), the slew repair put 4,248 buffers into 2,311 nets, and the stage ended at setup -44.0 ps and hold +9.2 ps with 57,844 cells. The global route ended at zero overflow; its repair found 11 slew misses (15 buffers), 1 setup endpoint and 1,561 hold endpoints, and ended at setup +40.5 ps, hold -0.23 ps on 1 endpoint (``u_registers.corrected[15]/SI``), 0 slew and capacitance misses, 58,814 cells. It was not routed: the handshake change of ``661bb91`` followed, and the build folder was set aside as ``build/mcr-39``.

Top-40 through global route
---------------------------

``make top-synth`` to ``make top-grt`` from ``661bb91`` (flow unchanged since ``5b00fe6``) took 20:33 to 21:52: synthesis to placement about 25 minutes, the tree stage 12, the global-route stage 43 (2,556 s). At the tree stage ``clock_leaves.tcl`` moved no register (2 nets that feed clock gates and tree cells stay leaves), 4 scan hops were latched, and the slew repair put 3,949 buffers into 2,174 nets; the stage ended at setup -19.2 ps and hold +9.0 ps with 58,408 cells (4.4% SLVT). The global route ended at zero overflow after 16 extra iterations; the stage's repair mended 15 slew misses with 20 buffers, and started from 8 setup and 1,929 hold endpoints. After it: setup +27.3 ps, hold +5.1 ps (no endpoint below zero, 18 hold buffers), no slew or capacitance miss at the estimate, 59,460 cells (4.5% SLVT).

============================  ==============  ==============  ==============
At global route               Top-37          Top-38b         Top-40
============================  ==============  ==============  ==============
overflow                      0 (10 iter.)    0 (15 iter.)    0 (16 iter.)
slew misses mended            67              10              15
setup                         met at 40 ps    +43.8 ps        +27.3 ps
hold                          -2.94 ps        +0.27 ps        +5.1 ps
cells                         56,409          60,145          59,460
============================  ==============  ==============  ==============

Detailed routing and the final stage
------------------------------------

Detailed routing on 12 threads took 2 h 8 min (21:52 to 00:01), with a peak of 34.0 GB: 33,761 violations after iteration 0 (top-37: 32,610), then 7,875, 6,540, 694, 243, 148 and 61, 2 from iteration 26 on, and 2 at the end of the router's iterations. Both are metal spacing at slice 1's east edge (x = 245.54 um): ``net27478`` on M4 and ``net27480`` on M2, each against the slice's obstruction. They were not mended.

The final stage's session (``flow/mcr/route_eco.tcl``, the SPEF read at both corners) found, before its swaps: setup -116.3 ps on 422 endpoints at SS (TNS -9,758 ps), hold -18.5 ps at SS and -22.2 ps at FF (274 endpoints in all, TNS -2,209 ps at FF), 4 slew violations and no capacitance violation (top-37: setup -78.4 ps on 119, hold -11.5 ps at FF on 12, 218 slew violations). After 461 threshold-voltage swaps (R to SLVT 135, LVT to SLVT 54, LVT to RVT 269 and SLVT to RVT 3, of them 275 for hold): setup -23.8 ps on 1 endpoint at SS, hold -2.9 ps at SS and -12.9 ps at FF on 250 endpoints (TNS -1,659 ps), 4.8% SLVT. It listed 250 hold cells, which would bring hold to +0.0 ps at FF with setup unchanged, and did not put them in (``ECO_HOLD_ROUTE`` is not 1, so routing them is not in the flow). The stage took 18 minutes to the GDS.

The tree stage's slew repair shows after routing: 4 slew violations by the flow's count, against top-37's 218. Hold at FF is the new problem: 274 endpoints before the swaps against top-37's 12.

Sign-off of the top
-------------------

``signoff run signoff/mcr.toml -j 8`` from 00:19 on 2026-12-25, with the pending list of ``5719515`` (rows from top-37), and the project's checks beside it by hand (``make -k flat-timing scan-shift four-state ir-feed slice-vt-check top-check``, then ``make rc-correlation`` at both levels), as ``make signoff`` runs them. SIGNOFF FAIL: crossings and routing failed with no row, and the clock-slew row failed because nothing failed under it. Passed: lock, size, placement, design, structure, grid, equiv, coverage, macros, bench, parasitics, corners, gatesim (24 of 24), power, rtl, lvs, exceptions, constrained, sdc, ir, clocks apart from its stale row, and mutants (2 of 2 items, with 3 survivors: ``u_ring_reset.stage1`` stuck at 1, which the bench catches since ``d10697f``, and two in the slice's acknowledgment logic that no test catches yet). DRC passes on the deck's 347 of 1,734 windows (571,137 markers in 20 rules that stock blocks break too, not judged). The run took 55 minutes and ended: SIGNOFF FAIL mcr, 24 passed; failed: crossings, routing, slack, clocks; open: electrical, record. Slack failed rather than stood open because the rows of ``5719515`` named only setup at SS and hold at FF; clocks failed on its stale row alone. Power 278.4 mW at TT, IR drop 0.82%, clock slew 45.5 ps at TT. The pending list now gives each failed item a row of its own from this report, and drops the clock-slew row.

=================  ==================================================  ==============================
Check              Top-40                                              Top-37
=================  ==================================================  ==============================
setup              -23.8 ps at SS on 1 endpoint                        -13.6 ps at SS on 1
hold               -2.2 ps at SS (1), -8.0 ps at TT (2), -12.9 ps at   -0.5 ps at FF on 3
                   FF (155 endpoints, 359 ps in all), both modes
clock slew (TT)    passes                                              130.7 ps on 1 pin
slew               4 pins at SS, 1 at TT, 1 at FF (worst 355.3 ps)     184, 52, 77
routing            2 spacing violations at slice 1's edge (M2, M4)     0
crossings          fails: a lock-up latch on the request               passes
                   synchronizer's first stage
=================  ==================================================  ==============================

The setup endpoint is ``u_steering.g_credit[0].entries[7]/D`` from slice 0's ``free_entries_valid``. The hold misses are scan hops, mostly inside the crossbar queues; the final stage's 250 listed hold cells were not put in. The crossing: the scan stitch put ``u_registers.u_request_sync.stage1`` ahead of ``u_registers.flit_event[3]`` (clocked 112.6 ps later), and ``flow/mcr/lockup.tcl`` latched that hop, so the first stage feeds the latch besides its second stage. Top-37's chain order did not put a first stage before a distant register. The stitch keeps a first stage only from ending a chain; a first stage followed in the chain by its own second stage, or a hop left unlatched there, would mend it in the next run.

The project's checks on this run:

- ``make flat-timing`` (top-40 with slice-13): fails, setup -37.4 ps (func, slow), hold -2.2 ps at slow and -12.9 ps at fast in both modes.
- ``make scan-shift``: 23 chains passed. ``make four-state``: 2 passed, 0 unknown values. ``make ir-feed``: 8 passed.
- ``make top-check`` on ``6_final.odb``: 15 of 17 pass, among them the channels (11.928 to 11.982 um) and the keep-out clear of 321,505 instances, 259,539 special shapes and 61,054 routed nets, power included. ``scan_flops`` (5 flops without scan, the lock-up latches) and ``scan_chains`` fail: both were written for the placed database and do not follow the latches.
- ``make rc-correlation``: slice means -0.14%, -0.09%, -0.52%, long nets 57.2%, no held target failing; top means -0.50%, +0.11%, -1.72%, long nets 36.8% of 24,497, no endpoint that met the 40 ps target fails after routing (1 fails in all, -23.8 ps). Each fails on the long nets only.

Not run on this run: the hand-off views and their read-back, and ``signoff run --release``.
