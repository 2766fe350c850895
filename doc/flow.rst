Implementation flow
===================

The block is built in two levels with OpenROAD-flow-scripts (ORFS) and our own Tcl hooks. The slice ``mcr_slice`` is built first, from synthesis to GDS, and its abstract views are written one corner per session. The top ``mcr`` then reads those views and is built the same way. Both levels start from a technology set-up that a script generates from the installed platform. The Makefile runs each stage of each level as its own target (see the README).

ORFS is called through its ``do-`` targets, one stage at a time, so each stage starts from the database that the stage before it saved and can be repeated alone. A hook is a Tcl file that ORFS sources at a fixed point of a stage, named by a ``*_TCL`` variable in the level's configuration (``flow/mcr_slice/config.mk``, ``flow/mcr/config.mk``). Hooks run from the repository's root. File names below are relative to ``flow/``, except those in ``build/``.

Technology set-up
-----------------

``make tech`` runs ``setup/tech_setup.tcl`` on the platform folder (``$(FLOW_HOME)/platforms/asap7``) and writes two files into ``build/tech``. ``asap7.mk`` holds the ``TECH_*`` variables, which both configurations include. ``asap7.tcl`` sets the array ``::tech`` for the hooks, which find it through ``TECH_TCL``. The files are made again when the generator changes, and every slice stage stamp hashes ``asap7.mk``, so a changed list rebuilds the slice from synthesis.

The generator reads every cell and its LEF class from the LEFs of the three flavours, and the don't-use list from the platform's ``config.mk``. It stops with an error when it reads fewer than 600 cells, when a cell that it names is missing, when the platform's list no longer bars ``SDF*``, or when it finds no tie, tap, fill or decap cell. The first flavour of its list, LVT, gives the flops, clock buffers, taps and ties.

==================  =======================  ========================================
List                Variable                 Rule
==================  =======================  ========================================
Flavours            ``TECH_VT_LIST``         LVT, RVT and SLVT, in that order (``ASAP7_USE_VT``)
Don't-use           ``TECH_DONT_USE``        the platform's list without ``SDF*``, plus ``SDFL*``, ``DFFHQx4_ASAP7*`` and ``DFFLQ*``
Clock-tree buffers  ``TECH_CTS_BUFFERS``     ``BUFx4``, ``BUFx8`` and ``BUFx12`` of the first flavour (``CTS_BUF_LIST``)
Hold-fix cells      ``TECH_HOLD_BUFFERS``    ``HB1xp67`` to ``HB4xp67`` and ``BUFx2`` of the first flavour
Tie                 ``TECH_TIE_HIGH``, _LOW  the first CORE TIEHIGH and CORE TIELOW cell of the first flavour, with its output pin
Tap                 ``TECH_TAP``             the CORE WELLTAP cell ``TAPCELL`` of the first flavour
Fill                ``TECH_FILL``            every CORE SPACER cell named ``FILLER*`` of the first flavour
Decap               ``TECH_DECAP``           every CORE SPACER cell named ``DECAP*`` of the first flavour (``FILL_CELLS`` takes fill and decap)
SLVT cap            ``TECH_SLVT_CAP_PCT``    35, the specification's share of SLVT cells
Scan pairs          ``::tech(scan_pairs)``   ``DFFHQNx1`` to ``DFFHQNx3`` with the ``SDFHx*`` of the same drive, in every flavour
Port buffer         ``::tech(port_buffer)``  ``BUFx2`` of the first flavour, for the scan ports that the flow wires itself
==================  =======================  ========================================

The platform bars every scan flop. We free ``SDFH*`` so that the resizer can size the scan flops that our swap inserts, and synthesis never maps to them because they hold a multiplexer. Falling-edge flops stay barred, since the design has none and a chain must not mix edges. ``DFFHQx4`` is barred because it has a Q output and no scan twin, and yosys maps every flop to it when it is free.

The hold-fix delay cells fall under the platform's ``*xp*`` pattern. The tree stage releases them for its repair (``unset_dont_use`` in ``common/cts_post.tcl``). Note that ORFS sets the don't-use list again before its repair at global route, so the hold repair there works without them. ``DONT_USE_CELLS`` goes on make's command line in ``slice.mk``, ``top.mk`` and ``checks/rc.mk``, because the platform's configuration overwrites a value set in the design's.

The layer range of each level:

=============  ========  ========  =========  ====================
Level          Signal    Clock     Supply to  Pins (``asap7.tcl``)
=============  ========  ========  =========  ====================
``mcr_slice``  M2 to M6  M4 to M6  M6         M5, M3
``mcr``        M2 to M7  M4 to M7  M9         M5, M4
=============  ========  ========  =========  ====================

``asap7.mk`` gives them as ``TECH_MCR_SLICE_MIN_LAYER``, ``_MAX_LAYER``, ``_MIN_CLOCK_LAYER`` and ``_SUPPLY_MAX_LAYER``, and likewise ``TECH_MCR_*``. The configurations take the routing ranges from them, and the slice's grid takes its top layer from ``::tech(layers)``. The top's grid names M8 and M9 itself. No hook reads the pin layers yet. The slice's pins go on M5 and M4 (``IO_PLACER_V`` and ``IO_PLACER_H``), not M3, and ``mcr/footprint.tcl`` puts the top's on M5 and M4.

The SLVT share counts every instance except macros, taps, fill and decaps, by the master's suffix (``common/vt_share.tcl``). After the tree and after repair at global route, the SLVT cells with the most setup slack are swapped back to LVT until the share meets the cap. The cell report after synthesis, the tree, global route, the top's post-route repair and the final report each fail when the share is above it.

Slice stages
------------

``slice.mk`` runs ``tech``, ``slice-synth``, ``slice-floorplan``, ``slice-place``, ``slice-cts``, ``slice-route`` and ``slice-final``, each on the database of the one before, on 4 threads (``NUM_CORES``), the count that built the signed-off slice run 8. A stage runs again when the hash of its inputs changes, not when a file is only touched. The hash covers the configuration up to the next stage's section (comments left out), ``asap7.mk`` and the stage's own scripts.

Synthesis reads the files that ``common/rtl_files.tcl`` finds below ``mcr_slice`` with the slang front end and maps at the slow corner. It runs with ``-noabc -nofsm``, without the stock adder map, and with the Liberty-driven ABC pass at 943 ps. The constraints file is copied into the synthesis results unchanged. ``slice-abstract`` then writes the LEF and the slow, typical and fast Liberty views in one session a corner (``common/abstract.tcl``). ``mcr_slice_slow.tree`` holds the slice's own mean tree delay for the top (``mcr_slice/tree_mean.tcl``).

The hooks, in the order they run:

=========================  ===========================  ========================================
Variable                   File                         What it does and why
=========================  ===========================  ========================================
``TECH_TCL``               ``build/tech/asap7.tcl``     The generated lists, sourced by the hooks below.
``PRE_FLOORPLAN_TCL``      ``mcr_slice/outline.tcl``    Sets die and core from the synthesized cell and macro area at 53% (``SLICE_UTILIZATION``) and an aspect of 114 to 106, in whole sites and row pairs so that both edges end on a VSS rail.
``POST_FLOORPLAN_TCL``     ``mcr_slice/floorplan.tcl``  Places the four macros, found by master and instance name, mirrored and never rotated, with the payload macros' pins facing the logic between them, then runs the scan swap.
(sourced)                  ``common/scan_swap.tcl``     Replaces each ``DFFHQNx*`` by the ``SDFHx*`` of the same drive and flavour under the same name, with ``SE`` on ``scan_en``, because ``scan_replace`` fails on ASAP7.
``PDN_TCL``                ``mcr_slice/pdn.tcl``        Lays M1 and M2 rails, M5 and M6 straps at 2.7 um and M5 straps over each SRAM. The M6 straps are the slice's power pins, on which the top's M7 lands.
``PRE_IO_PLACEMENT_TCL``   ``mcr_slice/pins.tcl``       Puts the inputs in the west half of the north edge and the outputs in the east half of the south edge, so the top reaches the two rows in separate x ranges of M7, and scan from west to east.
``POST_GLOBAL_PLACE_TCL``  ``common/scan_stitch.tcl``   Chains the scan flops of each clock by location, in horizontal bands walked column by column, with a buffer at each scan port, and writes the chain order to ``scan_chains.txt``. A synchronizer's first stage is followed by its own second stage and never ends a chain.
``PRE_CTS_TCL``            ``common/cts_pre.tcl``       Takes the SRAM clock pins off the clock net, because the tree builder would put them on a macro tree clocked well before the registers.
``POST_CTS_TCL``           ``common/cts_post.tcl``      Puts each SRAM clock pin back one level above its nearest leaf, reads the constraints again with the tree built, repairs setup and hold, and holds SLVT to the cap.
``POST_GLOBAL_ROUTE_TCL``  ``common/grt_post.tcl``      Swaps SLVT cells back to LVT after repair at global route, keeping each footprint so that the detailed router sees legal cells.
``PRE_FINAL_REPORT_TCL``   ``common/final_pre.tcl``     Fails the final stage when the SLVT share is above the cap.
=========================  ===========================  ========================================

The port budgets in the constraints count from the mean clock arrival at the registers, which exists only once the tree is built. ORFS's own repair after the tree is therefore skipped (``SKIP_CTS_REPAIR_TIMING``) and ``common/cts_post.tcl`` repairs after reading the constraints again. ``CTS_REPAIR=none`` leaves the tree unrepaired, to read a new floorplan's clocking before any buffer is spent on it. The slice's tree takes ORFS's default arguments.

Top stages
----------

``top.mk`` runs ``top-synth``, ``top-floorplan``, ``top-place``, ``top-cts``, ``top-grt``, ``top-route`` and ``top-final`` once the slice's views exist. Every stage runs on 4 threads except global route, which runs on 5 (``TOP_GRT_THREADS``), and detailed routing, which runs on 12 (``TOP_DRT_THREADS``), and each count is pinned on make's command line because the router's result depends on it. Synthesis runs when its inputs are newer than its netlist. Each later stage target checks that the database of the stage before it exists, and runs whenever it is called.

Synthesis sees each slice as a black box whose ports come from the slice's slow Liberty view, and keeps the crossbar queues as flops (``SYNTH_MEMORY_MAX_BITS``). ``top-cts`` needs the slice's tree-delay file. ``top-final`` runs ORFS's final stage, then ``mcr/route_eco_apply.tcl`` through ORFS's ``run`` target on 12 threads (``TOP_DRT_THREADS``), and then writes the GDS with the slice's own layout in place of its abstract.

=========================  ===========================  ========================================
Variable                   File                         What it does and why
=========================  ===========================  ========================================
``TECH_TCL``               ``build/tech/asap7.tcl``     As at the slice.
``PRE_FLOORPLAN_TCL``      ``mcr/die.tcl``              Sets a 3:2 die from the slice LEF's size, a 75 um south band, a north band of at least 30 um, 11.95 um channels and side margins (``mcr/geometry.tcl``).
``FOOTPRINT_TCL``          ``mcr/footprint.tcl``        Makes the sensor keep-out, cuts the rows over it and over the corridor above it, puts soft blockages on the channels and side margins, and places every pin on its track, so ORFS skips its own pin placement.
``POST_FLOORPLAN_TCL``     ``mcr/scan.tcl``             Runs the scan swap and has ORFS copy the constraints file instead of writing it, because ``write_sdc`` would write the exceptions that named the old flops broken.
``MACRO_PLACEMENT_TCL``    ``mcr/slices.tcl``           Numbers each slice by its tied ``slice_id``, places it in R0 in two rows of four, and fails on a channel over the specification's 12 um.
``PDN_TCL``                ``mcr/pdn.tcl``              Lays rails, M5 and M6 straps, M7 at 5.4 um onto the slices' M6 straps, and an M8 and M9 mesh at 5 um, so every bump pad spans three straps of its net.
``PRE_GLOBAL_PLACE_TCL``   ``mcr/place_pre.tcl``        Packs the registers of steering, the completion merge, the register block and the ring node into the north band at the mean x of their nearest placed pins, and holds them there.
``POST_GLOBAL_PLACE_TCL``  ``mcr/place_post.tcl``       Frees those registers and stitches the chains with the flops behind one clock gate kept together (``SCAN_ORDER_BY_GATE``).
``POST_DETAIL_PLACE_TCL``  ``mcr/place_repair.tcl``     Buffers each output port whose driver lies more than 50 um away at the port's pin and repairs the inner net, then repairs setup after detailed placement. Hold waits for the tree, since before it the slices' clock insertion shows as hold misses.
``PRE_CTS_TCL``            ``mcr/cts_pre.tcl``          Runs the common hook, then takes the eight slice clock pins off the net, so that the tree is built for the top's own registers and clock gates.
``POST_CTS_TCL``           ``mcr/cts_post.tcl``         Hangs the slices on the tree, splits the ring clock's leaves, puts lock-up latches on scan hops and moves the registers of trunk nets (more buffers than registers) below a clock buffer of their own (``mcr/clock_leaves.tcl``), so that the global router, which gives the clock layers only to clock nets that clock no register, routes the trunk from M4; then, with ``MCR_CTS_REPAIR_CAP_SCALE`` set (1.5), a ``repair_design`` on the signal wire capacitance times that factor, 25% under the slew limit, before the common hook's repair (top-38b: 4,089 buffers in 2,210 nets, not yet routed); ``MCR_CTS_REPAIR_MIN_UM``, unset, holds the signal nets whose pins span less than that many um during that repair (top-38c at 100 um: 3,440 buffers in 1,884 nets, the same slack).
(sourced)                  ``mcr/slice_clocks.tcl``     Brings the clock gates' groups and the ungated registers to the top registers' mean, then hangs each slice through BUFx12 every 60 um so that its registers meet that mean, and trims with BUFx4. Late top registers are hung on chains with a buffer every 30 um, so that their clock has the tree's share of wire and tracks it at the fast corner.
(sourced)                  ``mcr/ring_clocks.tcl``      Cuts the registers of every ``ring_clk`` leaf net, in order of x, into groups no wider than 30 um (``RING_LEAF_SPAN_UM``) and no larger than 16, each under a BUFx4 of its own at the group's centre.
(sourced)                  ``mcr/lockup.tcl``           Puts a lock-up latch on each scan hop whose capturing register is clocked more than 40 ps after its launching register or slice, unless the capturing register's data also comes from the launching register (a synchronizer's two stages), which is left to hold repair.
``PRE_GLOBAL_ROUTE_TCL``   ``mcr/grt_pre.tcl``          Sets M2 to M7 (clock from M4 for the clock nets that clock no register, as the router applies it; the leaves take M2 up, and top-37's trunk net with one register among its buffers went on M2 and M3) at 25% adjustment, 10% on M7 and 10% on M4 and M6 (``MCR_GRT_LAYER_ADJUSTMENTS``), makes the slice CLASS RING during ``global_route``, keeps the tree's non-default rule and adds it to the clock gates' feeding nets (``MCR_CLOCK_NDR``, 1 in the configuration; 0 drops it), keeps ``-allow_congestion`` on every route of the stage only where ``GLOBAL_ROUTE_ARGS`` has it (it no longer does), gives ``repair_design`` a 25% slew margin (``MCR_GRT_SLEW_MARGIN``) and, where ``MCR_GRT_MAX_WIRE_LENGTH`` is set, a wire length limit (unset in the configuration: at 100 um, top-37w buffered 1,233 of the first 12,000 drivers in 35 minutes and was stopped), where ``MCR_GRT_REPAIR_CAP_SCALE`` is set, the layers' capacitance times that factor during that repair (unset: on top-38 it was on course for an hour and a half), runs ``repair_design`` again after the stage's timing repair with ``MCR_GRT_REPAIR_AFTER_TIMING`` at 1, and wraps the stage's ``repair_timing``: the HB delay cells come back, the slices' arcs take an early derate of 0.86 in place of 0.95 while it runs (``MCR_GRT_SLICE_EARLY_DERATE``), and it is given at most 1,000 passes (``MCR_GRT_REPAIR_MAX_PASSES``, a guard that has not acted).
``POST_GLOBAL_ROUTE_TCL``  ``common/grt_post.tcl``      As at the slice.
``PRE_DETAIL_ROUTE_TCL``   ``mcr/drt_pre.tcl``          Sets the layer range again and fails when the database's top layer or any guide lies above M7.
``PRE_FINAL_REPORT_TCL``   ``mcr/final_pre.tcl``        Checks the SLVT cap, gives M8 and M9 their resistance, makes the final report's ``read_spef`` without ``-corner`` read the SPEF into every corner's scene, and runs the post-route repair.
(sourced)                  ``mcr/route_eco.tcl``        Saves the routed database, extracts it with OpenRCX, reads the SPEF once for each corner (``read_spef -corner``), repairs setup by threshold-voltage swaps alone and fails if a cell moved, a wire changed or hold got worse, then chooses the hold cells. The swaps go to ``6_eco_swaps.txt`` and the hold cells to ``6_eco_holds.txt``.
(sourced)                  ``mcr/hold_eco.tcl``         Chooses HB1 to HB4 delay cells for each endpoint with hold slack below 0, sized by ``replace_cell`` on the extracted parasitics, and puts the list on the routed database in ``route_eco_apply.tcl``.
``RUN_SCRIPT``             ``mcr/route_eco_apply.tcl``  Run by ``top-final`` after the final report. Puts the swaps on the database saved before extraction, and the hold cells only with ``ECO_HOLD_ROUTE=1``, and writes ``6_final.odb`` and ``6_final.def``.
=========================  ===========================  ========================================

The ring clock's registers stand along the north band wherever their ports and the slices' pins pull them, and the tree builder's sink clusters there spanned up to 215 um. On top-33 all 78 clock pins over the 60 ps clock slew limit at TT were on ``ring_clk`` leaves. ``mcr/ring_clocks.tcl`` runs after the slices hang on the tree and before the lock-up latches. Every ring register then sits one buffer below its old leaf, so the ring tree keeps one level count throughout. In a session on top-33's tree database, the ring register clock pins over 40 ps at SS (placement estimate) fell from 82 (worst 253 ps) to 29 (worst 41 ps). On run top-34's tree stage it split 10 leaf nets into 13 groups, and top-34's sign-off measured a clock slew of 34.0 ps at TT after routing.

The hang chains of ``mcr/slice_clocks.tcl`` run first along x and then along y from their tap. Where that path crosses a slice, legalisation moves the buffers laid over it to the slice's edges, and the hop left between them (up to 129 um on top-34's tree) came out slower after routing than its estimate, which is what leaves top-34's registers late and its hold missed at FF (runs/top-34.rst). ``MCR_CHAIN_AVOID_SLICES = 1`` takes the L-path that runs less over the slices and keeps each buffer off them, and is the default. ``slice_clocks.tcl``, ``port_clocks.tcl``, ``lockup.tcl`` and ``mcr_slice/tree_mean.tcl`` read every arrival on the rising edge (``sta::vertex_worst_arrival_path_rf``), since the worst edge at a slice's clock pin was the falling one, up to 30 ps later than the edge that clocks the slice's registers. On top-34's placement the two together cut the hops over 80 um from 58 to 5 and left the slices -2.1 ps (SS) and -7.4 ps (FF) from the top's registers (top-35d, runs/top-36.rst); the avoidance alone, with worst-edge arrivals, had put the slices 14.8 ps before the top at FF.

The final stage repairs the routed top on OpenRCX parasitics. Setup is repaired first by threshold-voltage swaps, which move no cell and change no wire (top-33: setup at SS from -53.0 to -0.3 ps with 78 swaps). Hold is then mended by delay cells. Every endpoint with hold slack below 0 at either corner (``ECO_HOLD_SELECT_PS``) gets HB1 to HB4 cells in front of its pin, up to three in a row, the smallest that reaches 10 ps of hold (``ECO_HOLD_MARGIN_PS``) while setup keeps 10 ps (``ECO_HOLD_SETUP_MARGIN_PS``). Each cell is sized by ``replace_cell``, so the extracted parasitics stay on the nets. An endpoint that cannot reach the margin keeps the cells that brought it closer. The cells leave the session again, so the final report and the netlist it writes describe the routed database. On top-33's final database 47 of 48 endpoints were mended with 65 cells in under a second, and the worst hold went from -54.2 to -1.4 ps.

``extract_parasitics`` drops the router's patches from the wires, so ``route_eco.tcl`` saves the routed database before it extracts (``6_eco_routed.odb``), and ``route_eco_apply.tcl`` puts the session's changes on that copy. The swaps need no new wire. With ``ECO_HOLD_ROUTE=1`` the hold cells are legalised with every other cell locked, the nets they touch are routed again by incremental global route and ``detailed_route``, and the fill is placed again. By default the script only reports the hold list, so the written layout has no hold cell and the hold misses after routing stay in it. In a test on top-33's database, the detailed router's first pass over the routed top had covered 30% of the die after about 25 minutes on 8 threads. No run has yet put the hold cells into a routed layout.

Other settings of the top that differ from the slice's:

=============================  =====================================================  ========================================
Setting                        Value                                                  Reason
=============================  =====================================================  ========================================
``CTS_ARGS``                   ``-balance_levels``, clock gates by fours in 60 um     With the stock tree the gated registers were clocked up to 450 ps from the free ones (top-5). With 60 um instead of the builder's 218 um, 85 rather than 395 of 1,641 port registers lay outside the skew window in a probe on top-23's placement.
``TNS_END_PERCENT``            20                                                     Setup repair after the tree on all 1,180 failing endpoints took over 30 minutes (top-5 and top-6).
``GPL_ROUTABILITY_DRIVEN``     0                                                      The placer's congestion estimate spreads each net over the slices, where the top has M7 alone, and never converges.
``GLOBAL_ROUTE_ARGS``          30 extra iterations, no ``-allow_congestion``          Top-16's tree ended at 3,024 overflows after 3 iterations and at 20 after 30 (top-20, top-21). A congested end stops the stage.
``MCR_GRT_LAYER_ADJUSTMENTS``  ``M4 0.10 M6 0.10``, after 0.25 on all and 0.10 on M7  M4 and M6 are blocked over the slices, so their adjustment acts only in the bands and channels. Top-33's routing stage ended at 17 overflows (15 on M6) with 0.25, where the north band above the column channel between slices 5 and 6 ran out of horizontal tracks. On top-33's tree database the global route alone (3 threads, 30 extra iterations) ended at 0 overflows after 15 iterations with M4 and M6 at 0.15, at 0 after 20 with M6 alone at 0.10, and at 18 (M6 17, M7 1) with 0.25. Top-35d's tree, whose hang chains run in the channels, ended at 10 overflows with 0.15 and at 0 after 10 iterations with 0.10 and with 0.05 (runs/top-36.rst).
``SKIP_ANTENNA_REPAIR``        1, also after detailed routing                         See the workarounds below.
``LAYER_PARASITICS_FILE``      ``mcr/layer_rc.tcl``                                   The top's own fit (see Layer RC).
=============================  =====================================================  ========================================

Layer RC
--------

Each level reads its own layer file (``LAYER_PARASITICS_FILE``). The slice's, ``common/layer_rc.tcl``, also serves its abstract views and tree-delay file. It is the fit of ``make rc-correlation`` to slice run 7 and gives the resistance and capacitance of M1 to M7 and the vias for the global-route estimate, and one value per direction for signal wires and for clock wires for the placement estimate. Until slice run 8 the file sourced the platform's ``setRC.tcl`` and took the clock wire's values from M5. M8 and M9 get no values here.

``make rc-correlation`` (``checks/rc.mk``, ``RC_DESIGN=mcr_slice`` by default or ``mcr``) measures the file against a routed run. It reads the run's databases at placement, after the tree, at global route and after routing, one ORFS session each on ``RC_THREADS`` (3) with a time-out of an hour, and never writes to them. ``RC_LAYER_FILE`` names the file under test, by default the level's own. Net by net, each stage's estimate is compared with OpenRCX extraction of the routed database, on nets that have the same pins in both, and both sides take the routed database's pin capacitance. The check fails on a mean net-capacitance error above 3% at any stage, on fewer than 90% of the nets over 10 um within 10% at global route, on a fitted value that is not positive, and on an endpoint that met the global-route target (``SETUP_SLACK_MARGIN``) and fails setup after routing.

The fit rests on the estimates being linear in the layer values. A session with a unit capacitance on one layer gives each net's estimated length on that layer, so the figures for any other values follow without a new run. The global-route capacitances are fitted so that the mean error over all nets is zero and, within that, the relative error of the nets over 10 um is least. Resistances are fitted to each layer's routed wire, the vias keep their values, and layers without wire keep theirs. The placement estimate gets one value per direction, for signal and clock nets apart. The check writes the result as a complete layer file, ``build/rc/DESIGN/layer_rc_fitted.tcl``, beside its report.

The fitted values are adopted since slice run 8, which was built with them and passes sign-off with mean errors of -0.14%, -0.09% and -0.52% (*Slice run 8 signed off with the fitted layer RC*). On slice-7 they were predicted to bring the mean error to -0.17%, +0.13% and -0.00% at the three stages and leave 59.4% of the long nets within 10% at global route. They pass the means and still fail the long-net limit (57.2% on run 8), which layer values alone cannot meet. The placement estimate's resistance rose by 60 to 90%, so the top's placement repair has more slew to fix with them. The global-route estimate adds about 0.3 um of wire per pin, most of it on M2, so short nets carry the mean error, while long nets scatter with their surroundings. The figures with the present file are in the README's table of targets, and the fit and its causes in the record *RC correlation and stage margins of the slice* (runs slice-6 and slice-7).

The top has its own file, ``mcr/layer_rc.tcl``, generated by ``make rc-correlation RC_DESIGN=mcr`` on run top-33 (whose placement and tree are top-32's) and fitted over the slice's file. The slice's fit rests on short M2 and M3 nets. Its placement resistance of 52 and 63 ohm/um put the first placement of run top-34a at -646 ps on the broadcast into slice 3, and that run was stopped, while top-33's long nets fit 35 and 28 ohm/um. Run top-34, built with the top's own file, placed at +2.2 ps, and its tree stage ended at setup +39.8 ps and hold +9.95 ps with 53,831 cells. The check of the top's file on top-33's databases gives mean net-capacitance errors of -0.47%, +0.38% and -0.00% at placement, tree and global route (limit 3%). It fails the long-net limit, with 41.5% of the nets over 10 um within 10% at global route against 90%, and the setup item (see Stage margins).

Stage margins
-------------

Setup is repaired to these margins:

========================  =====  =====  ========================================
Stage                     Slice  Top    Set in
========================  =====  =====  ========================================
Floorplan, without wires  80 ps  40 ps  ORFS's repair after the floorplan, ``SETUP_SLACK_MARGIN``
Placement                 none   40 ps  ``mcr/place_repair.tcl``
Clock tree                80 ps  40 ps  ``common/cts_post.tcl``
Global route              80 ps  40 ps  ORFS's repair at global route
After routing             none   0 ps   ``mcr/route_eco.tcl`` (``ECO_SETUP_MARGIN``)
========================  =====  =====  ========================================

Hold is repaired to 10 ps at the tree and at global route at both levels. Top-40's routed extraction lost up to 27 ps of hold at FF from the global-route estimate, mostly on scan hops in the crossbar queues. A margin of 25 ps at the top's global route (``MCR_GRT_HOLD_SLACK_MARGIN``) took 15,921 endpoints into that stage's repair on top-41's tree, against 1,929 at 10 ps, and was stopped. At the top, the final stage also chooses hold cells for 10 ps after routing, which reach the written layout only with ``ECO_HOLD_ROUTE=1`` (see Top stages). The slice's inputs are also repaired against an arrival 20 ps before the budget's zero, because the mean clock arrival that the budgets count from moved that much between the tree and the extracted layout.

The slice's 80 ps comes from slice-2, whose worst path lost about 79 ps between the tree and the extracted routed layout and ended at -43.5 ps. Slice-6 then measured every endpoint's loss from each stage to the first extraction, before any repair after routing (placement with ideal clocks):

============  =========  ==========  =====  ======
Stage         Endpoints  Worst loss  99%    Median
============  =========  ==========  =====  ======
Placement     8,617      216.7       190.9  32.3
Clock tree    8,617      105.9       70.6   5.2
Global route  8,617      119.7       46.8   -4.3
============  =========  ==========  =====  ======

Losses are in ps. The margin that a stage needs is its worst loss, 217 ps at placement, 106 ps after the tree and 120 ps at global route with the present layer RC. With the fitted values the global-route estimate turns optimistic on long nets, and its worst loss grows to 144 ps, while the tree's falls to 98 ps. The 39 endpoints that lose more than 60 ps from global route are write-data pins of two payload macros. Their loss comes from the routed shape of one net with 116 loads, which layer values cannot correct.

The flow keeps one margin of 80 ps for the tree and global route. The requirement holds with it on slice-6 (the worst path goes from +121.5 ps at global route to +1.8 ps) and on slice-7 (no endpoint that met 80 ps fails, worst routed slack +48.4 ps). The record's proposal, the fitted file with at least 144 ps at global route and about 100 ps after the tree, is not adopted.

The top's 40 ps in ``mcr/config.mk`` is not derived from a measured loss distribution. The top's first loss table comes from the check of its own layer file on run top-33's databases:

============  =========  ==========  =====  =====  ======
Stage         Endpoints  Worst loss  99.9%  99%    Median
============  =========  ==========  =====  =====  ======
Placement     28,319     433.1       305.1  236.1  19.5
Clock tree    28,319     214.4       145.7  119.0  0.7
Global route  28,319     161.8       125.5  103.5  3.6
============  =========  ==========  =====  =====  ======

Losses are in ps. The flow keeps ``SETUP_SLACK_MARGIN`` at 40 ps at the tree and global route, and the final stage's threshold-voltage swaps repair after routing. With this margin, 4 endpoints that met 40 ps at global route failed setup after routing on top-33, three of them inputs of slice 3 and the worst at -17.9 ps, so the specification's requirement that none does is not met (review row C7, open). Top-20, which skipped repair at global route, had 24 such endpoints.

Run times
---------

Times and thread counts from the run records:

======== =========================================================  ============  ====================================
Run      Work                                                       Threads       Time
======== =========================================================  ============  ====================================
slice-11 slice flow to GDS and views, empty build folder (release)   4             46 min, 31 of them detailed routing
slice-11 ``signoff run`` on the slice, beside the top's placement     ``-j 8``      about 12 min
top-37   top's synthesis and floorplan                              4             4 min
top-37   top's placement                                            4             15 min
top-37   top's tree with its repair                                 4             10 min
top-37   top's global route with its repair (no overflow)           5             36 min, 18 min of it hold repair
top-37   top's detailed routing to the router's end, 28 iterations  12            1 h 42 min, peak about 30 GB
top-37   top's final stage (fill, report, swaps, hold list, GDS)    12            about 18 min
top-37   ``signoff run`` on the top, with DRC, beside own checks    ``-j 8``      53 min
top-37   ``make rc-correlation``, both levels, by hand              2             10 min
top-37   ``make handoff`` and ``make handoff-check``, both levels   4             13 min
slice-10 slice flow to GDS from an empty build folder (release)      4             79 min, 51 of them detailed routing
slice-10 ``signoff run`` on the slice, beside the top's placement     ``-j 8``      15 min
top-36   top's synthesis and floorplan                              4             7 min
top-36   top's placement                                            4             29 min
top-36   top's tree with its repair                                 4             20 min
top-36   top's global route with its repair (no overflow)           5             55 min, 25 min of it hold repair
top-36   top's detailed routing, iteration 0 (32,610 violations)    12            64 min, peak 30.1 GB
slice-8  slice flow to GDS, rebuilt from ``c4bed6f``                 4             39 min
top-34   top's synthesis and floorplan                              4             1 and 1 min
top-34   top's placement                                            4             18 min
top-34   top's tree with its repair                                 4             13 min
top-34   top's global route with its repair (no overflow)           5             21 min, 5 min of it repair_timing
top-34   top's detailed routing to the router's end, 8 iterations   12            1 h 29 min, peak 32.6 GB
top-34   top's final stage (fill, report, swaps, hold list, GDS)    12            16 min
top-34   ``signoff run`` on the top, without DRC, two parts         ``-j 10/8``   20 and 8 min
top-34   ``make rc-correlation RC_DESIGN=mcr``                      2             about 7 min
top-34   ``make flat-timing``                                       2 sessions    about 10 min
top-34   ``make handoff`` and ``make handoff-check``, both levels   4             about 15 min
top-34   the same, with the SDC per mode and corner                 3             4 and 7 min
slice-7  slice flow to GDS and views, rebuilt                       8             37 min
top-32   top's synthesis                                            4             10 min
top-32   top's floorplan and placement                              4             28 min
top-32   top's tree with its repair                                 4             25 min
top-33   top's global route with its repair                         5             1 h 31 min, 44 min of it repair_timing
top-33   top's detailed routing, iterations 0 and 1                 12            27 and 35 min
top-31   top's global route with its repair                         12            1 h 49 min, 65 min of it hold repair
top-25   top's global route with its repair, on top-24's placement  4             2 h 37 min, 84 min of it hold repair
top-23   top's global route, 30 extra iterations, before repair     4             68 min
top-21   top's global route, 30 extra iterations, no repair         3             78 min
top-24   top's tree with its repair                                 3             19 min
top-20   top's detailed routing, two iterations                     12            1 h 57 min
top-16   top's detailed routing, one iteration                      12            66 min
top-20   post-route repair on the routed top                        not recorded  8 min
top-20   ``signoff run`` on the top                                 ``-j 8``      92 min
slice-7  ``signoff run`` on the slice                               ``-j 4``      28 min
slice-8  ``signoff run`` on the slice                               ``-j 4``      14 min
slice-6  ``make rc-correlation``                                    3             6 to 7 min
slice-7  ``make handoff-check``                                     4 sessions    1.5 min
======== =========================================================  ============  ====================================

Slice-11 and top-37, the release run, ran on a machine with 15 cores of an AMD EPYC, their times read from the logs' file times: from the clean clone to the end of the top's sign-off, ``make -k -j2 signoff`` took 4 h 42 min. Slice-10 and top-36 ran on a machine with 15 cores of an Intel Xeon at 2.0 GHz, on which every stage took 1.4 to 2.6 times as long as on the machine of slice-8 and top-34; their times were read from the stage databases' file times and the logs. The slice and top times of slice-7, slice-8 and top-32 were read from the file times of their stage databases on 2026-12-22 and are recorded in *Port registers at the fast corner, the clock trunk rule and the last global-route overflow* and *Slice run 8 signed off with the fitted layer RC*. Routing takes most of the top's time. From an empty build folder, the top's chain alone (views, synthesis, tree, global route, detailed route, final stage and sign-off) takes more than six hours, so ``make signoff`` has to start at the beginning of a session; on top-36's machine the slice and the top through global route took 3 h 11 min before detailed routing began, and the first of the detailed router's iterations another 64 minutes.

Workarounds
-----------

Each of these works round a fault or limit of the tools or the kit. Those that rest on a tool's internals must be checked again on each OpenROAD update.

=======================================  ===============================================  ========================================
Workaround                               Where                                            Reason
=======================================  ===============================================  ========================================
Slice CLASS RING during global route     ``mcr/grt_pre.tcl``                              For a CLASS BLOCK master the router copies the obstruction of the layer below the top layer onto the top layer, and with M8 in range it still halves M7 over the block. On top-16's tree global route fell from 6,993 to 3,024 overflows (top-20).
SRAM clock pins off the tree and back    ``common/cts_pre.tcl``, ``cts_post.tcl``         The tree builder clocks SRAMs on a macro tree well before the registers. On a leaf net their 25 fF would clock them about 40 ps late against the fakeram's 50 ps input hold, so they join one level higher (first in slice-2).
Slices hung at their own tree delay      ``mcr/cts_pre.tcl``, ``slice_clocks.tcl``        The tree builder hangs a hard macro at (rise + fall) / 2 of its largest Liberty clock arcs, 258.4 ps at SS, against the slice's register mean of 234.1 ps. On top-24 the slices' registers came 31.7 ps early on average, on top-31 +8.0 ps at SS and FF (limit 10 ps).
Detailed routing held to M7              ``mcr/drt_pre.tcl``                              The database kept an earlier M2 to M8 range of global route, and the router laid 1,139 um of signal wire on M8 (top-16). Top-20 has none.
Tree's non-default rule taken off        ``mcr/grt_pre.tcl``                              The congested router dropped it one net at a time and restarted its extra iterations each time (GRT-0273, top-16). With 17 overflows left it cost nothing (top-33, ``MCR_CLOCK_NDR=1``). Clock slew stays open (review row C3).
``-allow_congestion`` on every route     ``mcr/grt_pre.tcl``                              An incremental route parses its flags again and clears it, then rips up for up to 31 rounds and stops the stage (GRT-0232, top-16). It acts only where ``GLOBAL_ROUTE_ARGS`` has the flag, which it no longer has (review row C4).
Final report's SPEF at every corner      ``mcr/final_pre.tcl``                            ORFS's final report reads the SPEF without ``-corner``, and OpenSTA then puts it on the slow scene only: top-34's report counted 70 hold misses at FF where sign-off counted 315.
Pass limit on repair at global route     ``mcr/grt_pre.tcl``                              A guard on the passes of the stage's repair (OpenROAD's default 10,000). Top-36's hold repair made one pass (2,920 iterations for 2,922 endpoints) and ended by itself, so the guard did not act.
Antenna repair skipped                   ``mcr/config.mk``                                It reroutes through the incremental global router, which ends the stage while congested (GRT-0232). Sign-off has no antenna check on this kit.
``DFFHQx4`` barred, scan by our scripts  ``setup/tech_setup.tcl``, ``common/scan_*.tcl``  ``scan_replace`` fails on ASAP7 (the specification, Scan and clock gating), and yosys maps every flop to ``DFFHQx4``, which has no scan twin, when it is free. ``SDFHx*`` has only QN, so the shifted bit inverts at each flop.
Chains ordered by clock gate             ``SCAN_ORDER_BY_GATE``                           Chains in location order hopped between gated branches clocked far apart. Top-7 had 5,433 hold endpoints with it, against 12,634 on top-6.
Constraints copied after the swap        ``mcr/scan.tcl``                                 ``write_sdc`` writes the exceptions that named the replaced flops broken.
M8 and M9 resistance                     ``mcr/final_pre.tcl``, ``mcr/ir.tcl``            The platform gives them none, which stops the final report's drop analysis (PSM-0021). The values are the extraction rules'.
Views one corner per session             ``common/abstract.tcl``                          A session with several corners gives every view the slow delays. The clock port loses its driver, whose delay ``write_timing_model`` would add to every arc.
Don't-use list on the command line       ``slice.mk``, ``top.mk``                         The platform's configuration overwrites the design's value.
Hold-fix cells released at the tree      ``common/cts_post.tcl``                          They fall under the platform's ``*xp*`` pattern.
FSM recoding off (``-nofsm``)            both configurations                              Yosys recoded the copy generator's walk phase, and sign-off's comparison with the RTL failed on 18 registers (slice-6's sign-off run).
Repair called below its wrapper          ``mcr/route_eco.tcl``                            On a routed design ``repair_timing`` switches to the incremental router's parasitics and crashes on the first swap (``GlobalRouter::addDirtyNet``). The call follows OpenROAD 26Q2's argument order.
North registers held, not fenced         ``mcr/place_pre.tcl``, ``place_post.tcl``        A fence region got a density of 0 with the slices counted against it (GPL-0302, GPL-0304, top-8).
Rows cut over the keep-out and corridor  ``mcr/footprint.tcl``                            Taps ignore placement blockages. On top-21 the placer spread west queues over the corridor and 1,734 nets crossed it.
Soft blockages on channels and margins   ``mcr/footprint.tcl``                            Hard blockages left 571 cells that detailed placement could not move (top-8).
Channels drawn 11.95 um                  ``mcr/geometry.tcl``                             ``place_macro`` moves each slice onto its pin tracks, and 12.0 um came out as 12.030 um (review row T4).
Cut pitches above M6                     ``mcr/pdn.tcl``                                  The platform's default via arrays break the deck's cut spacing.
=======================================  ===============================================  ========================================

Starting a new block
--------------------

We keep no second design in the repository. ``template/config.mk`` is a commented ORFS configuration with our hooks and settings, and a new level starts from it. It has not been run. Every value in angle brackets is the owner's choice: design name, RTL files, constraints, die and core, macro views at both corners, thread count, clock period for ABC, placement density, scan chains and setup margin.

1. Add the level to the ``layers`` dictionary of ``setup/tech_setup.tcl`` and run ``make tech``. Its variables are then ``TECH_NAME_MIN_LAYER`` and so on, with the name in capitals.
2. Copy the template to ``NAME/config.mk`` and fill it in. ``common/rtl_files.tcl`` follows only modules named ``mcr_*``, so the RTL files are listed.
3. Write the constraints as ``mcr_slice/mcr_slice.sdc`` is written: one file for every mode, selected by ``SIGNOFF_MODE`` and in the flow's own mode when it is unset, with port budgets that count from the mean clock arrival once ``::clock_tree_built`` is set.
4. Write the level's own hooks for the outline, macros, pins and grid. The post-floorplan hook places the macros by query and then sources ``common/scan_swap.tcl``. The common hooks serve as they are.
5. Write a make file for the level after ``slice.mk``, with the don't-use list on the command line, a pinned thread count and the stage stamps, and add the level's targets to the floorplan check (``checks/floorplan.tcl``) and a sign-off configuration for it.
6. After the first routed run, add the level to ``checks/rc.mk``, run ``make rc-correlation`` on it, take the fitted file as the level's own layer file as the top did, and set each stage's margin to the worst loss that it reports.

A level that holds hardened blocks takes the top's hooks as its model: the geometry read from the child's LEF, the child's clock pins hung at its own tree delay, CLASS RING during global route and detailed routing held to the top layer.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` writes the views of both levels into one folder, ``build/handoff``, from the routed databases of the flow. ``HANDOFF_mcr_slice_RESULTS`` and ``HANDOFF_mcr_RESULTS`` name the databases' folders and default to ``build/flow`` and ``build/mcr``. The folder is emptied first. A level whose database is missing fails the target, and no manifest is written then. ``HANDOFF_LEVELS=mcr_slice`` hands off the slice alone.

=========================  ========================================
File                       Contents
=========================  ========================================
``LEVEL.gds``              the flow's final GDS, copied
``LEVEL.lef``              abstract LEF (``write_abstract_lef -bloat_occupied_layers``)
``LEVEL_slow.lib``         timing model at the slow corner, likewise ``typical`` and ``fast``
``LEVEL.v``                netlist without power pins, taps, fill and decaps
``LEVEL_pg.v``             netlist with power pins and every instance
``LEVEL.spef``             OpenRCX extraction with the kit's rules file
``LEVEL_MODE_CORNER.sdc``  constraints of one mode (``func``, ``shift``) at one corner (``slow``, ``typical``, ``fast``)
``manifest.txt``           every file with its size, checksum, generator and database
=========================  ========================================

The manifest also holds the run's name, the commit and whether the checkout had changes.

The bloated abstract has one obstruction per layer over the whole outline, which on the top would cover the sensor keep-out that the chip needs for the process monitor and thermal sensor. On the top, each obstruction that overlaps the keep-out is therefore replaced by its pieces outside it, three per layer because the keep-out touches the south edge, and the rest of the file stays as written (``flow/handoff/abstract.tcl``). The keep-out is taken from the floorplan's geometry script (``flow/mcr/geometry.tcl``), and the session stops if that script gives another die than the database's. The slice's abstract is not changed.

The kit's rules file has one extraction model, so there is one SPEF, as in the flow's final stage. Each timing model is written in a session that loads only that corner's cells, because a session with several corners gives every view the slow delays. The models use the flow's own constraints with the tree built, as the slice's abstract views do, and the clock ports get no driving cell, because ``write_timing_model`` would add the driver's delay to every arc. The supply pins appear in the models as plain inputs.

Each SDC is the repository's constraints read with ``SIGNOFF_MODE`` set and written back by ``write_sdc``, so it needs neither the sign-off command's SDC procedures nor an environment variable. The port budgets count from the register nearest the mean clock arrival, and the SDC names that register's clock pin as its reference. Sign-off times one corner per session and picks that register at each corner, so the SDC is written once per mode and corner, each in a session that loads only that corner's cells and the SPEF. ``shift`` holds ``scan_en`` at 1 and uses the 10 ns period.

The first hand-off SDC was written once per mode, in a session with the slow and fast corners loaded, and named one register for both corners. That session also read the SPEF without ``-corner``, which in this OpenROAD annotates the first corner only, so the fast corner was timed without the SPEF (on slice run 8, net ``_01000_`` had 0.63 fF of wire capacitance at the fast corner against the SPEF's 1.02 fF). On slice run 8 and top-34 three setup figures then missed the repository's by 1.2 to 1.5 ps (*Integration notes for the multicast remote-store replicator*, section Hand-off views).

Every session reads the SPEF again after the constraints. A load set after the SPEF is timed wrongly until the SPEF is read again, and the first timing models got the SDC's 5 fF output load on top of every load in their tables (14 ps more clock-to-output on ``cpl_valid`` at the slow corner).

Read-back check
---------------

``make handoff-check`` reads every view back once and prints one summary line. It fails when a view disagrees with the database, and also when a file, a tool or a figure that it needs is missing. The figures are compared as follows:

- The LEF's size equals the die, and its pins have the database's names and boxes.
- The top's LEF has no obstruction and no pin shape that overlaps the sensor keep-out, on any layer. A shape that only touches its edge is allowed.
- The GDS has one top cell whose extent is the die, and its labels are exactly the database's pin names. KLayout's Python module reads it (``PYTHON_EXE``).
- Each Liberty file has every port of the database with its direction. The mean of its delay tables falls from slow to typical to fast.
- The netlist with power pins links against the kit's and the macros' LEF with as many instances as the database, and none of them has an open supply pin.
- Each mode is timed at the slow, typical and fast corners in three sessions: the database with the repository's constraints, the database with the hand-off SDC of that mode and corner, and the hand-off netlist in OpenSTA with the same SDC. All three use the hand-off SPEF. The netlist must give the database's worst setup and hold slack within 1 ps, with the same number of drivers without parasitics, and the hand-off SDC must give the repository's within 1 ps.
- The manifest lists every file, and each file's checksum still matches.

The sessions run side by side on one thread each (``HANDOFF_THREADS``, 4 by default). The slack table is written to ``build/handoff_work/check/summary.txt``. ``make handoff-check-bad`` takes pin ``out_valid`` out of a copy of the slice's LEF and slow Liberty and expects the check to fail on both (case ``pin``). In a copy of the top's LEF it draws the M4 obstruction over the whole outline again and adds a shape of pin ``ack_credit`` at the middle of the south edge, and expects the keep-out item to fail on both (case ``keepout``). ``HANDOFF_BAD_CASES`` selects the cases, and the inputs are in ``tests/cases/handoff``.

Results on the slice
--------------------

We ran both targets on the routed slice of run slice-7, rebuilt on the current machine. ``make handoff`` took under a minute, and its three timing models equal the slice views that the top reads, byte for byte. ``make handoff-check`` passed 10 of 10 items in 1.5 minutes. Slack in ps:

=====  =======  =================  ===============  ==========  ================  ==============  =========
Mode   Corner   Setup, repository  Setup, database  Setup, net  Hold, repository  Hold, database  Hold, net
=====  =======  =================  ===============  ==========  ================  ==============  =========
func   slow     48.36              48.36            48.36       23.59             23.59           23.59
func   typical  144.93             144.94           144.94      14.41             14.41           14.41
func   fast     185.45             184.71           184.71      6.15              6.15            6.15
shift  slow     4732.03            4732.38          4732.38     23.59             23.59           23.59
shift  typical  4803.34            4803.14          4803.14     15.45             15.45           15.45
shift  fast     4839.84            4839.33          4839.33     6.60              6.60            6.60
=====  =======  =================  ===============  ==========  ================  ==============  =========

The netlist gives the database's slack exactly. The hand-off SDC differs from the repository's constraints by up to 0.74 ps (func, fast), because a session of one corner picks its own reference register while the hand-off SDC keeps the one chosen at both corners. The top has no routed database yet, so its part of both targets was run only up to the missing database, where each fails with the database's path.

Keep-out cut on the top
-----------------------

Without a routed top, we ran the LEF part of the hand-off (``flow/handoff/abstract.tcl``, in a session of its own) and the keep-out item of the check on a copy of run top-33's tree database. The geometry script puts the keep-out at x = 239.005 to 264.005 um and y = 0 to 25 um there.

==========  ===================================  ========================  =============
LEF         Obstructions over the keep-out       Obstruction rectangles    Keep-out item
==========  ===================================  ========================  =============
as written  16 (M1 to M9, Pad, six VT layers)    16, one per layer         fails
cut         none                                 48, three per layer       passes
==========  ===================================  ========================  =============

Only the obstruction lines differ between the two files. The layout item still finds the cut LEF's size and its 1,601 pins equal to the database's, and no pin shape lies in the keep-out. Case ``keepout`` of ``make handoff-check-bad`` failed the check on both of its faults. The other views of the top were not written, because that database has no routed wires to extract. The slice's hand-off, written again from run slice-8's database with these changes, gives a LEF and three timing models equal to the top's slice views byte for byte, and ``make handoff-check`` passes 10 of 10 items with the slack table above.
