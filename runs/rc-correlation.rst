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
