The top's global route, continued
=================================

Runs top-15 to top-19 follow top-14 (runs/top-8.rst). All have the RTL of ``730f3ed`` and 4 threads up to the tree. The slice was rebuilt from the committed scripts on a new machine (same 19,240 cells, 2,260 SLVT cells and +48.36 ps in the flow's final report as run 7, and ``signoff run`` again SIGNOFF PASS with 28 checks passed and the record check among them). Top-15 to top-17 read early views of that slice, written from its placed database (``make slice-abstract-early SLICE_EARLY_STAGE=3_place``): the same LEF as the final views, line for line, but timing views with placement parasitics and no clock tree, so their slack figures are estimates. Top-18 and top-19 read the final views. Congestion figures are from the congestion probe on the placed database (three extra iterations of global route), summed by region with ``flow/common/congestion_regions.py``.

Held registers at their own places
----------------------------------

Top-16 is top-14's floorplan with the fix to ``place_pre.tcl`` of ``19d9551`` (no scan pins and no wide nets in a held register's x). The probe fell from 35,130 to 5,063 gcell overflows, and setup after placement is met (+1.2 ps, early views)::

    M3             2748096        583673           21.24%             0 /  5 / 1399
    M7             1680726        252666           15.03%             1 /  3 / 18
    Total         12024202       2517870           20.94%            15 / 13 / 5063

=================================  ==========  ======  ========
Region                             Direction   Gcells  Overflow
=================================  ==========  ======  ========
over the slices                    vertical     1,528     1,530
channel between the rows           horizontal     709     1,497
over the slices                    horizontal     922     1,144
south band, above the keep-out     horizontal     577       700
north band                         horizontal      46        58
=================================  ==========  ======  ========

What is left has three causes, read from the nets that the report lists in each gcell:

- Over the slices, vertical: 44 nets, each over the whole height of slice 5 near its middle (x = 183 to 202 um), between the north band and buffers in the channel between the rows. M7 there is full with the drops into slice 1's north edge, so they lie on M3 and M5, which the slice blocks.
- The channel between the rows, horizontal: the resizer fed the north-edge pins of two lower slices from one buffer in that channel, so the broadcast runs east-west along it (``net21730``: a buffer at x = 271.7 um feeds ``in_data[116]`` of slices 2 and 3).
- Over the slices, horizontal: the scan nets between the slices' west and east edges, at mid-height, and the die's edges (``net25383``, slice 2's scan output to the east edge, over slice 3), and nine nets in the south band from drivers east of the keep-out to ports west of it, through it.

Two fixes that did not help
---------------------------

Top-15 lifts each cell that the resizer left over a slice straight north or south into the nearest row, before each detailed placement, so that its wires over the slice stay north-south. It moved 2,043 cells by 18.4 um on average, and the probe rose to 6,095 overflows (1,945 horizontal in the channel between the rows, where the lifted cells went). It was dropped.

Top-17 gives every input on a lower slice's north edge a driver of its own in the north band's first row, straight above the pin, with the drop held from further buffering, and takes M7's global-route adjustment from 0.25 to 0.10. Top-18 does the same with the final views and adds buffers in the south band's top row below the upper slices' south-edge pins whose other end is in the south band. The channel between the rows was then clear, but the probe rose to 65,557 (top-17) and 75,424 (top-18) overflows, almost all vertical over the upper slices on M3 and M5::

    M3             2748096        797979           29.04%             1 /  7 / 56669
    M5             2031110        378781           18.65%             1 /  6 / 12048
    M7             2002883        445954           22.27%             0 /  5 / 3664
    Total         12346473       3203623           25.95%            20 / 20 / 75424

The global router gives M7 about 3 tracks in a 0.57 um gcell over the slices (5,551 of the vertical gcells listed there have a capacity of 3), about a third of M7's 0.064 um pitch. Its resource table has 2,412,271 M7 track-gcells, and 2,904,932 with the top's M7 straps removed, against about 4.6 million raw tracks. With 343 drops into each lower slice's north edge, all in the west half of the slice where those pins are, the half needs about 6 tracks a gcell in the router's model. Without the drivers, the resizer's shared buffers spread the drops over the slice's width and join them along the channel between the rows. The drivers were dropped. M7 at 0.10 alone, probed on top-16's placement, gave 4,981 overflows (5,063 at 0.25), and is kept.

Scan ports at the channel between the rows
------------------------------------------

The slices' scan pins sit at the middle of their west and east edges, and the top's scan ports near the middle of the die's edges, so the chains of the inner slices run east-west over the slices between them and the die's edge: in top-16, slice 2's scan output to the east edge crosses slice 3 at mid-height (177 gcells), and the resizer's buffers on these nets stand in the column channels at that height. Top-19 (final views, M7 at 0.10) moved the scan ports to the height of the channel between the rows. Its probe gave 5,079 overflows against 4,981 for top-16's placement at the same adjustment, with the same scan nets still over the slices (``net1613``, slice 0's scan output, buffered at x = 253.9 um and 362.0 um at mid-height), since the buffers follow the slice pins, not the ports. The change was not kept. After its tree, top-19 has setup +9.3 ps and hold +10.0 ps at the flow's margins with 2,858 hold buffers, and its probe on the tree database 5,206 overflows. It has not been routed.

Routing top-16
--------------

Top-16 went on from its placement with the final views of the slice: its tree (``make top-cts``, 4 threads) met setup by +10.2 ps and hold by +9.7 ps at the flow's margins (40 ps and 10 ps) with 1,290 hold buffers, in the flow's estimate with placement parasitics, and left 53,619 logic cells (4.7% SLVT) and 63,256 standard cells with taps. The probe on the tree database gave 5,998 overflows.

The flow's global route with 30 extra iterations stood at 6,932 overflows after 5 of them (listed gcells of the report ``congestion-5.rpt``), no lower than the probe, and after iteration 9 of 10 in a second try it dropped the double-spacing rule of one root net of the tree and began its iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_87_core_clk
    [INFO GRT-0102] Start extra iteration 1/10

The top's routing stage now takes the tree's non-default rule off first, stops global route after 3 extra iterations with ``-allow_congestion``, keeps that flag on every later global route of the stage (an incremental route parses its flags again and drops it, and then ends the stage with GRT-0232), skips repair at global route and antenna repair (the kit has no antenna rules, and sign-off reports the antenna check as not applicable), and stops detailed routing after 12 iterations. Global route ended at 6,993 overflows::

    Total         12346358       2620876           21.23%            20 / 15 / 6993

Detailed routing with 12 iterations started on that global route and was 30% through its first iteration after 16 minutes on 12 threads, with 9,057 violations::

    Completing 20% with 7909 violations.
    Completing 30% with 9057 violations.

At that pace 12 iterations would not have ended within the session, so the pass was restarted from the same global route with one iteration (``DETAILED_ROUTE_END_ITERATION = 1``). That iteration was 40% through after 25 minutes with 10,914 violations, and 80% through after 52 minutes with 24,501, and the iteration ended after 66 minutes with 39,661 violations::

    Completing 40% with 10914 violations.
    Completing 80% with 24501 violations.
    Completing 100% with 31811 violations.
    [INFO DRT-0199]   Number of violations = 39661.
    Short                0   3192    169   1540     63   1251     45    866     37   1366     83    430     60    113
    eolKeepOut           0   9873      0   1104      0   1086      0    403      0    212      0    648      0      0
    Total wire length on LAYER M8 = 1139 um.

``-droute_end_iter 1`` ends after iteration 1, not 0, so the router went on to a second iteration, and the top had no GDS when this record was written. The iteration laid 1,139 um of signal wire on M8, which the specification keeps for power: ``grt_pre.tcl`` sets the routing layers to M2 to M8 for the global router, the database keeps that range, and the flow's detailed routing takes its layers from the database. The detailed-routing stage must be held to M7 before the next run.

M7 over the slices
------------------

The global router's resource table, with every adjustment at 0, gives M7 3,580,399 track-gcells with the slices taken out of top-16's placed database, and 2,412,271 with them in. The top's M7 straps cost 22% of M7 without the slices, and removing them with the slices in gives 2,904,932. So over the slices, which cover 52% of the die, the router keeps only about a third of M7's tracks, straps or not, while the slice's abstract obstructs only M1 to M6. Taking the M5 and M6 boxes out of the slice master's obstructions in the session changed nothing, so the cause lies elsewhere, and it is not found yet. The detailed router is not bound by that estimate, but it follows the guides.

.. image:: mcr_congestion16.png

The congestion map of the routing stage's global route of top-16 (``make top-congestion-map`` on its ``congestion.rpt``): the overflow along the channel between the rows at the east end of slices 6 and 2, horizontal runs over the east part of slices 0 and 4, vertical lines over the slices, and the south band above the keep-out. By region:

=================================  ==========  ======  ========
Region                             Direction   Gcells  Overflow
=================================  ==========  ======  ========
over the slices                    horizontal   2,119     2,466
channel between the rows           horizontal     867     1,841
over the slices                    vertical     1,389     1,391
south band, above the keep-out     horizontal     846     1,042
south band, above the keep-out     vertical        53       111
north band                         horizontal      62        84
other regions                      both            28        44
=================================  ==========  ======  ========

What the next floorplan needs
-----------------------------

- The reason the global router keeps only about a third of M7's tracks over the slices. The slice's abstract obstructs M1 to M6 in full and has its power pins on M6, and the top's M7 straps cover 19.9% of a slice's area (measured over slice 0), so neither explains it. If it is a fault of the router's model, the guides over the slices are too tight for a detailed router that could use the tracks.
- Fewer nets across each slice's north-south halves: the lower row's 343 inputs per slice all drop over the west half of the upper slice, and the shared buffers that spread them join along the channel between the rows. A wider pin range on the slice's north edge, or buffers placed where the drop and the channel both have room, are the two ways left.
- The scan nets between the slices' side edges and the die's edges, which cross the slices east-west at mid-height whatever the ports' height.
- The south band above the keep-out, and the nine nets from drivers east of the keep-out to ports west of it.
