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
