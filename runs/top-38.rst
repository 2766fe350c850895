Top-38: the trunk nets' registers and a slew repair with capacitance to spare
=============================================================================

Started on 2026-12-24 on a new machine (15 cores, 47 GB) with an empty build folder, from commit ``33ccc27`` for the slice and from ``61fcf37`` to ``de1d2b1`` for the top's stages, each named below. It aims at two of top-37's four open sign-off items: the clock pin at 130.7 ps of slew at TT (review row C3, ``mcr:clocks``) and the 184 slew pins at SS after routing (row C6, ``mcr:electrical``). It was not taken to detailed routing in time for this record; what it shows is at the tree stage and global route.

The slice (slice-12)
--------------------

``make slice-signoff SIGNOFF_JOBS=8`` built the slice from synthesis to GDS on 4 threads in 1 h 21 min (01:35 to 02:56, detailed routing about 45 minutes), slower than slice-11's 46 minutes on the machine before; its views were written one corner a session. Its ``6_final.odb`` has the sha256 ``fdaf705e108e`` of slice runs 8, 10 and 11. ``signoff run signoff/mcr_slice.toml -j 8``: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), setup +55.6 ps at SS, 31.56 mW, as slice run 8.

Why the clock layers did not act
--------------------------------

OpenROAD's global router gives a net the clock layer range only if the net is marked as a clock and none of its pins is a register clock pin (``GlobalRouter::isNonLeafClock``, read in the router's source); every other clock net, a leaf, takes the signal range from M2, and the placement estimate gives it the signal wire values too. On top-37, ``clknet_4_15_0_core_clk_regs`` fed eight leaf buffers and one register, ``u_registers.inj_valid[7]``, so the router took it for a leaf: 109 um on M2 and 49 um on M3, and 130.7 ps at that register's clock pin at TT. The 23.5 mm of clock guides on M2 and M3 are the leaf nets, as the router means them to be.

``flow/mcr/clock_leaves.tcl`` (sourced by ``flow/mcr/cts_post.tcl`` after the slices, the ring leaves and the lock-up latches are on the tree, before timing repair) moves the registers of a trunk net one buffer down, so that the trunk clocks no register and takes the clock layers.

- Its first form (``61fcf37``) took every clock net that fed both buffers and registers: 7,897 registers on 1,118 nets. Nearly all were leaf nets with one buffer among eight or so registers, the buffers that ``flow/mcr/slice_clocks.tcl`` uses to hang slices and delayed register groups. Moving those registers would have delayed most of the top's registers by a buffer after the balance had been set, so the tree stage was stopped in its repair.
- Its second form (``e9225e1``) takes only nets with more buffers than registers: 2 registers on 2 nets (``clknet_4_15_0_core_clk_regs`` with 9 buffers and ``u_registers.inj_valid[7]``'s register, and one queue entry's gate net with 8 buffers and 1 register), each behind a BUFx4 of its own. 8 nets that feed clock gates and buffers stay leaves, since a gate's clock pin counts as a register clock pin. The tree stage with it (``make top-cts``, 4 threads, 24 minutes): 54,939 cells (top-37: 54,936), 3,998 hold buffers (3,997), setup +12.27 ps and hold +9.90 ps with placement parasitics, 4.3% SLVT, the same as top-37's tree.

A global route of top-38's tree database alone (ORFS ``run`` with the stage's own hook ``flow/mcr/grt_pre.tcl``, the design's Liberty and constraints loaded, 3 extra iterations, allowed to end congested; 3,052 clock nets found), read with ``flow/probes/net_layers.tcl``: ``clknet_4_15_0_core_clk_regs`` now has 156.2 um of guide, 111.7 um on M4 and 44.5 um on M5, none on M2 or M3 (top-37: 109 um on M2 and 49 um on M3); the new leaf nets under the two buffers have 1.1 and 0.6 um; the queue entry's gate net has 36.5 um on M4 and 27.4 um on M5. On top-38b's global-route database the 3,052 clock nets have 23.2 mm of their 64.4 mm of guides on M2 and M3, and 141 of them more than 20 um there (top-37: 23.5 of 64.2 mm, 145 nets; ``flow/probes/clock_guides.tcl``): those are leaf nets, which the router routes from M2 by design, so that figure was never the trunk's. The pin's slew after routing is not measured yet.

Slew repair with wire capacitance to spare
------------------------------------------

Top-37's 184 slew pins after routing lie on 81 long nets whose routed wire has more capacitance than the estimate gives (buses and crowded channels; top-34's ``net23856``: 17 fF estimated, 34.7 fF extracted), while the global-route repair had left none over 240 ps. The change is a repair_design that sees the signal wire capacitance times 1.5, which weighs long nets and leaves short ones, whose slew is their driver's and pins', almost as they were. Timing repair and every figure after it keep the fitted values.

- At global route (``61fcf37``, ``MCR_GRT_REPAIR_CAP_SCALE = 1.5``, the layers' capacitance in the global-route estimate): 347 slew and 2 capacitance violations before the repair; after 12 minutes it had checked 19,000 of some 59,000 drivers (158 nets repaired, 308 buffers), with a detailed placement after each batch, on course for about an hour and a half. It was stopped at 04:47 (top-38's tree, build/mcr).
- At the tree stage (``de1d2b1``, ``MCR_CTS_REPAIR_CAP_SCALE = 1.5``, the placement estimate, before the stage's timing repair; run top-38b on a copy of top-38's placement in its own build folder): 1,227 slew and 4 capacitance violations at 320 ps with the scaled capacitance; the repair, at 25% under the limit, found 2,303 and inserted 4,089 buffers in 2,210 nets and resized 210 cells in about a minute; with the fitted values again, 0 slew and 0 capacitance violations. The tree stage then ended at 58,836 cells (top-38: 54,939), setup +2.56 ps (top-38: +12.27; the repair starts from -92.1 ps and 671 endpoints under the 40 ps margin) and hold -18.01 ps: hold repair inserted about 1,400 buffers and stopped on ``u_completion_merge.g_queue[1].u_queue.credit/SI`` (RSZ-0064, TNS -85.0 ps), where top-38's tree ended at +9.90 ps. 3.7% SLVT.
- Top-38b's global-route stage (``make top-grt``, 5 threads, 79 minutes, 05:10 to 06:29): zero overflow after 15 extra iterations (top-37: 10), 1,625,133 um of wire. The stage's repair_design with the fitted values found 10 slew violations and mended them with 18 buffers (top-37: 67 and 93), in 21 minutes, nearly all of it a detailed placement after each buffer. Setup: 4 endpoints under the 40 ps margin, mended by 24 resized cells. Hold repair: from 2,429 endpoints at -32.0 ps (TNS -2,316 ps; top-37: 2,922 at -40.5 ps) to +0.27 ps with none below zero (top-37: -2.94 ps), in 27 minutes, its last endpoint ``u_registers.uncorrect[0]/SI`` short of the 10 ps margin. The second repair_design after timing repair (``MCR_GRT_REPAIR_AFTER_TIMING``) found nothing to mend (41 s). The stage's report: setup +43.8 ps at SS (worst path into ``u_registers.inj_valid[7]``), 0 slew and 0 capacitance violations, 60,145 cells (top-37: 56,409), 3.7% SLVT.

- Top-38c, the tree stage of top-38b again with ``MCR_CTS_REPAIR_MIN_UM = 100`` (``36cbf4e``, set on the command line; the configuration leaves it unset): the 42,682 signal nets whose pins span less than 100 um (half perimeter) are held while the scaled repair runs. It found 1,884 slew violations and inserted 3,440 buffers in 1,884 nets (top-38b: 4,089 in 2,210), and the tree stage ended at 58,175 cells with setup +2.56 ps and hold -18.01 ps on the same two endpoints as top-38b. So five sixths of the repair's nets are long ones, and the cost in setup and in that scan input's hold comes from them; holding the short nets saves 661 cells and nothing else. Top-38c went no further.

Where the repair acted on the nets of top-37's misses: of the 2,304 slices' ``out_flit`` output pins, 483 have a load more than 100 um away (Manhattan distance between the cells' corners) on top-38's tree database, and 69 on top-38b's global-route database (``flow/probes/out_flit_reach.tcl`` on both databases). The repair's buffers cut most of those long slice outputs, among them the kind that made 37 of top-37's 81 slew nets.

So the repair puts in 4,089 buffers, 27 times as many nets as top-37 had slew misses after routing, costs about 10 ps of setup at the tree stage, which the global-route stage wins back, and ends the global route with hold met at its estimate. Whether it removes the slew misses after routing is not known until top-38b is routed: its detailed routing, about two hours on this machine, would not have ended before these records had to be written, and was not started.
