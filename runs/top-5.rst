The top's first clock trees
===========================

Runs top-5 to top-7 take the top past placement for the first time. Top-5 reads the views of slice run 6 and top-6 and top-7 those of slice run 7. All three have the RTL of ``c299145`` (completion queues without the reserved bits) and synthesize with ``-nofsm``.

Top-5
-----

Top-5 placed 37,977 synthesized cells with setup met (+0.9 ps after the repair that follows detailed placement, against a target of 40 ps). Its first tree hung each slice's clock pin on the tree net whose arrival was closest to the top registers' mean less the slice's insertion delay (217 ps in the slow view). The pin's 9.6 fF and an unbuffered wire to it made that net far slower than its estimate, and the slices' registers came out 285 ps after the top's::

    clock network delay (propagated)   605.1   g_slice[4].u_slice/clk   (fast)
    library hold time                   76.7
    slack (VIOLATED)                  -230.5   scan_in[8] -> g_slice[4].u_slice/scan_in[0]

    clock network delay (propagated)   696.9   g_slice[7].u_slice/clk   (slow)
    slack (VIOLATED)                  -273.2   g_slice[7].u_slice/out_valid -> crossbar queue 7, entry 3, gate enable

Hold repair stopped at the resizer's limit of buffers (RSZ-0060) with -230.9 ps left.

The second tree left the slices on the clock net, so the tree builder balances them by their Liberty view's clock tree paths. Setup was repaired to +12.0 ps, but hold stayed at -197.4 ps after 10,947 hold buffers, and the design grew to 58,106 cells. The top's 64 clock gates each drive a queue entry, and their branches were clocked far from the free registers:

====================================  =========
core_clk latency at the fast corner   ps
====================================  =========
earliest register (a crossbar entry)  257
latest register                       710
====================================  =========

Nearly every hold miss was on a scan path from a flop of one branch to a flop of another, because the stitch script ordered each chain by location alone. Global routing of this database was still removing overflow after 16 of 30 extra iterations when we stopped it.

Top-6 and top-7
---------------

Top-6 is top-5 on slice run 7's views, with ``-balance_levels`` given to the tree builder and setup repair on the worst 20% of endpoints. Setup after the tree started at -69.2 ps on 554 endpoints instead of -166.3 ps on 1,180. Hold repair stopped at -196.9 ps with 11,612 buffers, so we stopped it.

Top-7 is top-6 placed again with the chains ordered by clock gate (``SCAN_ORDER_BY_GATE``), so that a chain crosses between branches about once per gate. After the tree it had 5,433 endpoints with hold misses instead of 12,634, and the worst miss is now on a functional path, from a slice's copy output into a crossbar queue entry, whose gated branch is clocked late. The remaining cause is the tree's balance between the gated and free branches, which the next run has to fix in the tree itself.

Global route of top-7
---------------------

Top-7's global route overflows as well. A separate run of the router on its tree database (the platform's 0.25 adjustment on M2 to M7, three extra iterations, ``-allow_congestion``) took 23 minutes and left this overflow:

=====  ==========  ==========  ========
Layer  Resources   Usage       Overflow
=====  ==========  ==========  ========
M2     1,735,193   33.1%       33,619
M3     2,236,909   32.9%       86,067
M4     1,713,267   32.9%       13,283
M5     1,656,622   18.1%       9,303
M6     1,073,659   25.6%       3,494
M7     932,607     3.6%        137
=====  ==========  ==========  ========

.. image:: mcr_congestion7.png

The map (``flow/common/congestion_map.py`` from the router's report, which lists the first 10,000 horizontal and 10,000 vertical congested gcells) shows the overflow over the slices and in the channel between the two rows, in gcells of capacity 0: the router lays wires on M2 to M6 where the slices' abstracts block them. M7, the only layer over the slices, carries 3.6% of its tracks. We read this as a lack of horizontal room rather than of vertical: the broadcast bus and the upper row's copy outputs both run along the 12 um channel between the rows and the 15 um north band to reach each slice's pins, and no horizontal layer crosses a slice. Of the 20,000 listed gcells, 7 lie in the south band, at x = 227 to 234 um beside the keep-out's column, so finding R7's requirement of no overflow across the south band is not met either, though the band is nearly clean. The report's truncation means the whole count there is not known. The next floorplan has to give each slice's broadcast inputs and copy outputs a vertical path on M7 from their band, and we have not yet checked that in a placement.

The same database, checked early by sign-off with a typical view of the slice, leaves 64 crossbar queue flops unconstrained (bits 30 and 31 of each entry, which the slice drives 0, like the completion bits fixed in ``c299145``).
