The top's global route with M7 over the slices
==============================================

Top-20 and top-21 start from top-16's tree database (RTL of ``730f3ed``, placed with the flow of ``24fa36a`` against early views of the slice, tree with slice run 7's final views and the flow of ``ea2092b``), copied stage by stage. Only the routing stage differs. Top-16's own detailed routing, started again from its global route with the layers held to M7 (``d5c6315``), was stopped in its first iteration, 70% through with 24,050 violations, once top-20's global route had shown the new model.

M7 over the slices
------------------

The global router gave M7 almost nothing over the slices, although the slice's abstract obstructs only M1 to M6 (runs/top-8.rst, runs/top-15.rst). The cause is in the router's handling of CLASS BLOCK masters (``src/grt/src/GlobalRouter.cpp`` of OpenROAD, read at commit ``556b0819``):

- ``findInstancesObstructions`` collects a block's obstructions per layer and calls ``extendObstructions``, which blocks the top routing layer wherever the block obstructs the layer below it ("if it has obs on max_layer - 1, then the max_layer needs to be block"). The slice's M6 obstruction covers the whole slice, so M7 had no track there while it was the top layer.
- With M8 in the range, as ``grt_pre.tcl`` had it since top-8, that copy stops, but ``adjustTransitionLayers`` halves M7 wherever the block obstructs M6, because VIA67's M7 enclosure (0.054 um) is over 0.8 of M7's pitch. M7 then kept 4 of its 9 tracks a gcell.

No other master class is extended this way. We measured M7's resources in sessions on top-16's placed database, with every adjustment at 0:

=========================================  ===========  ===============================
Set-up                                     M7 tracks    M7 tracks a gcell in slice 5
=========================================  ===========  ===============================
M2 to M7, slice CLASS BLOCK                  1,683,039  0.00
M2 to M8, slice CLASS BLOCK                  2,412,271  2.64
slices removed                               3,580,399  6.93
M2 to M7, slice CLASS RING                   3,580,399  6.93
=========================================  ===========  ===============================

The earlier test that took the M5 and M6 boxes out of the slice master's obstructions removed nothing: ``odb::dbBox_destroy`` on a master's obstruction leaves it in place, so that result in runs/top-15.rst does not stand. The macro extension (``set_macro_extension 0``), the slice's M6 power pins and the 28,971 supply vias that touch M7 made no difference. The top's M7 straps take 22% of M7's tracks.

``grt_pre.tcl`` now keeps M7 as the top layer and makes the slice master CLASS RING while ``global_route`` runs, and CLASS BLOCK again at once, so that pin access, placement, repair, detailed routing and the written database still see a block (``9d6f291``). A ring's obstructions block their own layers only. The risks are small and known: the slice loses the router's spacing halo around its obstructions on M2 to M6 (under 0.5% of their capacity at the slice's edges) and the extra pin-access resources of a block's M4 and M5 pins. The fix rests on the router's internal treatment of blocks and must be checked again on each OpenROAD update.

Top-20: the routing stage on the new model
------------------------------------------

Top-20 ran the routing stage of ``9d6f291`` (3 extra iterations, allowed to end congested). Its global route ran on 3 threads and ended at 3,024 gcell overflows against top-16's 6,993, with M7 at 10.9% use::

    M2             2147032        541395           25.22%             4 /  0 / 2183
    M7             3105731        338283           10.89%             1 /  1 /  7
    Total         13484490       2552264           18.93%            14 /  7 / 3024

=================================  ==========  =========  ========  ========
Region                             Direction   Gcells     Overflow  Overflow
                                               (top-20)   top-16    top-20
=================================  ==========  =========  ========  ========
over the slices                    horizontal   2,163       2,466     2,473
over the slices                    vertical         0       1,391         0
channel between the rows           horizontal      63       1,841        77
south band, above the keep-out     horizontal     300       1,042       379
south band, above the keep-out     vertical        23         111        40
north band                         horizontal      25          84        34
other regions                      both            18          44        19
=================================  ==========  =========  ========  ========

.. image:: mcr_congestion20.png

The vertical overflow over the slices and the channel between the rows are gone. What is left over the slices lies on 103 nets in gcells with no horizontal capacity, short east-west runs from a slice's east edge. They are mostly hold buffers that the tree stage's repair left in the column channel between slices 0 and 1 at mid-height, on nets from a buffer in the channel between the rows to crossbar queue 4's flops in the south band (``net25005``: ``place25006`` at x = 88.0 um, y = 186.8 um, its flop at y = 62.6 um and ``hold28060`` at x = 134.8 um, y = 124.7 um). A legal route runs down the column channel, and the router had not found it in 3 iterations. The rest of the south band's overflow is the cut above the keep-out at x = 240 um, and four nets of the west channel that cross the keep-out itself, from drivers east of it to the output buffers of ``rtr_w_flit`` at x = 133 to 138 um (``net22676``: ``place22677`` at x = 265.5 um to ``output1494`` for ``rtr_w_flit[257]``).

Detailed routing (2 iterations, 12 threads, held to M7 by ``drt_pre.tcl``) ended its first iteration after 57 minutes with 35,257 violations against top-16's 39,661, and no wire on M8::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   3245    142   1395     41    978     71    866     76   1443     51    245
    eolKeepOut           0   9606      0    981      0   1064      0    331      0    767      0     84
    Total wire length on LAYER M8 = 0 um.

The second iteration ended after 1 h 57 min in all with 7,492 violations, 2,397 of them end-of-line keep-outs on M2 and 606 shorts on M6, and still no wire on M8::

    [INFO DRT-0199]   Number of violations = 7492.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    413     12    206      1    171      2    114      2    606      3     64
    eolKeepOut           0   2397      0    302      0    282      0     64      0    103      0      6

Fill, the final report and the GDS followed (``make top-final``). The flow's final report, with OpenRCX parasitics and no repair after the tree, reads setup -135.5 ps (TNS -10,692.7 ps) and hold -70.7 ps. The worst setup path runs from crossbar queue 6's head request through the grant logic and a select buffer with a fanout of 57 (82 ps of wire, 259 ps slew) into channel 3's flit register. Its launch clock arrives at 695 ps and its capture clock at 620 ps, and the register tree's arrivals spread from 320 ps at a slice's clock pin to 806 ps at the completion merge.

.. image:: mcr_route20.png

Sign-off on top-20
------------------

``signoff run signoff/mcr.toml -D work=build/mcr20 -j 8`` is the top's first sign-off run in full. It found the top's clock-domain crossings unlisted (1,914 crossings), and ``f22e5ab`` lists them: ``crossings`` then passes alone on the same layout (7 of 7 items).

The run ended in SIGNOFF FAIL after 92 minutes, with 22 checks passed (among them ``equiv``, ``rtl``, ``gatesim``, ``sdc``, ``constrained``, ``exceptions``, ``power`` at 271.4 mW, ``ir`` at 0.92% and ``levels``) and these failed, ``crossings`` before its entries::

    FAIL  crossings    1 of 2 items passed, 231 s
    FAIL  routing      4 of 40 items passed, 4112 s
    FAIL  drc          3 of 16 items passed, 5529 s
    FAIL  lvs          6 of 7 items passed, 1488 s
    FAIL  slack        29 of 36 items passed, 550 s
    FAIL  clocks       11 of 16 items passed, 1420 s
    FAIL  electrical   7 of 13 items passed, 547 s
    ERROR record       0 of 1 items passed, 0 s

==========  ================================================================================
Check       Figure
==========  ================================================================================
slack       setup -135.5 ps (func, SS), hold -70.7 ps (SS), -55.7 ps (TT), -50.8 ps (FF)
electrical  314 pins over the 320 ps slew limit at SS, 134 at TT, 104 at FF
clocks      core_clk port skew 99.9 ps at SS against 47.15 ps, clock slew 164.9 ps on 78 pins at TT
lvs         263 shorts, VDD to VSS among them
routing     7,003 violations, 2,397 of them end-of-line keep-outs on M2
drc         405 markers of 13 rules on the 347 of 1,734 windows that the deck ran
record      no row for the top in runs/signoff.csv
==========  ================================================================================

Each stands in signoff/pending with its figure. The DRC markers are spacing on M4 to M7 and V3 to V5 and bends on M4 and M6, 253 of them in the south band (116 between x = 225 and 280 um, above the keep-out). The top's figures are not recorded, because the next routing pass will move them.

The project's own checks on the same layout:

- Flat timing (``make flat-timing``, every slice instance with slice run 7's parasitics) fails in both modes: setup -178.1 ps in functional mode at the slow corner (steering's ``in_data[161]`` into slice 3), hold -65.3 ps at the slow and -42.0 ps at the fast corner (slice 3's read pipeline into crossbar queue 3), and -71.2 ps in shift mode at the slow corner. The slice alone meets setup and hold in both modes. The mean register clock arrival is 661.2 ps in the top and 577.9 ps in the slices at the slow corner.
- Scan shift (``make scan-shift``) passes all 23 chains: the slice's two and the top's 21 (16 slice chains through the instances, four core chains of 3,011 or 3,012 flops and the ring chain of 80).
- IR feed points (``make ir-feed``) pass: 70 VDD and 54 VSS bump pads fed on the routed top's own M9 straps.
- Layer RC correlation (``make rc-correlation RC_DESIGN=mcr``) fails at global route: mean net-capacitance error -2.77% at placement, -1.69% after the tree and +8.01% at global route, and 56.6% of the 20,174 nets over 10 um within 10% there. 24 endpoints that met the global-route target of 40 ps fail setup after routing (355 in all).

Top-21: thirty iterations
-------------------------

The congestion probe with 30 extra iterations on the same database (2 threads beside top-20's detailed routing, 71 minutes) ended at 22 gcell overflows, 9 over the slices, 6 in the column channels and 4 above the keep-out, with 1,654,428 um of wire against 1,588,148 um after 3 iterations::

    M4             2117971        591366           27.92%             1 /  0 /  6
    M6             1320039        312556           23.68%             1 /  0 / 14
    M7             3105731        379763           12.23%             1 /  0 /  2
    Total         13484490       2639481           19.57%             3 /  0 / 22

.. image:: mcr_congestion21.png

The routing stage now has 30 extra iterations (``a237303``). Top-21 ran that stage on the same tree database on 3 threads, beside top-20's detailed routing: global route took 78 minutes and ended at 20 gcell overflows (9 over the slices, 6 above the keep-out and 5 in the column channels), with 1,649,741 um of wire::

    M7             3105731        381104           12.27%             1 /  0 /  1
    Total         13484490       2632106           19.52%             4 /  0 / 20

Its timing at global route is worse than top-20's, because the wires that left the slices go round them: the flow's estimate reads setup -252.9 ps (TNS -37,538.5 ps) against -142.1 ps (TNS -7,617.9 ps) for top-20 and -121.5 ps for top-16, with repair at global route still skipped. The worst path's launch clock passes a register-tree net (``clkbuf_4_6_0_core_clk_regs``, 60.8 fF) with about 155 ps of wire delay, so the tree's own nets are detoured too. Summed guide lengths (a box's longer side) of three register-tree nets show it:

==============================  ======  ======
Net                             top-20  top-21
==============================  ======  ======
clknet_4_6_0_core_clk_regs          96     371
net27145                           115     336
net27132                           202     317
==============================  ======  ======

Lengths in um. Over all 2,151 clock nets the guides grew only from 87,579 to 89,710 um, so the extra iterations rerouted a few of the tree's long nets round the congestion that the slices' detours left. Top-21 has not been routed in detail.

What the next run needs
-----------------------

- Repair at global route again, now that global route nearly converges, and the tree's nets routed first and kept, or given back their non-default rule, so that the extra iterations do not detour them.
- The last overflows: the hold buffers that the tree stage leaves in the column channels, and the drivers of ``rtr_w_flit`` east of the keep-out, whose nets cross it.
- Detailed routing to the end, without the first-pass settings, and repair after it.
