Top-37: the release run, and two global-route trials on its tree
=================================================================

Top-36's machine was replaced while its detailed routing ran, and its build folder was lost with it. Top-37 is ``make -k -j2 signoff`` again, from a clean clone of ``98529b4`` into an empty build folder, on the new machine (15 cores of an AMD EPYC), started at 17:51 on 2026-12-23. The flow is that of top-36 (``7fe45b4``); the commits between the two touch only records and comments. Slice-11 is the slice of the same run.

The slice (slice-11)
--------------------

The slice was built from synthesis to GDS on 4 threads in 46 minutes (detailed routing 31 of them), and its views were written one corner a session. Its ``6_final.odb`` has the sha256 ``fdaf705e108e`` of slice runs 8 and 10. ``signoff run signoff/mcr_slice.toml -j 8``, run by the make beside the top's placement, took about 12 minutes: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), setup +55.6 ps, hold +8.3 ps, 31.56 mW, the same figures as slice run 10.

The top through global route
----------------------------

Synthesis and floorplan took 4 minutes, placement 15 and the tree 10, on 4 threads. The tree stage repeats top-35d's and top-36's figures exactly: 54,936 cells, 3,997 hold buffers, 7 scan hops latched. Global route on 5 threads took 36 minutes and repeats top-36: zero overflow after 10 extra iterations, 67 slew misses mended with 93 buffers and 16 resized cells, no setup miss at the 40 ps margin, hold repair over 2,922 endpoints ending at -2.94 ps (TNS -4.84 ps) on ``u_completion_merge.g_queue[7].u_queue.count[2]/SI`` after 18 minutes, 56,409 cells, SLVT 4.1%. Detailed routing on 12 threads started at 19:40; its iteration 0 ended at 32,610 violations, as top-36's.

Global-route trials on top-37's tree
------------------------------------

Two trials ran the global-route stage alone on a copy of top-37's tree database (``4_cts.odb``), each on 5 threads beside the release run's global route and detailed routing. Both aim at the slew that routing finds on long nets (top-34: 217 pins over 320 ps at SS after routing, none at the global-route estimate).

``flow/probes/net_layers.tcl`` reads each net's length per layer from the global router's guides. On top-37's global-route database, 6,076 nets have guides over 100 um, and 1,313 of them have more than half of that length on M2 and M3, while M5 carries only 7.4% of the long nets' length (its usage in the congestion report: 7.0%).

Top-37w: a wire length limit in the stage's repair (``MCR_GRT_MAX_WIRE_LENGTH = 100``, a wrapper in ``flow/mcr/grt_pre.tcl`` that adds ``-max_wire_length`` to the stage's ``repair_design``). OpenROAD warned that a limit under 150 um lengthens wire delays (RSZ-0065). After 35 minutes the repair had inserted 1,249 buffers on 1,233 of the first 12,000 of about 58,000 drivers, with a detailed placement after each batch, and was stopped: at that rate it would have taken over two hours and some 6,000 buffers, most of them on nets whose wire lies on M4 and above, where the estimate is not the problem. The wrapper goes into the flow unset in the first commit after release 1.0; the limit is not adopted.

Top-37r: the global router's resistance-aware mode (ORFS's ``ENABLE_RESISTANCE_AWARE = 1``, ``global_route -resistance_aware``). The first global route took 764 s against 255 s, and ended at zero overflow. Of the nets with guides over 100 um (5,983), 1,229 lie mostly on M2 and M3; M4 takes 25.1% of their length (22.9%), M7 27.0% (26.0%), M6 16.8% (19.4%), M5 6.9% (7.4%). The stage's repair found 56 slew misses (67), mended with 89 buffers and 8 resized cells; setup had one endpoint under the 40 ps margin, mended by 4 resized cells; hold repair started from 2,178 endpoints at -29.1 ps (TNS -2,776 ps; top-37: 2,922 at -40.5 ps, TNS -1,592 ps) and ended at +2.30 ps with no endpoint below zero (top-37: -2.94 ps), after 16 minutes. The database has 56,146 cells (top-37: 56,409). It has not been routed: the machine's memory takes one detailed routing of the top at a time, and the release run's came first. Whether the mode lowers the slew after routing is therefore not known.

Detailed routing and the final stage
------------------------------------

Detailed routing on 12 threads took 1 h 42 min (19:40 to 21:22), with a peak of about 30 GB: 32,610, 7,497, 6,023, 442, 165, 76, 22, 9, 4 violations after iterations 0 to 8, then 1 from iteration 10 to 26, and 0 after iteration 27. Top-34 had reached 0 after 8 iterations; the one violation left for 17 iterations was not read.

The final stage's session (``flow/mcr/route_eco.tcl``, SPEF read at both corners) found, before its swaps: setup -78.4 ps on 119 endpoints at SS (TNS -2,558 ps), hold -16.0 ps at SS and -11.5 ps at FF on 12 endpoints, 218 slew violations. After 166 threshold-voltage swaps (R to SLVT 115, LVT to SLVT 39, and 12 LVT to RVT for hold): setup -13.6 ps on 1 endpoint (``u_steering.eligible[6]``, from ``u_steering.in_cmd[15]``), hold -0.5 ps at FF on 1 endpoint, slew unchanged. It listed one hold cell for that endpoint, which was not put in (``ECO_HOLD_ROUTE`` is not 1).

The setup path left is steering's command decode, a chain of gates from ``in_cmd[15]`` (its clock arrives 604.9 ps after the edge, through the command clock gate), half of them SLVT after the swaps; the swaps left it at -13.6 ps, and sizing or buffering would be needed to shorten it (``place24893``, a BUFx4 with 8 loads and 89 ps of slew, and the NOR2 after it, 114 ps). Top-34's final stage had ended at +0.2 ps. The stage took about 18 minutes to the GDS.

Sign-off of the top
-------------------

``signoff run signoff/mcr.toml -j 8``, run by the make from 21:40 to 22:33 with the project's checks beside it: SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults. DRC passes on the deck's 347 of 1,734 windows (570,543 markers in 20 rules that stock blocks break too, not judged), routing and LVS pass, IR drop is 0.87% on VDD and 0.82% on VSS (limit 1.5%), power 278.4 mW at TT on the workload (252.5 mW of it the eight slices at slice-11's figure).

================  ================================================  ==========================================
Check             Top-37                                            Top-34
================  ================================================  ==========================================
setup             -13.6 ps at SS on 1 endpoint; met at TT and FF    +0.2 ps at SS
hold              +3.3 ps at SS, +0.2 ps at TT, -0.5 ps at FF on    +4.0, -10.9 (2 endpoints), -16.3 ps
                  3 endpoints (0.9 ps in all)                       (315 endpoints)
port skew         43.8 ps at SS, 30.8 ps at TT, 28.2 ps at FF;      62.2, 66.9, 68.0 ps; 1 register over
                  none of 1,641 over 47.15 ps
clock slew (TT)   130.7 ps on 1 of 12,136 pins (limit 60)           34.0 ps
slew              184 pins at SS, 52 at TT, 77 at FF (limit 320)     217, 67, 80
================  ================================================  ==========================================

The mean ``core_clk`` arrival at the port registers is 555.7 ps at SS, 419.6 ps at TT and 343.6 ps at FF; ``ring_clk``'s is 362.5, 282.5 and 237.2 ps (port skew 42.9, 35.3 and 30.4 ps against 0.5 ns).

Hold at FF went from 315 endpoints at -16.3 ps (top-34) to 3 endpoints at -0.5 ps, and port skew into its window at every corner (3.3 ps to spare at SS; review row C2 asks for 10). Both follow the tree read on the rising edge, the chains off the slices and the slices' early derate during the global route's hold repair. The three hold misses are scan inputs of the register block at FF.

Clock slew: the one pin over is ``u_registers.inj_valid[7]/CLK``, on ``clknet_4_15_0_core_clk_regs``, a net of the tree's fourth level that the tree builder gave one register besides its eight leaf buffers. The driver stands at x = 328.8 um and the loads at 408 to 430 um. Its guide and its wire lie 109 um on M2 and 49 um on M3 (``flow/probes/net_layers.tcl``), although the clock layer range (``MIN_CLK_ROUTING_LAYER``) starts at M4. Across the global-route database, the 3,050 clock nets have 23.5 mm of their 64.2 mm of guides on M2 and M3, and 145 of them more than 20 um there: the clock layer range does not act in this global route. Why it does not was not read.

Slew: ``flow/probes/slew_nets.tcl`` (one corner loaded, the final SPEF) lists 184 pins over 320 ps at SS on 81 nets. 37 of the nets are the upper slices' ``out_flit`` outputs into the crossbar's queues 4 to 7 (21 from slice 4, 8 from slice 6, 4 each from slices 5 and 7), 148 to 195 um long, mostly on M5 or M7; the other 44 are driven by buffers (22 of them by BUFx2, 11 by BUFx5) and one gate. For the 81 nets, the routed wire lies on the layers of the global-route guides, within a few um on each layer (M5 2,706 um in the guides and 2,730 um routed, M7 6,221 and 6,219 um), and only 19 of them run mostly on M2 and M3. So the slew misses do not come from routing's choice of layer. They come from the estimate's capacitance of long wires that run beside each other in a bus, as the layer RC check's long-net figure shows. A wire length limit and the resistance-aware router (the trials above) act on layer and length, and so do not reach this cause. What would reach it is a buffer at each far slice output pin (as the flow already places at far top ports), or a slew round after routing with the extracted parasitics.

The project's checks on this run
--------------------------------

- ``make flat-timing`` (top-37 with slice-11): fails. Setup -26.3 ps at SS in ``func`` on 7 endpoints into the slices, hold -3.6 ps at FF in both modes on 10 endpoints from the slices' outputs (top-34: -32.9 ps and -16.3 ps). After routing, the slices' registers are clocked 2.8 ps after the top's at SS and 6.6 ps before them at FF (top-34: 18.1 ps after at SS). Inside the slices, flat timing gives the slice's own figures within 0.3 ps.
- ``make scan-shift``: 23 chains passed (2 in the slice, 21 in the top), 0 failed. ``make four-state``: 2 passed. ``make ir-feed``: 8 passed. ``make slice-vt-check``: the slice's SLVT share is 13.3% at placement.
- ``make rc-correlation``, run by hand after the make's own-checks recipe stopped at the flat-timing failure. Slice-11: means -0.14%, -0.09%, -0.52%, long nets 57.2% of 3,640, endpoint check held (0 of the endpoints that met 80 ps fail after routing), 5 passed and 1 failed, as slice run 8. Top-37: means -0.33%, +0.52%, -0.79% (pass), long nets 37.5% of 21,625 (fail), and the endpoint check fails: 1 endpoint that met the 40 ps target at global route fails setup after routing (5 fail there in all, worst -14.9 ps by the check's own extraction); 4 passed and 2 failed.
- ``make handoff HANDOFF_RUN="slice-11 and top-37"`` and ``make handoff-check``: the manifest names commit ``98529b4``; the read-back passed 20 of 20 items, and the hand-off views give sign-off's slack in every mode and corner (the top's setup -13.62 ps at slow, hold -0.49 ps at fast).

Release sign-off
----------------

``signoff run signoff/mcr.toml --release -j 4`` on top-37, 22:16 to 23:44: SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults. The four failed checks are the four listed in signoff/pending, which ``--release`` counts as failed; every other check passed as in the run without it. ``signoff run signoff/mcr_slice.toml --release -j 8`` on slice-11, 00:50 to 00:57 on 2026-12-24: SIGNOFF PASS, as on slice runs 8 and 10.
