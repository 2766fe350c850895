Top-35 and top-36: parasitics at every corner, the tree on the rising edge, global route, and the release run
==============================================================================================================

Top-35a to top-35d are trials on copies of top-34's databases, on a machine that was replaced before the last of them ended; their build folders are gone, and their figures below are the ones read in those sessions. Top-36 is the first run of ``make -k -j2 signoff`` from a clean clone into an empty build folder, with the flow that those trials led to.

Parasitics at every corner in the final stage (top-35a)
-------------------------------------------------------

Top-34's final stage counted 70 hold misses at FF (worst -18.5 ps), where sign-off counted 315 (worst -16.3 ps). Its ECO session (``flow/mcr/route_eco.tcl``) loads both corners and read the SPEF once, without ``-corner``; OpenSTA then put the parasitics on the slow scene only, and the fast corner was timed with none. ``route_eco.tcl`` now reads the SPEF with ``read_spef -corner`` once for each corner of ``CORNERS`` (``8f3e937``), and ORFS's final report, which reads the SPEF without ``-corner``, gets a wrapper in ``flow/mcr/final_pre.tcl`` that reads it into every corner's scene (``0a05cfb``).

Top-35a is top-34's routed database through the final stage again with both changes (4 threads). Before its swaps: setup -52.6 ps, hold at FF -25.2 ps on 323 endpoints. After 15 setup and 13 hold threshold-voltage swaps: setup +0.2 ps, hold at FF -16.3 ps on 314, equal to sign-off's worst. Of the 314, 306 are the flit data inputs of crossbar queue 2's and queue 3's entries, launched by slices 2 and 3; the other 8 are scan inputs. The stage chose hold cells for all 314 (by its own estimate 106 stay below zero, the worst at -3.4 ps); they were not put in.

One of those paths, queue 2 entry 0 ``flit[27]``, read at FF on the tree database (placement estimate) and on the routed database with the SPEF:

==========================  ===============================
Part of the path            Routed against the estimate
==========================  ===============================
slice clock pin             11.2 ps earlier
slice clock to output       5.3 ps earlier
wire to the queue           2.7 ps faster
queue register's clock      2.0 ps later
hold slack                  +11.9 ps estimated, -11.0 ps routed
==========================  ===============================

The slices' launch is early after routing at FF by about as much as the miss. The tree stage balanced the slices on the slice view's clock path as ``sta::vertex_worst_arrival_path`` gave it, which was the falling edge at the slice's clock pin, up to 30 ps later than the rising edge that clocks the slice's registers.

The tree on the rising edge (top-35b to top-35d)
------------------------------------------------

``flow/mcr/slice_clocks.tcl``, ``port_clocks.tcl``, ``lockup.tcl`` and ``flow/mcr_slice/tree_mean.tcl`` now read arrivals with ``sta::vertex_worst_arrival_path_rf`` on the rising edge, and the hang chains of the top's registers are laid off the slices by default (``MCR_CHAIN_AVOID_SLICES = 1``; ``298a950``). The slice's tree means, written again from slice run 8's database on the rising edge: 213.5 ps at SS (231.5 ps on the worst edge) and 128.0 ps at FF (131.7 ps). The slice's GDS and Liberty did not change.

Each trial is top-34's placement with a new tree stage, on 4 threads, about 12 minutes each. Balance is the slices' register mean (clock pin arrival plus the view's tree mean) less the top's register mean; the limit is 10 ps.

=======================================  ========  ========  ==============  ========  =========  ================  ======
Tree                                     Bal. SS   Bal. FF   Hops > 80 um    Lockups   Hold bufs  Setup, hold (ps)  Cells
=======================================  ========  ========  ==============  ========  =========  ================  ======
top-34 (worst edge, old chains)          +5.2      -3.0      58              3         2,548      +39.8, +9.95      53,831
top-35b: rising edge, old chains         +3.4      +1.4      58              5         3,931      +39.9, +9.93      54,934
top-35c: rising edge, chains off the     -2.1      -7.4      5               13        64         +28.2, -17.8      54,730
slices, lockups on the worst edge
top-35d: rising edge throughout          -2.1      -7.4      5               7         3,997      +12.3, +9.90      54,936
=======================================  ========  ========  ==============  ========  =========  ================  ======

Top-35c's lock-up placement still read the worst edge, left an unlatched credit scan hop with 72 ps of skew at FF, and its hold repair stopped on it. Top-35d is the committed flow. Its port registers all lie in their window at both corners, with 22.7 ps to spare at SS (577.5 to 624.8 ps around 600.4 ps) and 18.5 ps at FF (346.9 to 399.3 ps around 370.7 ps). Its worst setup, +12.3 ps, is a scan input behind a lock-up latch (flow mode, false in func); the worst functional path, steering's ``current``, has +23.4 ps. Of the hops over 80 um, 4 are slice clock chains and 1 a clock-trim hop.

Global route on top-35d's tree
------------------------------

With M4 and M6 at 0.15, top-35d's global route ended with 10 overflows after 30 extra iterations. Probes of the global route alone on the same tree reached zero after 10 iterations with M4 and M6 at 0.10 and at 0.05; the flow takes 0.10 (``888f463``).

To make the paths that the slices launch start earlier in the stage's hold repair, a first form put extra hold uncertainty on the clock pins of the 9,863 registers that a slice output reaches. That also took their scan inputs, and the repair ran for over 40 minutes with one of them as its worst endpoint; it was stopped and the form dropped. The form that the flow keeps (``MCR_GRT_SLICE_EARLY_DERATE = 0.86``, ``flow/mcr/grt_pre.tcl``) sets an early cell-delay derate of 0.86 on the eight slice instances for the duration of the stage's repair only, about 15 ps on the slices' 170 ps clock-to-output at FF, and puts back the tree stage's early derate (0.95) after it. ``MCR_GRT_SLEW_MARGIN = 25`` gives the stage's ``repair_design`` a 25% slew margin.

Top-35e, top-35d's tree with ``888f463`` on 5 threads: zero overflow after at most 10 iterations, 67 slew misses repaired with 93 buffers, no setup miss at the 40 ps margin, and hold repair on 2,922 endpoints at -2.94 ps (TNS -4.84 ps) after 1,180 iterations, its worst endpoint one scan input, ``u_completion_merge.g_queue[7].u_queue.count[2]/SI``, when the machine was replaced. It went no further.

Slew after routing (review row C3 and the electrical check)
-----------------------------------------------------------

Sign-off on top-34 lists 218 pins over 320 ps at SS: 120 over 336 ps, 65 over 352 ps, 29 over 368 ps, 13 over 400 ps and 3 over 448 ps, the worst 481.6 ps. On top-34's routed database, 594 pins lie over 288 ps, 1,366 over 256 ps, 2,043 over 240 ps and 3,190 over 224 ps. The worst are the slices' ``out_flit`` nets (about 170 um) into placement buffers, and long nets driven by BUFx2 and BUFx5. The global-route estimate puts these slews far lower than routing does:

=====================  ===============  ==========
Pin                    Estimate (GRT)   Routed
=====================  ===============  ==========
``place26524/A``       276.0 ps         481.6 ps
``wire28149/A``        144.7 ps         385 ps
``place21165/A``       268.7 ps         385 ps
=====================  ===============  ==========

``wire28149/A``'s net (``net23856``) was routed 129 um upright on M3 in a column channel (x 143.6 um, y 195.7 to 324.2 um); its SPEF gives 4,885 ohm and 34.7 fF, where the estimate assumed the layers above. A 25% slew margin at global route found only 67 misses, so the slew misses after routing are not expected to close by that margin; a slew round after routing is not in the flow.

Hold repair at global route
---------------------------

Top-35e's hold repair showed the same worst endpoint, ``count[2]``'s scan input at -2.94 ps, from iteration 1,180 on, and was read as cycling. A guard on the passes of the stage's repair went into the flow (``MCR_GRT_REPAIR_MAX_PASSES = 1000``, ``7fe45b4``). Top-36's repair of the same tree showed that the reading was wrong: one iteration is one endpoint of a single pass, and the repair ended by itself after 2,920 iterations over its 2,922 endpoints (25 minutes), at -2.94 ps and TNS -4.84 ps, on the same scan input. The guard did not act. The extra-uncertainty form above was stopped after 40 minutes; whether it cycled or was only slower was not read.

Top-36: ``make -k -j2 signoff`` from a clean clone
--------------------------------------------------

A clean clone of ``7d2aef7`` into an empty build folder started ``make -k -j2 signoff`` at 11:49 on 2026-12-23. The clone was moved to ``7fe45b4`` (the pass limit at global route, which only ``flow/mcr/grt_pre.tcl`` and the routing section of ``flow/mcr/config.mk`` read) while the slice was still routing, before any stage of the top had run.

The slice (slice run 10 in the run table) was built from synthesis to GDS on 4 threads in 79 minutes (detailed routing 51 of them), and its ``6_final.odb`` has the sha256 of slice run 8, ``fdaf705e108e``: the committed flow rebuilt the signed-off slice bit for bit on a new machine. Its views were written one corner a session. ``signoff run signoff/mcr_slice.toml -j 8`` on it, beside the top's placement, took 15 minutes: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), setup +55.6 ps at SS, hold +8.3 ps at FF, port skew 36.3 ps, clock slew 20.2 ps, IR drop 0.34%, 31.56 mW, 19,874 placed cells.

The top's synthesis and floorplan took 7 minutes, its placement 29, and its tree 20 on 4 threads. The tree stage repeated top-35d's figures exactly (54,936 cells, 3,997 hold buffers, 7 scan hops latched; balance -1.9 ps at SS by the stage's own count). Global route on 5 threads took 55 minutes: zero overflow, 67 slew misses mended with 93 buffers and 16 resized cells, no setup miss at the 40 ps margin, and the hold repair over 2,922 endpoints (from -40.5 ps, TNS -1,592 ps) ended at -2.94 ps (TNS -4.84 ps) after 25 minutes, with 56,409 cells and an SLVT share of 4.1%.

Detailed routing on 12 threads started at 15:00. Its iteration 0 ended after 64 minutes at 32,610 violations (top-34: 31,305), with a peak of 30.1 GB; iteration 1 ended after 69 minutes at 7,497 violations (top-34: 6,223), peak 32.6 GB, so the router converges as it did on top-34, at about half its speed. This machine (15 cores of an Intel Xeon at 2.0 GHz) ran every stage 1.4 to 2.6 times as long as the machine of top-34, so the routing stage, the final stage, the top's sign-off and the project's checks could not end within the session; the detailed router keeps no state between iterations, and a stop of the session ends the run. The top of the release run has therefore no routed figures, and release 1.0 waits for a run that ends. The databases through global route are in the run's build folder.

The machine was replaced during iteration 2 of that detailed routing, and the build folder went with it. The release run was made again on the next machine as top-37 (runs/top-37.rst).
