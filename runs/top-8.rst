The top's global route
======================

Runs top-8 to top-11 look for a floorplan of the top that routes. All four have the RTL of ``730f3ed`` (the crossbar queues without the reserved flit bits), slice run 7's views (``build/views7``) and 4 threads up to the tree. Every congestion figure below is from the congestion probe (``make top-congestion-probe``: global route with three extra iterations, allowed to end congested) unless it says otherwise.

Channels
--------

Run top-7 had 1,658 flops of the upper row's crossbar queues in the channel between the rows, because their inputs come from the upper slices' south edges there. Top-8 puts placement blockages over the three column channels and the channel between the rows. Hard blockages left 571 repair buffers and cells in the channels that detailed placement could not move 100 um to a free row::

    [INFO DPL-0034] Detailed placement failed on the following 571 instances:
    [ERROR DPL-0036] Detailed placement failed.

With soft blockages the placer keeps out of the channels (96 um2 of cells in the channel between the rows against 1,189 um2 in top-7), and all eight crossbar queues lie in the south band.

M7 over the slices
------------------

The probe on top-8's placement gave 140,973 gcell overflows with M7 at 1.2% of its tracks, the same picture as top-7. The router's resource table shows why. With the slices in place M7 had far fewer tracks than without them, although the slice's abstract obstructs only M1 to M6:

==================================================  =================
Global route set-up                                  M7 resources
==================================================  =================
M2 to M7, slices and grid as built                   1,375,389
M2 to M7, top's M7 straps removed                    1,605,007
M2 to M7, slices and M7 straps removed               3,790,812
M2 to M8, slices and grid as built                   2,097,369
==================================================  =================

So the router gave M7 no tracks over the slices while M7 was the top of its range, and laid every wire that crosses a slice on the blocked M2 to M5. The top's global route now takes M8 into its range with no capacity (``flow/mcr/grt_pre.tcl``). On the same placement the probe then gave 23,105 overflows, none on M8 and M7 at 11.7%. Detailed routing still ends at M7.

North logic
-----------

Top-8 met the channels' purpose but moved the north logic south. The lower row's south edges (completions, returns to steering and status) pulled steering's registers and the completion merge into the south band and the side margins (``u_steering.in_valid[5]`` at x = 9 um, y = 169 um), and the paths from the north ports failed::

    Startpoint: core_cpl_ready (input port clocked by core_clk)
    Endpoint: u_completion_merge.g_queue[4].u_queue.head_valid$_SDFF_PN0_
    -136.4   slack (VIOLATED)

After the tree, setup was -187.6 ps on 569 endpoints and hold was met with 5,702 hold buffers. The full global route of top-8's tree database, with 30 extra iterations, was still at 11,599 overflows in its listed gcells after 15 iterations.

A fence for the north registers failed in global placement, which gave the fence region a density of 0 with the slices counted against it::

    [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Top-10 instead packs the 1,537 registers of steering, the completion merge, the register block and the ring node into the north band's rows before global placement, each at the mean x of the placed pins near it, holds them there during placement and frees them afterwards (``flow/mcr/place_pre.tcl``, ``place_post.tcl``). Its worst setup slack after placement is -3.7 ps (-136.4 ps in top-8). But the north band, 15 um deep, now holds the north logic and the broadcast trunk to all four columns, and the probe rose to 185,722 overflows: 8,701 in the north band, and the broadcast turned down over slice 5 to run along the channel between the rows (19,597 vertical overflows over slice 5 and 27,471 horizontal over the slices).

North band depth
----------------

Top-12 deepens the north band to 30 um, which makes the die 503.01 x 335.34 um, and spreads the store data pins over the west half of the north edge, so that the ingress registers under them no longer crowd above slice 5. Top-11 is the same with a 40 um band (518.0 x 345.3 um), run from a local copy of the geometry as a bracket and not committed:

=======  ===========  ==================  =========  ===========  ================  =================
Run      North band   Probe overflow      In band    Row channel  Over the slices   WNS after place
=======  ===========  ==================  =========  ===========  ================  =================
top-10   15 um        185,722             8,701      1,061        27,471 + 19,597   -3.7 ps
top-12   30 um        46,500              4,404      2,779        9,783             -21.2 ps
top-11   40 um        40,646              597        3,581        10,452            -96.1 ps
=======  ===========  ==================  =========  ===========  ================  =================

The band columns count the overflow in the congested gcells that the router listed (horizontal over the slices, plus vertical for top-10). At 40 um the band itself is nearly clean, but the total hardly falls, because most of what is left is horizontal wiring over the slices, which no layer can carry. Of the 400 nets with the most such gcells in top-11, 318 could be looked up by name, and 306 of those have a repair buffer of placement (``placeNNNNN`` or ``wireNNNNN``) at one end or both. Repair put the buffers along long nets, they were legalized into the column channels and side margins on both sides of a slice, and each hop between them then crosses the slice.

A review of the change from top-8 to top-12, made apart from it, found four faults (rows T1 to T4 of the design review). The side margins of 31 um held 3,730 cells, among them the drivers of 203 of the 551 nets into the lower row's north edges, so the broadcast still ran along the channel between the rows. The slice's timing view has no transition limit on its inputs, so top-12's -21.2 ps hides slews of up to 1.38 ns there. Top-14 adds soft blockages over the side margins, a 320 ps transition limit on the whole top and channels drawn 11.95 um wide (place_macro's alignment had made two of them 12.030 um).

Top-13 and top-14
-----------------

Top-13 is top-12 with one change to the held registers: a register on a port's own net takes that port's x, so that the ingress registers follow the store data pins. Top-14 adds the review's fixes (side margins, transition limit, channel widths) to it, and is the floorplan of commit ``19d9551``, without its fix to the held registers' x. Its channels came out 11.93 to 11.98 um wide.

=======  ==============  =======  ===========  =================  ==================
Run      Probe overflow  In band  Row channel  Over the slices    WNS (TNS) placed
=======  ==============  =======  ===========  =================  ==================
top-12   46,500          4,404    2,779        9,783              -21.2 ps (-348)
top-13   53,000          --       --           --                 -134.5 ps (-1,034)
top-14   35,130          4,357    2,516        9,837 + 5,984      -18.4 ps (-61)
=======  ==============  =======  ===========  =================  ==================

Top-14's slack is with every transition held to 320 ps, which top-12's was not. Its probe gave no overflow on M8 and 1,355 on M7::

    M6             1311790        318913           24.31%             6 /  1 / 12855
    M7             1680726        231454           13.77%             1 /  5 / 1355
    M8                   0             0            0.00%             0 /  0 /  0
    Total         12023893       2822473           23.47%            27 / 27 / 35130

.. image:: mcr_congestion14.png

The map shows three places. The north-west corner of the north band, where 1,285 of the held registers stood (all of the completion merge, the register block and the ring node, and half of steering), with 2,616 cells of their logic. The held registers had all taken the x of ``scan_en``, whose port is on the west edge: the port rule of top-13 read the scan enable pin of every register as a port on its own net. That is also why top-13 was worse than top-12. The channel between the rows beside the column channel between columns 1 and 2, where the upper row's outputs of slices 5 and 6 meet the lower row's inputs. And the horizontal lines over the slices, which are hops between repair buffers on both sides of a slice. The south band, finding R7's concern, holds 280 of the 14,301 congested gcells listed (394 gcell overflows), 65 of them above the keep-out. Top-14 is not routable as it stands, and no run after top-7 has gone past its tree.

Top-14's flow IR analysis at placement, with 31.6 mW per slice and the bumps of the integration notes on the new outline (70 VDD and 54 VSS feed pads), gives 0.69% on VDD.

What the next floorplan needs
-----------------------------

- Repair buffers that do not hop across a slice. Long nets need their buffers in the bands or the channel between the rows, which the resizer does not know; the nets into the lower row's north edges need one driver a column in the north band, feeding down on M7.
- Held registers at their own places. ``place_pre.tcl`` now leaves out scan pins and nets of more than 32 pins, and takes the mean x of the nearest placed pins only, which puts each slice's steering registers above its column (``in_valid[0]`` to ``[3]`` at x = 93, 207, 318 and 413 um when run on top-14's floorplan). This has not been placed and probed yet.
- A look at the channel between the rows where columns 1 and 2 meet, which carries the upper row's outputs down and the lower row's inputs in.
