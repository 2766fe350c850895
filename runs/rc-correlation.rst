RC correlation and stage margins of the slice
=============================================

We compared the flow's parasitic estimates at placement, after the clock tree and at global route with OpenRCX extraction of the routed slice, net by net, and measured how much setup slack each endpoint loses from each stage to the first extraction after routing. The check is ``make rc-correlation`` (``flow/checks/rc.mk``). It also writes fitted layer values.

Run
---

Every figure below comes from slice run 6 (the table of runs), routed on 2026-12-20. That run used ``flow/common/layer_rc.tcl`` and a setup margin of 80 ps, and its final report gives a worst setup slack of +1.8 ps. The check took 6 to 7 minutes with three threads.

How we compare
--------------

- Each stage database is read with the flow's constraints and both corners. Placement (``3_place.odb``) and the clock tree (``4_cts.odb``) use ``estimate_parasitics -placement``, global route uses ``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, which holds the routes. ``6_final.odb`` is extracted with ``rcx_patterns.rules``, as in the flow's final report.
- A net is compared only where both databases hold it with the same pins. Nets that later repair added or reconnected are left out and counted.
- Net capacitance is the wire's plus the pins'. Both sides take the routed database's pin capacitance at the slow corner, so that only the wire model differs. The wire alone is given for reference.
- The estimates are linear in the layer values. Estimates with a unit capacitance on one layer, or on one direction, give each net's estimated length there, so the figures for any other values follow without a new run. A run of the check with the fitted file gave the predicted figures exactly.

Correlation with the flow's layer RC
------------------------------------

The specification asks for a mean net-capacitance error within 3% at each stage and, at global route, 90% of nets longer than 10 um within 10%.

============  ========  ========  ==========  =======  ==========  ===================  ==========
Stage         Compared  Left out  Mean error  Ratio    Wire alone  Over 10 um, in 10%   Wire alone
============  ========  ========  ==========  =======  ==========  ===================  ==========
Placement     15,645    4,073     -0.91%      0.984    +9.3%       75.6% of 2,496       47.5%
Clock tree    19,549    169       -1.69%      0.977    +7.9%       67.6% of 3,399       42.5%
Global route  19,718    0         +9.64%      1.043    +103.6%     72.5% of 3,432       48.0%
============  ========  ========  ==========  =======  ==========  ===================  ==========

Placement and the clock tree meet the mean. Global route misses both limits::

    FAIL grt_mean_error: mean net-capacitance error +9.64% over 19718 nets (limit 3%); total ratio 1.043; ...
    FAIL grt_long_nets: 72.5% of 3432 nets longer than 10 um within 10% (limit 90%); wire capacitance alone 48.0%

The global-route estimate adds about 0.3 um of wire per pin, most of it on M2. It has 58,400 um of M2 where the router laid 29,900 um, and 21,900 um of M4 against 29,800 um. Nets under 1 um of routed wire, 42% of all, are estimated at 0.21 fF of wire against 0.08 fF extracted, so short nets carry the mean error. Long nets are close on average (+1.0% with pins) but scatter.

Layer values cannot remove either fault. They only move the short nets' offset onto the long nets, and the scatter of long nets comes from their surroundings. Even a model of the routed wire itself (length per layer, vias and pins of each net, fitted to OpenRCX) brings only 56% of nets over 10 um within 10% of their wire capacitance. With pin capacitance counted, no set of layer values we tried came above the 72.5% of the flow's own.

Fitted values
-------------

The fitted global-route capacitances set the mean error over all nets to zero and, within that, bring the nets over 10 um as close as they can (least squares of the relative error). Resistances are fitted to the routed wire of each layer with the vias as set. A free fit of the vias gave 17.4 to 17.8 ohm on V1 to V3 and 12.2 ohm on V4 and V5, against 17.2 and 11.8 ohm set, so we kept those. Layers without wire in the slice (M1, M7) keep their values.

=====  =========  ========  ========  =================  ===============
Layer  R now      R fitted  C now     C fitted through   C fitted to the
                                      the global route   routed wire
=====  =========  ========  ========  =================  ===============
M2     0.04623    0.03117   0.18454   0.10114            0.18521
M3     0.03633    0.03206   0.15396   0.15859            0.16620
M4     0.02031    0.01830   0.18943   0.19203            0.19508
M5     0.01930    0.01917   0.17159   0.16103            0.16577
M6     0.01186    0.01204   0.17615   0.17841            0.19025
=====  =========  ========  ========  =================  ===============

Resistance is in kohm/um and capacitance in fF/um. The last column, the capacitance of each layer's routed wire, is given for reference only.

The placement estimate has one value per direction. Fitted over the signal nets of placement and the clock tree, it gives 0.1968 fF/um horizontal and 0.1682 fF/um vertical, against 0.1733 fF/um now, and 0.0529 and 0.0620 kohm/um against 0.0323 kohm/um. The higher resistance stands in for the vias, which the placement estimate leaves out (its net resistance is 35% below the extraction now). After the tree the estimate takes only 37 nets of the upper clock tree as clock nets. The other 288 nets of the tree, the leaf nets among them, get the signal values, so the clock value taken from M5 reaches only those 37. Their fit gives 0.1559 and 0.1302 fF/um, 0.0462 and 0.0222 kohm/um, and moves their mean error from +8.4% to -0.7%.

With the fitted file the same databases give:

============  ==========  ===================  ==============================
Stage         Mean error  Over 10 um, in 10%   Long nets, mean error with pins
============  ==========  ===================  ==============================
Placement     +0.29%      78.8%
Clock tree    -0.24%      71.6%
Global route  +0.00%      58.1%                -6.2% (now +1.0%)
============  ==========  ===================  ==============================

The mean passes at every stage. At global route the long nets become 6% optimistic (11% in wire capacitance alone), so fewer of them lie within 10%.

Stage margins
-------------

Each endpoint's setup slack at a stage, with that stage's estimate, is compared with its slack after OpenRCX on the routed database, before any repair (the flow repairs nothing after routing). The placement figures are with ideal clocks, and the flow repairs no setup at placement.

============  =========  ==========  =======  ======  ===================================================
Stage         Endpoints  Worst loss  99%      Median  Worst endpoint (stage slack to routed slack, ps)
============  =========  ==========  =======  ======  ===================================================
Placement     8,617      216.7       190.9    32.3    ``beat_data[112]$_DFF_P_/D`` (264.7 to 48.0)
Clock tree    8,617      105.9       70.6     5.2     ``u_payload_buffer.u_high.u_macro/wd_in[95]`` (107.7 to 1.8)
Global route  8,617      119.7       46.8     -4.3    ``u_payload_buffer.u_high.u_macro/wd_in[95]`` (121.5 to 1.8)
============  =========  ==========  =======  ======  ===================================================

No endpoint that met the global-route target of 80 ps fails after routing, and no endpoint fails there at all. The requirement holds on this run, but only just: the worst path had 121.5 ps at global route and keeps 1.8 ps.

The 39 endpoints that lose more than 60 ps from global route are all write-data pins of two payload macros (26 on ``u_high``, 13 on ``u_check``). On the worst path, ``place1721`` (BUFx10) drives ``net1719`` with 116 loads. The net's wire capacitance and resistance agree within 2% and 3% between the global-route estimate and the extraction (23.6 and 23.2 fF, 10.8 and 10.5 kohm), but the delay to the load ``clone4625/A`` grows from 18 ps to 92 ps, with its slew from 105 ps to 282 ps, because the routed tree reaches that load by a longer path. The loss comes from the net's shape, and layer values cannot correct it.

The margin each stage needs is the worst loss above: 217 ps at placement, 106 ps after the tree and 120 ps at global route with the flow's layer RC. With the fitted values the global-route estimate turns optimistic on long nets, and the worst loss from global route grows to 144 ps (median +6.8 ps instead of -4.3 ps). The tree's shrinks to 98 ps.

To be adopted in the next run
-----------------------------

- The fitted file as ``flow/common/layer_rc.tcl``, which makes the mean error pass at every stage.
- With it, a setup margin of at least 144 ps at global route and about 100 ps after the tree, in place of the single 80 ps. In this run repair at global route stopped at 62 ps against its 80 ps target (RSZ-0062), so nets of high fanout on the paths into the payload macros, such as ``net1719``, should be buffered first, which also shortens the losses above.

Slice run 7
-----------

``make rc-correlation RC_DESIGN=mcr_slice`` on slice run 7, as rebuilt from the committed scripts on 2026-12-21 (``6_final.odb`` sha256 ``7da23109f230``), with the same layer file, ended in 4 passed and 2 failed::

    PASS place_mean_error: mean net-capacitance error -1.06% over 15499 nets (limit 3%); ...
    PASS cts_mean_error: mean net-capacitance error -0.89% over 19068 nets (limit 3%); ...
    FAIL grt_mean_error: mean net-capacitance error +10.09% over 19692 nets (limit 3%); ...
    FAIL grt_long_nets: 76.9% of 3293 nets longer than 10 um within 10% (limit 90%); wire capacitance alone 53.8%
    PASS fit: every fitted value is positive
    PASS grt_target_held: 0 endpoints met the global-route target of 80 ps and fail setup after routing (...; worst routed slack 48.4 ps)

With the values fitted to run 7 the check predicts means of -0.17%, +0.13% and -0.00% at the three stages, and 59.4% of long nets within 10% at global route, so the fitted values would pass the means and still fail the long nets. They are not adopted.

Still open
----------

- The top has not been run. Once it is routed, ``make rc-correlation RC_DESIGN=mcr`` runs the same check on ``build/mcr``. The layer file serves both levels, and M7 gets a fitted value only from the top.
- The fit rests on this one run, and the figures with the fitted file are measured on the databases it was fitted to. The next run must confirm them.
- The 90% limit for long nets at global route cannot be met by layer values alone. Both layer files fail it on this run.
- Resistance has no limit of its own. The check reports it and fits it, but does not judge it.

The check fails on a layer file with every wire capacitance halved (``tests/cases/rc_correlation``)::

    FAIL place_mean_error: mean net-capacitance error -12.86% over 15645 nets (limit 3%); ...
    FAIL cts_mean_error: mean net-capacitance error -15.68% over 19549 nets (limit 3%); ...
    FAIL grt_mean_error: mean net-capacitance error -10.04% over 19718 nets (limit 3%); ...
    FAIL grt_long_nets: 7.6% of 3432 nets longer than 10 um within 10% (limit 90%); wire capacitance alone 1.0%

Slice run 7 rebuilt, and slice run 8 with the fitted values
-----------------------------------------------------------

Slice run 7 was rebuilt from the committed flow on 2026-12-22. Its ``6_final.odb`` has the same sha256 (``7da23109f230``), and ``make rc-correlation RC_DESIGN=mcr_slice`` on it gave every figure of the section above again, to the last digit, in 2 minutes on three threads. Its fitted file predicts means of -0.17%, +0.13% and -0.00% at the three stages.

Slice run 8 is the same flow with that fitted file as its layer RC, given on make's command line (``LAYER_PARASITICS_FILE``), built on four threads in its own work folder. RTL, constraints, floorplan and the 80 ps setup margin are run 7's. The check on run 8, with the fitted file under test, ended in 5 passed and 1 failed::

    PASS place_mean_error: mean net-capacitance error -0.14% over 15494 nets (limit 3%); ...
    PASS cts_mean_error: mean net-capacitance error -0.09% over 20222 nets (limit 3%); ...
    PASS grt_mean_error: mean net-capacitance error -0.52% over 20340 nets (limit 3%); ...
    FAIL grt_long_nets: 57.2% of 3640 nets longer than 10 um within 10% (limit 90%); wire capacitance alone 26.2%
    PASS fit: every fitted value is positive
    PASS grt_target_held: 0 endpoints met the global-route target of 80 ps and fail setup after routing (0 fail there in all; worst routed slack 59.7 ps)

============  ====================  ===================  ==================
Stage         Run 7, flow's values  Run 7, fitted        Run 8, fitted
                                    values (predicted)   values (measured)
============  ====================  ===================  ==================
Placement     -1.06%                -0.17%               -0.14%
Clock tree    -0.89%                +0.13%               -0.09%
Global route  +10.09%               -0.00%               -0.52%
Long nets     76.9% of 3,293        59.4%                57.2% of 3,640
============  ====================  ===================  ==================

The means land within 0.6 points of the prediction on a run that the values were not fitted to, so the fit holds. Fitted again on run 8, the global-route capacitances move by at most 0.013 fF/um (M6) and predict 58.0% of long nets.

Sign-off (``signoff run signoff/mcr_slice.toml -D work=build/slice-rcfit -j 4``, 13 minutes) passed every check but the record::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.3195e+05, recorded as 1.2868e+05 (within 2.57e+03)
    SIGNOFF FAIL mcr_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===========  ===========
Figure (sign-off's)         Run 7        Run 8
==========================  ===========  ===========
Setup slack, SS, ``func``   +48.4 ps     +55.6 ps
Hold slack, FF              +6.2 ps      +8.3 ps
Cells                       19,240       19,874
Area                        6,065 um2    6,110 um2
SLVT share                  11.7%        12.7%
Routed wire                 128,683 um   131,950 um
Power                       31.59 mW     31.56 mW
Routing violations          0            0
==========================  ===========  ===========

The flow's own final report gives +55.34 ps of setup and +6.41 ps of hold (run 7: +48.36 and +5.15). Most of the 634 extra cells are hold buffers inserted after the tree, where the estimate now uses the fitted placement values (2,842 buffers for 932 endpoints, against 2,117 for 897). With them the routed wire grows by 2.5%, beyond the record check's 2%, so run 8 is not signed off until its figures are recorded again.

Long nets at global route
-------------------------

The 90% limit for nets over 10 um is missed on both runs. We read the global-route estimate in OpenROAD (``MakeWireParasitics.cpp`` of the ``est`` module) and took its errors apart on run 7's databases. The figures in this list are from run 7, with the estimate against run 7's OpenRCX extraction.

- Pin stubs. The estimate joins every pin to the centre of its 0.57 um gcell with a wire on the layer above the pin. Its debug output (``set_debug_level EST est_rc 1``) lists 20,682 um of these on M2 for 67,714 pins, 0.32 um a pin and 36% of the estimate's M2. Without them the flow's values give a mean of -1.19% instead of +10.09%, and 74.7% of long nets within 10% instead of 76.9%. The stubs make the mean error but not the scatter of long nets.
- Layer assignment. Stubs aside, the global route has 36,800 um of M2 and 19,600 um of M4 where the detailed router laid 28,900 and 27,900 um. It has 124,700 um of wire against 128,600 um routed, and long nets come out 3.1% short at the median and 10% short at the 10th percentile.
- Surroundings. Coupling is 55% of the extracted wire capacitance, and 40% to 68% of a long net's (10th to 90th percentile). Long nets below 40% coupling are estimated 14% to 28% high on average, those above 60% are 5% low. Even the routed wire itself, each net's length per layer and vias from the detailed route with values fitted to the long nets, brings only 81.9% of them within 10%, and what is left correlates with the coupling share (-0.75).

No estimate that knows only the length on each layer can reach 90% on this slice. The three attempts went after the parts that a flow setting can reach. Each was measured with the check's global-route stage (three threads) against run 7's extraction.

Attempt 1, values for the long nets within the mean's limit. Fitted with the mean at zero, M2 falls to 0.100 fF/um to pay for the stubs, and long nets come out 6.5% low. We searched the five values directly for the largest share of long nets with the mean held within 2%, which leaves a point for the next run. The best is M2 0.101, M3 0.183, M4 0.182, M5 0.151 and M6 0.183 fF/um, with 68.8% of long nets within 10% (71.6% with the mean at the 3% limit), against 59.4% with the fitted values.

Attempt 2, less M2 in the global route. The global router lays 27% more M2 than the detailed router, so M2's value covers both the stubs and real wire. With M2's layer adjustment at 0.6 instead of the platform's 0.25, the global router moves wire from M2 to M4 and M6, the estimate's M2 becomes mostly stubs, and M2's value can absorb them without undervaluing long nets. Run 7's ``5_1_grt.odb`` routed again with the setting has 42,800 um of M2 (about 20,700 um of it stubs), and values fitted to it give a mean of 0.00% and 68.9% of long nets within 10%. The same database routed again without the change gives 59.1%, close to the original 59.4%. An adjustment of 0.8 gives 68.6%. With attempt 1's search on top, 75.7% at a mean of +2.0%.

To see whether the detailed router follows, we routed run 7's tree database again with the setting (slice run 9, global and detailed route and the final report on four threads, 33 minutes). The router then lays 21,100 um of M2 and 31,900 um of M4 (run 7: 28,900 and 27,900 um) with no violation left, and the flow's final report gives +68.08 ps of setup and +5.79 ps of hold. The check on run 9 gives 74.5% of long nets within 10% with the flow's values (mean +10.96%), 70.2% with values fitted to it (mean 0.00%) and 76.1% with attempt 1's search (mean +1.97%). The routed wire itself reaches 80.1% there.

Attempt 3, the other global router. CUGR (``global_route -use_cugr``) assigns layers in its own three-dimensional pattern routing with a cost for vias, and could come closer to the detailed router's layers and lengths. On run 7's database it ended with 1,137 wire overflows where FastRoute has none, and the estimate found no route to more than 1,000 pins (EST-0026), so the check could not use it::

    FAIL inputs: could not finish: the global-route estimate is not linear in the layer values (off by 281.77%)

Running pin access again before it changed nothing. CUGR cannot serve the flow in this version.

=================================================  ========  ======================
Global-route estimate                              Mean      Long nets within 10%
=================================================  ========  ======================
Run 7, flow's values                               +10.09%   76.9%
Run 7, fitted values (predicted)                   -0.00%    59.4%
Run 8, fitted values (measured)                    -0.52%    57.2%
Attempt 1 on run 7, values searched, mean in 2%    +1.98%    68.8%
Attempt 2 on run 7's route redone, fitted values   +0.00%    68.9%
Attempt 2 on run 9, fitted values                  +0.00%    70.2%
Attempt 2 on run 9 with attempt 1's search         +1.97%    76.1%
Attempt 3 on run 7, CUGR                           --        no usable estimate
Run 7's routed wire itself, values fitted          +0.02%    81.9%
=================================================  ========  ======================

All three attempts miss. The best figure with the mean inside its limit is 76.1% (run 9 with the searched values), and what limits it is each net's surroundings, which no layer value can see. Run 9's setting is not adopted here. It changes the routing of every net, its values were searched on the run they are judged on, and it stays 14 points short.

Stage margins
-------------

Setup slack lost from each stage to the routed, extracted database, in ps. Placement is timed with ideal clocks, and the flow repairs no setup there.

============  ======================================  ======================================
Stage         Run 7, flow's values                    Run 8, fitted values
              (worst, 99.9%, 99%, median)             (worst, 99.9%, 99%, median)
============  ======================================  ======================================
Placement     231.3, 189.5, 176.1, 48.6               256.8, 187.4, 179.8, 27.9
Clock tree    84.4, 78.5, 62.8, 6.0                   41.0, 37.2, 31.1, -0.3
Global route  38.3, 36.1, 19.6, -3.3                  65.1, 62.5, 46.9, 8.8
============  ======================================  ======================================

As before, the margin a stage needs is its worst loss. With the fitted values that is about 260 ps at placement, 45 ps after the tree and 70 ps at global route (with the flow's values on run 7, 235, 85 and 40 ps). The loss moves from the tree to global route because the fitted global-route estimate is optimistic on long nets. Run 8's worst global-route loss is ``u_ack_table.u_done_queue.status[54][1]$_SDFFE_PP1P_/D`` (265.7 to 200.6 ps), far from the target. The flow's single margin of 80 ps serves the tree and global route on both runs, and on both no endpoint that met it at global route fails after routing. No endpoint fails there at all.

The top's margins need the top routed with the current flow, and no such run exists (top-31 reached global route). Top-20's check (runs/top-20.rst) came from an earlier tree and a route with 7,003 violations, so its losses give no margin. The 40 ps in the top's configuration remains unfounded.

Open points after run 8
-----------------------

- The values are fitted on the slice alone. M7, which only the top routes, keeps the platform's value, and the top's correlation with the fitted file has not been run.
- Run 9 had no sign-off, and attempt 1's searched values were judged on the runs they were searched on.
- The check reads the constraints again in each stage's session, and the SDC picks the register at the mean clock arrival as the reference of the port delays in that session. On run 8 the check's worst routed slack is 59.7 ps on a macro's write data, while the flow's final report has 55.34 ps on ``in_data[136]``, which the check times at 61.9 ps. On run 7 the two agree. Port endpoints' losses therefore carry a difference of reference as well as of parasitics.

Final runs of both levels: slice run 8 and top-34
-------------------------------------------------

``make rc-correlation`` on the slice's work folder (the reproduction of slice run 8, ``6_final.odb`` sha256 ``fdaf705e108e``, 2 threads) and ``make rc-correlation RC_DESIGN=mcr`` on top-34 (2 threads, about 7 minutes each), each level with its own layer file: the slice ``flow/common/layer_rc.tcl``, fitted on slice run 7, and the top ``flow/mcr/layer_rc.tcl``, fitted on top-33 (runs/top-34.rst).

==============  ============================  =====================  ===========================================
Level, stage    Net capacitance, mean error   Long nets within 10%   Setup lost to the routed extraction
==============  ============================  =====================  ===========================================
slice, place    -0.14%                        81.6%                  median 27.9 ps, 99% 179.8 ps
slice, tree     -0.09%                        75.2%                  median -0.3 ps, 99% 31.1 ps, worst 41.0 ps
slice, GRT      -0.52%                        57.2% (target 90%)     median 8.8 ps, 99% 46.9 ps, worst 65.1 ps
top, place      +0.03%                        50.7%                  median 27.3 ps, 99% 213.9 ps
top, tree       +0.98%                        54.2%                  median -0.3 ps, 99% 90.8 ps, worst 139.3 ps
top, GRT        -0.29%                        40.4% (target 90%)     median 1.5 ps, 99% 103.3 ps, worst 152.6 ps
==============  ============================  =====================  ===========================================

The endpoint check holds at both levels: no endpoint that met its global-route target (80 ps at the slice, 40 ps at the top) fails setup at the first extraction after routing (slice worst routed slack +59.7 ps; top +0.2 ps, after the final stage's 15 setup swaps). The top's fit, read again on top-34, moves little (placed signal wire 33.2 and 29.0 ohm/um against 35.5 and 28.3; per-layer capacitance within 3% on M2 to M7), so it was not adopted again.

The margins: the slice's 80 ps at the tree and global route covers its worst loss of 65.1 ps from global route. The top keeps 40 ps and the final stage's threshold-voltage swaps, which took its setup from -52.6 ps to +0.2 ps after routing; its loss from global route (99% 103.3 ps) lies on slice 3's inputs and the east crossbar channels, and on registers whose clock passes a hang-chain hop that routing made slower than its estimate (runs/top-34.rst). A margin that covers it at global route would need about 100 ps there; it has not been tried.

The long-net target misses at both levels. Its best figure is the slice's 76.1% (slice-9, three attempts, see Long nets at global route); the top's 40.4% has had no attempt of its own. The limit is each net's coupling to its neighbours, which no per-layer value sees. It stands in signoff/pending.
