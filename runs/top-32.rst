Port registers at the fast corner, the clock trunk rule and the last global-route overflow
==========================================================================================

The machine was replaced again, so slice run 7 and the top were rebuilt from the committed scripts (slice ``6_final.odb`` sha256 ``7da23109f230`` as before; the top's synthesis, floorplan, placement and tree on 4 threads). The top's tree stage repeated top-31's figures exactly, and ``make top-port-clocks`` gave the same result at both corners: balance +8.0 ps, no port register outside the window at SS and two at FF. By the file times of the databases, the slice took 37 minutes to GDS and views on 8 threads, and the top 10 minutes for synthesis, 28 for floorplan and placement and 22 for the tree on 4 threads (top-32's tree took 25). The global route started on that tree was lost, because a ``kill`` of a stray make took its process group with it.

Port registers at FF (review row C2)
------------------------------------

The two late registers at FF are ``u_ack_demux.slice_ack_valid[1]`` and ``[0]``. Their clock paths, read with one corner loaded, show the cause::

    register                         corner  arrival  wire     cells
    u_ack_demux.slice_ack_valid[1]   fast    394.3    128.9    265.4
    u_ack_demux.slice_ack_valid[0]   fast    371.8     67.2    304.5
    u_crossbar...flit[63] (median)   fast    360.3     60.8    299.7
    u_ack_demux.slice_ack_valid[1]   slow    589.8    132.3    457.3

(hold paths, in ps). Register 1 hangs on a chain that ``slice_clocks.tcl`` laid from an earlier tap, five BUFx12 60 um apart, with 14 to 21 ps of wire between them. Wire delay is the same at both corners while cell delay shrinks by about 40% at FF, so a branch with twice the usual wire is balanced at SS and late at FF. Chains for the top's own registers now have a buffer every 30 um (``c1ff9cc``); the slices' chains keep 60 um, since their balance at FF already tracked SS within 2 ps. Run top-32 is top-31's placement with that tree:

==========  =====================  ========================  ======================  =======================================
Corner      Top registers, mean    Slices less top           Port regs outside       Port registers, least to most
==========  =====================  ========================  ======================  =======================================
slow        top-31: 634.3 ps       +8.0 ps                   0 of 1,641              606.5 to 653.0 ps, mean 633.3 ps
slow        top-32                 +5.0 ps                   0 of 1,641              615.9 to 657.9 ps, mean 637.6 ps
fast        top-31: 375.0 ps       +8.0 ps                   2 of 1,641              356.9 to 423.8 ps, mean 374.7 ps
fast        top-32                 -3.8 ps                   0 of 1,641              353.9 to 406.2 ps, mean 376.2 ps
==========  =====================  ========================  ======================  =======================================

Every port register now has at least 26.8 ps to spare at SS and 17.1 ps at FF. After the tree and its repair top-32 has setup +39.6 ps and hold +10.0 ps (the flow's figures, placement parasitics), with 2,065 hold buffers against 2,036 and 53,174 cells against 52,531.

Global route
------------

Both runs share top-32's tree and ran the routing stage's global route on 5 threads side by side. Top-32 takes the tree's rule off as before. Top-33 keeps the tree's non-default rule (``CTS_NDR_0``, double spacing) on its root nets and gives it to the 49 nets that feed clock gates (``MCR_CLOCK_NDR=1``, ``flow/mcr/grt_pre.tcl``), so that routing cannot move a gated branch against the free one::

    top-32:  M4 1, M5 2, M6 15, M7 1 = 19 gcell overflows, 1,618,789 um, 31 min 08 s
    top-33:  M4 1, M6 15, M7 1 = 17 gcell overflows, 1,618,908 um, 30 min 57 s

The rule costs nothing in the router. Top-31 had 35 on 12 threads and top-25 8 on 4 threads, so the count moves by some tens with the thread count alone. Top-32 was stopped after its first global route, and top-33 went on.

The congestion map of top-33 (``make top-congestion-map``) puts every overflow on a gcell with no horizontal capacity, one wire each:

.. image:: mcr_congestion33.png

- 9 lie on the column of gcells at x = 257.1 to 258.2 um, on the west edge of slice 6, at y = 239 to 290 um. Every pin of their nets lies in the north band or on slice 6's north edge (y = 305 to 317 um): broadcast nets of steering (``in_cmd[1]``, ``[7]``, ``[8]``, ``[51]``, ``in_data[196]``) from drivers at x = 258 to 279 um, and one credit net of steering (``_12123_``). The router took them 15 to 65 um down the column channel between slices 5 and 6 and back, so the north band above the channel's top, where those drivers sit and slice 6's north-edge pins begin, has no horizontal track left. The gcell that the slice's edge cuts has vertical capacity but none horizontally, and the detour steps through it.
- 7 lie at x = 346.6 um on the south edge of slice 6 and the north edge of slice 2, next to the row channel. The row channel between x = 308 and 358 um carries slice 6's south-edge outputs up to M7 and three clock chains of ``slice_clocks.tcl`` along y = 186.6 um (``clk_trim_net_256``, ``_265``, ``_291``), so its horizontal tracks there are full and the router spills into the slices' edge gcells.

Neither group is the hold buffers of top-20's channels, which C1 removed. Each is a single wire, but the global route still needs ``-allow_congestion`` (review row C4 stays open).

Top-33's repair at global route (5 threads, 1 h 31 min for the stage, 44 minutes of it in repair_timing) added 176 buffers on 126 nets in repair_design and repaired setup from 707 violating endpoints to +35.8 ps against its 40 ps target (434 cells resized, 14 buffers). Hold repair, with the HB delay cells given back (``c1ff9cc``), started from 652 endpoints at -64.0 ps, TNS -2.45 ns (top-31: 839 at -94.9 ps, TNS -5.02 ns), and stopped at -12.9 ps, TNS -13.7 ps (RSZ-0064), on one scan input::

    u_ack_demux.slice_ack_data[27] -> u_crossbar.g_queue[4].u_queue.read_pointer[0]/SI   hold -12.9 ps at FF

a chain hop between two clock branches, the case that review row C6 wants a lock-up latch for. Five pins stay over the 320 ps slew limit, the worst the top's ``scan_out[0]`` port at 730 ps, which slice 0 drives across the die to the east edge with no buffer. The stage left 54,098 cells with 4.0% SLVT.

Top-33's detailed routing (12 threads, ``make top-route``) started at 23:24 UTC from this global route. Its violations after each iteration, against top-20's from a global route with 3,024 overflows (top-20 stopped after two)::

    iteration   top-33    top-20
    0           31,472    35,257
    1            5,990     7,492 (after iteration 1 of 2)

    2            4,876
    3              243
    4               55
    7               26
    18              22
    63               6

After iteration 1, 2,337 of the 5,990 are end-of-line keep-outs on M2, and 639 are shorts (359 on M2, 140 on M3, 102 on M4, 17 on M6). Iterations 0 and 1 took 27 and 35 minutes, and the router ended after 64 iterations, 1 h 49 min in all, with 6 violations. All six are M6 shorts between slice 6's obstruction and the north-band nets of the global route's first overflow group, at its west edge (x = 257.52 um)::

    Short  inst:g_slice[6].u_slice net:in_cmd[7]       (257.520, 240.960) - (257.707, 240.992) on M6
    Short  inst:g_slice[6].u_slice net:in_cmd[8]       (257.520, 280.704) - (257.835, 280.736) on M6
    Short  inst:g_slice[6].u_slice net:in_data[196]    (257.520, 298.240) - (257.963, 298.272) on M6
    Short  inst:g_slice[6].u_slice net:net23882        (257.520, 298.496) - (257.771, 298.528) on M6
    Short  inst:g_slice[6].u_slice net:in_cmd[51]      (257.520, 274.432) - (258.027, 274.464) on M6
    Short  inst:g_slice[6].u_slice net:net22044        (257.520, 268.224) - (257.899, 268.256) on M6

The detailed router follows the guides of those nets into the slice's edge gcells and cannot leave them, so the overflow at global route is what remains after detailed routing. The second group (beside the row channel at x = 346.6 um) routed clean. The north band above slice 6's west end is therefore the one place to fix for C4 and C5: with it clean, this run would have routed without a violation. The final stage (``make top-final``, 13 minutes) repaired setup by threshold-voltage swaps on the extracted layout: 78 cells went to SLVT, and setup at SS went from -53.0 ps on 112 endpoints to -0.3 ps on one. Hold is not repaired in that stage, and after routing it misses by -54.2 ps at FF on 47 endpoints (TNS -792 ps), against -12.9 ps at global route; 261 pins break the slew limit::

    eco before slow: setup WNS -53.0 TNS -1475.7, hold WNS -5.0 TNS -6.7 ps
    eco before fast: setup WNS 245.7 TNS 0.0, hold WNS -54.2 TNS -792.6 ps
    eco: 78 cells swapped (L to SL 20, R to SL 58)
    eco after slow: setup WNS -0.3 TNS -0.3, hold WNS -5.0 TNS -6.7 ps
    eco after: 1 setup and 47 hold endpoints failing, 261 slew and 0 capacitance violations

Sign-off on top-33, without the function and DRC checks
--------------------------------------------------------

``signoff run signoff/mcr.toml -D work=build/mcr-c -j 12 --only placement,grid,size,structure,design,lvs,crossings,electrical,parasitics,slack,corners,routing,constrained,clocks,sdc,exceptions,macros`` (42 minutes) ended in SIGNOFF FAIL: 11 passed (size, placement, design, crossings, grid, macros, parasitics, corners, constrained, exceptions, sdc), structure failed, and routing, lvs, slack, clocks and electrical are open under their rows in signoff/pending::

    FAIL  structure    [[allow]] names that match no finding: latch lockup_latch_*
    OPEN  slack        setup -0.3 ps (func, SS, 1 endpoint); hold -5.0 ps at SS, -31.9 ps at TT, -47.9 ps at FF (44 endpoints)
    OPEN  clocks       port skew 122.0 ps at SS, 119.1 ps at TT, 114.5 ps at FF against 47.15 ps, 19 of 1,641 over
                       (worst u_completion_merge.g_queue[3].u_queue.credit at 663.8 ps, mean 541.8 ps);
                       clock slew 129.8 ps at TT against 60 ps on 78 pins (worst u_ring_node.u_core_reset_sync.sync_out)
    OPEN  electrical   slew: 261 pins over at SS, 85 at TT, 74 at FF
    OPEN  lvs          7 wires, vias or pins of the database missing from the GDS, all on M2
    OPEN  routing      5 of 23 items passed: min area 38,649 on M2 and 11,101 on M3 to M6, corner spacing 8,023 on M2 to M7,
                       6 shorts on M6 and 50 end-of-line and spacing marks on M3 and M4

The structure failure is the lock-up latch entry, committed after this run's tree, with no latch to match. The routing check noted that no wire had a patch: the final stage's extraction had dropped the router's patches before ORFS wrote the database, which explains the min-area marks and is fixed in ``d41876b`` (route_eco_apply.tcl). Sign-off's port registers have a mean of 541.8 ps at SS with extracted parasitics, against 637.6 ps with the tree stage's estimate, so the estimate of the clock wire was about 100 ps long, and the registers that routing left late are the completion merge's credit registers, as on top-20. The port window therefore still fails after routing (review row C2), and the lock-up latches, the port buffers and a hold round after routing are not in this run.

With the patches kept (``d41876b``), ``make top-final`` was run again on top-33's routed database (78 swaps put on the saved copy) and ``signoff run ... --only routing,lvs -j 14`` (21 minutes) found the layout clean but for the six shorts::

    FAIL  lvs          7 of 8 items passed: nothing fails under the pending row mcr:lvs: remove the row
    OPEN  routing      5 of 6 items passed: 6 shorts on M6 (in_cmd[51], in_cmd[7], in_cmd[8], ... and g_slice[6])

Sign-off's LVS traces the layout without a short, VDD to VSS included, so review row C5 is closed at its cause: top-20's shorts were signal routing left unfinished, not the grid. The only routing marks left are the six M6 shorts of the north-band nets at slice 6's west edge (C4).

.. image:: mcr_route33.png

Top-33 after the final stage (``make top-picture`` on its ``6_final.odb``, reduced to half size).

A hold and slew round on the routed database belongs in the same scripted stage (``flow/mcr/route_eco.tcl``) and is not written yet.

The fixes follow from these causes and are for the next placement: a partial placement blockage over the north band above the column channel between slices 5 and 6, so that steering's broadcast drivers spread along the band, and clock chains of the top's registers laid along the column channels rather than the row channel. Neither has been run.

Changes for the next run
------------------------

These are committed after top-33 and have not been through a full run:

- Output ports whose driver lies more than 50 um away get a buffer at the port's pin before the placement stage's setup repair, and the inner net is repaired (``flow/mcr/place_repair.tcl``, ``1aafa37``). In a session on top-33's placed database with the fitted layer RC, 93 ports got a buffer, and the slew misses at placement fell from 1,583 to 23, none of them on a port. Most of that fall is the repair itself under the fitted layer RC, whose placement resistance is 60 to 90% above the platform's.
- The tree's rule is kept through global route by default (``MCR_CLOCK_NDR = 1`` in ``flow/mcr/config.mk``).
- The fitted layer RC serves the top too (``c4bed6f``).

- A lock-up latch (``DLLx1``, open while the launching clock is low) on each scan hop whose capturing register is clocked over 40 ps after the launching one at SS, before the tree stage's hold repair (``flow/mcr/lockup.tcl``, ``8d1c00f``), listed under ``[[allow]]`` in ``signoff/mcr.toml``. In a session on top-33's tree database it latched 8 hops, with hold slack of +398 to +437 ps at FF and setup slack of +204 ps or more through the latches. The hop that hold repair left at -12.9 ps on top-33 had less than 40 ps of skew at SS and is not among them, so the threshold may need to come down once a full run shows the hold repair's remainder.

A probe of the global route alone on top-33's tree database with M2's adjustment raised from 0.25 to 0.6 (3 threads, the same 30 extra iterations), because most of the detailed router's first violations were end-of-line keep-outs on M2 and the slice had routed better so (slice-9), did not converge: after 29 iterations the router took the rule off ``clknet_0_ring_clk`` to reduce congestion (GRT-0273) and began its iterations again, and it was stopped there after 52 minutes. M2 keeps 0.25 at the top.

Still to do at the top: the two placement fixes for the last overflows above.
