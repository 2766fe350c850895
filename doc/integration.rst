Integration notes for the multicast remote-store replicator
===========================================================

The block sits in every one of the 128 tiles, between the tile's core on its north edge and the tile's router on its south edge, with the register ring passing through it from west to east. It is delivered as one hard macro ``mcr``, which contains eight placed copies of the hard slice ``mcr_slice``. Ports and formats are given in *Interface of the multicast remote-store replicator*, and the design in *Multicast remote-store replicator*. These notes list what the tile and the chip must do around it.

The slice is signed off (slice run 8, rebuilt bit for bit by the release run as slice-11). The top's release run, top-37, is routed clean but not signed off, and the last section lists what still fails.

Placement in the tile
---------------------

The macro is 503.01 x 335.34 um (168,680 um2), wide east-west, the outline of run top-14 that every later run keeps. The core's store and completion ports are on the north edge, the four injection channels and the acknowledgment port on the south edge, the ring input and scan inputs on the west edge, and the ring output and scan outputs on the east edge. The router must be adjacent to the south edge, because the channel budgets of 330 ps leave no room for a long route.

The macro is placed in R0 only. A mirrored copy (MY) would take the ring in on the east edge and put the west and north channels east of the keep-out, away from the router's matching ports, and MX or R180 would turn the core's ports towards the router. The power pattern does not survive a mirror either. The IR analysis feeds the M9 straps at bump positions counted from the R0 origin (see Power), and 503.01 and 335.34 um are not multiples of the 50 um bump pitch, so the bumps of a mirrored block would fall elsewhere on its straps than where they were analysed.

The process monitor and thermal sensor of the tile sit in the 25 x 25 um keep-out centred on the south edge, from x = 239.005 to 264.005 um and y = 0 to 25 um of the block. The floorplan puts a placement blockage and an obstruction on every routing layer there and cuts the rows around it, so the block places no cell and draws no wire in it, power included. The nearest pins stand 2.3 um west and 2.0 um east of it. The abstract LEF obstructs every occupied layer over the outline, and on the top these obstructions are cut around the keep-out, so the chip can place the sensor there without overlapping an obstruction or a pin of the macro. The read-back check fails if any obstruction or pin shape of the top's LEF overlaps the keep-out (see Hand-off views).

The block routes signals up to M7. M8 and M9 inside its outline carry its power grid only, and the abstract obstructs every layer outside the keep-out, so the chip routes no signal over the block.

Pins
----

Every pin stands on a track of its layer, in bus order, and is fixed by the floorplan. North and south pins are on M5, west and east pins on M4. Positions are pin centres along the edge, from the block's south-west corner, computed from the pin placement script (``flow/mcr/footprint.tcl``) and the kit's track grid for the outline above. They were not read back from a database. Bus ranges are written in pin order, so ``core_st_data[0]`` is the westernmost north pin and ``ring_in_data[7]`` the southernmost of the ring pins.

=====  ====  ====================  ==========  ============================================================================================================================================
Edge   Pins  Centres (um)          Pitch (um)  Ports, in pin order
=====  ====  ====================  ==========  ============================================================================================================================================
north  256   x = 31.07 to 248.65   about 0.85  ``core_st_data[0:255]``
north  1     x = 251.48            --          ``core_clk``
north  85    x = 251.96 to 292.28  0.48        ``core_rst_n``, ``core_st_valid``, ``core_st_ready``, ``core_st_cmd[0:63]``, ``core_cpl_valid``, ``core_cpl_ready``, ``core_cpl_data[0:15]``
south  290   x = 60.16 to 143.39   0.288       ``rtr_w_valid``, ``rtr_w_credit``, ``rtr_w_flit[0:287]``
south  34    x = 143.68 to 153.18  0.288       ``ack_valid``, ``ack_credit``, ``ack_data[0:31]``
south  290   x = 153.47 to 236.70  0.288       ``rtr_n_valid``, ``rtr_n_credit``, ``rtr_n_flit[0:287]``
south  --    x = 239.0 to 264.0    --          keep-out
south  290   x = 266.03 to 349.26  0.288       ``rtr_s_valid``, ``rtr_s_credit``, ``rtr_s_flit[0:287]``
south  290   x = 349.55 to 432.78  0.288       ``rtr_e_valid``, ``rtr_e_credit``, ``rtr_e_flit[0:287]``
west   11    y = 332.36 to 322.76  0.96        ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:7]``
west   22    y = 151.84 to 182.08  1.44        ``scan_en``, ``scan_in[0:20]``
east   9     y = 332.36 to 324.68  0.96        ``ring_out_valid``, ``ring_out_data[0:7]``
east   21    y = 153.28 to 182.08  1.44        ``scan_out[0:20]``
=====  ====  ====================  ==========  ============================================================================================================================================

The edges hold 342, 1,194, 33 and 30 pins, 1,599 in all. The store data spreads over the west half of the north edge so that its ingress registers do not crowd above one slice, which is why its pitch is not a whole number of tracks. The ring pins stay within the north band, where the ring node sits, and ``ring_clk`` is the northernmost west pin. ``scan_out[k]`` is level with ``scan_in[k]``.

Clocks and resets
-----------------

==============  =====  =============================================================
Port            Edge   Requirement
==============  =====  =============================================================
``core_clk``    north  1.06 GHz, shared with the tile's core and router
``ring_clk``    west   100 MHz, asynchronous to ``core_clk``
``core_rst_n``  north  asynchronous, active low, shared with the core and the router
``ring_rst_n``  west   asynchronous, active low, for the ring alone
==============  =====  =============================================================

Both resets are synchronized inside the block, and the logic behind them uses synchronous reset, so the clock must run while a reset is held. Hold ``core_rst_n`` low for at least four ``core_clk`` cycles and ``ring_rst_n`` low for at least four ``ring_clk`` cycles. ``ring_clk`` may stop while no frame is on the ring and no ring reset is held. The reset timings of the register ring are given for ``core_clk`` at 1.06 GHz and ``ring_clk`` at 100 MHz.

The core and the router must take the same ``core_rst_n`` as the block and be in reset from the moment it falls (see Reset order). The router synchronizes its release into ``core_clk`` by a two-flop synchronizer of its own. A core reset then clears the router's buffers along with the block's credits, and the two release at most one cycle apart.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, not from the ``core_clk`` pin. The chip's clock must therefore reach the block's pin early by the block's insertion delay, so that the port registers of the core and the router are clocked with the block's. Sign-off holds every ``core_clk`` port register of the block within 47.15 ps of their mean.

The figures below are sign-off's on run top-37, with extracted parasitics after routing. Arrivals are counted from each clock's pin and averaged over that clock's port registers, and the largest distance is that of the port register farthest from the mean. For ``core_clk`` the mean arrival is the insertion delay that the chip's clock must make up.

============  ======  ==============  ============  ================  ====================================================
Clock         Corner  Port registers  Mean arrival  Largest distance  Outside the window
============  ======  ==============  ============  ================  ====================================================
``core_clk``  SS      1,641           555.7 ps      43.8 ps           none
``core_clk``  TT      1,641           419.6 ps      30.8 ps           none
``core_clk``  FF      1,641           343.6 ps      28.2 ps           none
``ring_clk``  SS      77              362.5 ps      42.9 ps           none
``ring_clk``  TT      77              282.5 ps      35.3 ps           none
``ring_clk``  FF      77              237.2 ps      30.4 ps           none
============  ======  ==============  ============  ================  ====================================================

The window is 47.15 ps for ``core_clk`` and 0.5 ns for ``ring_clk``. Every port register lies within it at all three corners; the farthest ``core_clk`` register at SS, ``u_completion_merge.g_queue[2].u_queue.read_pointer[1]``, is clocked at 599.5 ps, 3.3 ps inside it. Clock slew is 130.7 ps at TT on one register's clock pin inside the block (``u_registers.inj_valid[7]``), against the limit of 60 ps; no port register is on that net.

Reset order
~~~~~~~~~~~

At power-up both resets are asserted with both clocks running, and they may be released in either order. The router leaves reset with the block, since they share ``core_rst_n``. The ring node takes a frame whose first byte is sampled at the third ``ring_clk`` edge after ``ring_rst_n`` rises or later. A frame that meets the core reset is answered with its error bit set, and software sends it again. The block is then brought up by software as described below.

As soon as ``core_rst_n`` falls, the synchronizer's asynchronous clear drops ``core_st_ready``, ``core_cpl_valid``, the four channel valids and ``ack_credit``, without waiting for a clock edge. The registers behind them reset at the next ``core_clk`` edge. Because these outputs fall between ``core_clk`` edges, the core and the router must be in reset from the same moment (see Clocks and resets), so that neither samples them as they fall.

``ring_out_valid`` leaves a register and changes only at ``ring_clk`` edges, because the next tile samples it without a synchronizer. It is 0 from the first ``ring_clk`` edge after ``ring_rst_n`` falls, or from the edge after when the fall is within that edge's setup time. A frame that the node was forwarding ends at that edge, and no tile takes the part already sent. A frame whose last byte the next tile sampled at that edge is whole.

A core reset alone, with the ring running, does the following:

* Every store, transaction and credit in the block is cleared. Stores that were accepted get no completion.
* Every register of the map returns to 0, so ``TILE_POS`` and ``CTRL`` must be written again. The store port stays not ready until ``CTRL.enable`` is set, and acknowledgments are dropped and counted until the first enable.
* The channel credit counters are held at zero and credit pulses are ignored. After the reset the block waits one idle cycle and pulses ``ack_credit`` four times.
* The ring node keeps forwarding frames. An access to this tile that the reset meets before the core domain has answered it is answered with its error bit set, and an answer given before the reset stands.

A ring reset alone, with ``core_clk`` traffic running, does the following:

* The ring node returns to idle. A request in flight gets no response, and the core-domain side of the handshake returns to idle too. A write that the core domain had already taken is kept.
* From the first ``ring_clk`` edge of the reset, as given above, ``ring_out_valid`` is 0 and incoming bytes are dropped, so frames for tiles further along the chain are lost as well.
* Stores, completions, acknowledgments and every register are untouched.

We checked each statement of this section by reading the RTL (``mcr``, ``mcr_reset_sync``, ``mcr_ring_node``, ``mcr_registers``, ``mcr_steering``, ``mcr_completion_merge``, ``mcr_crossbar_channel`` and ``mcr_ack_demux``). The testbench's ``core_reset`` and ``ring_reset`` runs apply each reset alone in mid-traffic and make an access in the first cycle after each reset ends.

Router credit rule
------------------

Both directions across the south edge use credits, and both follow one rule after a core reset.

* Every sender's credit counter resets to zero. The block's four channel counters and the router's acknowledgment counter start empty.
* Every receiver grants its credits only after its own reset has ended, and leaves one idle cycle between the end of its reset and its first grant.
* The router grants eight credits on each injection channel, one pulse per buffer, and one more each time it frees a buffer.
* The block pulses ``ack_credit`` four times, one per cycle, and once more each time an acknowledgment leaves its queue.

With these rules the two sides may leave the shared reset up to one cycle apart, in either order, without losing a credit. A receiver that granted in the first cycle after its reset could send a pulse to a sender that is still in reset, and that credit would never come back.

The block sends a flit only while it holds a credit for that channel. It holds a credit for two cycles, so a channel sends one flit per cycle as long as the router pulses each credit no later than the sixth cycle after the cycle of its flit. The router must send an acknowledgment only while it holds a credit, and the block takes one acknowledgment per cycle.

Bring-up by software
--------------------

After a core reset the store port stays closed, and acknowledgments are dropped until the block is first enabled. Software brings the block up over the register ring in this order.

#. Write ``TILE_POS`` (address 0x00) with the tile's column and row.
#. Wait until the mesh has drained, so that no copy sent before the reset can still be acknowledged.
#. Write ``CTRL`` (address 0x01) with bit 0, the enable, set. The store port opens and ``STATUS`` (address 0x02) bit 8 is set.

``TILE_POS`` must not change while the block is enabled or a store is outstanding. An acknowledgment from before the reset that arrives after the enable can be counted against a new store, which is why the mesh is drained first.

Clearing ``CTRL.enable`` stops new stores at the next store boundary. Stores already taken are copied and complete as usual, so software can clear the bit and then wait for the outstanding completions. When a slice reports a fatal error in ``STATUS`` bits 7 to 0, the store whose head failed and the stores behind it in that slice do not complete, and only a core reset recovers the slice.

Rules for the core
------------------

Stores that go to different slices are not ordered with each other until they complete, even when they share a destination tile and a line address, and the core does not choose the slice. The core must therefore wait for the completion of a store before it issues another store that overlaps it in tile and line address, whenever the later store has to win.

Completions come back in any order. The block returns the core tag of each store and does not check tags, so the core keeps the tags of its outstanding stores distinct when it needs to tell their completions apart. A store is 4 to 8 beats, and the beats of one store are consecutive transfers on the port.

Register ring
-------------

The ring is an 8-bit daisy chain with a valid bit through every tile, clocked by ``ring_clk``. A frame is six bytes on consecutive cycles. A request carries a hop count, which each node passes on less one, and the node that receives it at zero takes it. The response travels on to the end of the chain.

Software keeps one frame on the ring at a time and waits for the response at the end of the chain before it sends the next. A node drops a request that arrives while it still holds an access, so a second frame in flight can be lost without a response. A ring reset also loses a request in flight without a response. Software therefore gives up on a frame after a time-out and sends it again.

The response's error bit is set for an address outside the register map and for an access that met a core reset, and an access answered with it has changed no register. A write that has taken effect before a ring reset is kept.

The register map, with addresses, fields and access, is given in *Interface of the multicast remote-store replicator*, section Registers. Ten registers occupy addresses 0x00 to 0x09. Every one is 32 bits in the core domain and reads 0 after a core reset, and a ring reset leaves them as they are. An access to 0x0A to 0x3F changes nothing and is answered with the error bit. A write to ``STATUS`` changes nothing. The response to a write carries the register's value after the write, which is 0 for a counter, because a write clears it.

Scan
----

==================  ===  ====  ================================
Port                Dir  Edge  Use
==================  ===  ====  ================================
``scan_en``         in   west  1 in shift, 0 in functional mode
``scan_in[20:0]``   in   west  chain inputs
``scan_out[20:0]``  out  east  chain outputs
==================  ===  ====  ================================

The block has 21 chains, and no chain mixes the two clock domains.

========  ======  ===================================================
Chains    Clock   Contents
========  ======  ===================================================
0 to 15   core    two per slice, chains 2k and 2k+1 in slice ``k``
16 to 19  core    the top's core-domain flops, 3,011 or 3,012 each
20        ring    the top's ring-domain flops, 80
========  ======  ===================================================

The lengths of chains 16 to 20 are those of run top-20. Shift runs at 100 MHz on both ``core_clk`` and ``ring_clk`` with ``scan_en`` held at 1, which also opens every clock gate of the block. Every port is timed at half the 10 ns period in shift. The scan flops (``SDFHx*``) have only an inverted output, so a chain of odd length shifts out the complement of what went in. The flops of the two reset synchronizers are not in any chain. The SRAMs have no test logic of their own.

Power
-----

The block's power pins are its M9 straps, for VDD and VSS alike. The chip feeds them at points that model the tile's bumps: 16 um pads on a 50 um grid for each net, VDD centred at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the block's origin. On the 503.01 x 335.34 um outline, 70 VDD pads and 54 VSS pads lie wholly on the block. The block's IR analysis feeds each net at points on the M9 straps under its pads (signoff/mcr_power.toml, written by the top's IR step and held to this pattern by ``make ir-feed``), so a coarser bump pitch at the chip would need the analysis repeated.

The static drop allowed per rail is 2% of the supply, from the feed points to any cell, and it is shared between the two levels because their drops add.

==========  ======  ========================================================
Level       Share   Where it is measured
==========  ======  ========================================================
slice       0.5%    from the slice's M6 power pins to its cells
top         1.5%    from the M9 feed points to the slice pins and the top's cells
==========  ======  ========================================================

The top's analysis loads each slice instance with the slice's total power, its cells and its SRAMs. The SRAMs count 3 mW for each payload macro and 2 mW for each acknowledgment macro. The chip's own drop down to the feed points comes on top of these figures and is not part of the block's budget.

Sign-off measures power on the final netlist with extracted parasitics, at the typical corner, in functional mode at 1.06 GHz, with the activity of the testbench's workload run, which keeps all four channels issuing. The top's figure takes each slice instance at the slice's own sign-off figure, as the top's sign-off configuration names the slice's report.

=========  ============  =====================  ========  ============================
Level      Power         Static IR drop         Limit     Run
=========  ============  =====================  ========  ============================
slice      31.6 mW       0.34%                  0.5%      slice-8, signed off
top        278.4 mW      0.87% VDD, 0.82% VSS   1.5%      top-37, not signed off
=========  ============  =====================  ========  ============================

Of the slice's 31.6 mW, 25.8 mW is its SRAMs'. Of the top's 278.4 mW, 252.5 mW is the eight slice instances at the slice's figure. The top's worst drop is 6.09 mV on VDD and 5.72 mV on VSS. Added, the worst drops of the two levels give at most 1.21% on a rail, within the 2%. Top-37 is not signed off, and its power and drop can move with the repairs that remain (see Known limitations and open items). Taken for all 128 tiles, top-37's figure gives about 35.6 W, an estimate while the top is not signed off.

Timing at the boundary
----------------------

The block is constrained with these external delays against ``core_clk`` and ``ring_clk``, counted from the mean clock arrival at its registers (see Clock arrival at the port registers). The minimum input and output delay is 0 throughout. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation on cells and wires.

================================  ============  ==========  =========  =====================================
Interface                         Clock         ``func``    ``shift``  Ports
================================  ============  ==========  =========  =====================================
core store and completion         ``core_clk``  420 ps      5 ns       ``core_st_*``, ``core_cpl_*``
router channels, acknowledgments  ``core_clk``  330 ps      5 ns       ``rtr_*``, ``ack_*``
register ring                     ``ring_clk``  5 ns        5 ns       ``ring_in_*``, ``ring_out_*``
scan chains 0 to 19               ``core_clk``  false path  5 ns       ``scan_in[19:0]``, ``scan_out[19:0]``
scan chain 20                     ``ring_clk``  false path  5 ns       ``scan_in[20]``, ``scan_out[20]``
scan enable                       --            held at 0   held at 1  ``scan_en``
================================  ============  ==========  =========  =====================================

``core_clk`` has a period of 943 ps in ``func`` and 10 ns in ``shift``, and ``ring_clk`` 10 ns in both. In ``func`` the scan ports carry no functional data, since ``scan_en`` at 0 deselects every scan input. ``scan_en`` is constant in both modes, so its changes are not timed, and the tester must leave dead cycles between shift and capture for it to settle.

``core_rst_n`` and ``ring_rst_n`` have no input delay. Each must reach the clear pins of its own reset synchronizer within 943 ps of the port, clock latency not counted, and hold is not checked on them, because the synchronizer's second stage resolves a release near the clock edge.

Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R`` and outputs to drive 5 fF, and every net of the block is held to a 320 ps transition. Every output leaves a register, and ``core_st_ready``, ``core_cpl_valid``, the channel valids and ``ack_credit`` are gated only by the synchronized core reset as described under Reset order, so no path runs from a data or control input to an output.

Hand-off views
--------------

``make handoff`` writes the views of both levels into one folder with a manifest, from each level's routed database, and ``make handoff-check`` reads every view back against the database. *Implementation flow* describes both targets.

============  ===============================================  ================================================
View          Files, per level                                 Notes
============  ===============================================  ================================================
GDS           ``LEVEL.gds``                                    the flow's final GDS; the top's contains the eight slices
LEF           ``LEVEL.lef``                                    abstract with pins and power pins, every occupied layer obstructed over the outline, on the top except the keep-out
Liberty       ``LEVEL_slow.lib``, ``_typical``, ``_fast``      one corner per session; supply pins appear as plain inputs
netlist       ``LEVEL.v``, ``LEVEL_pg.v``                      without power pins, taps, fill and decaps; with power pins and every instance
SPEF          ``LEVEL.spef``                                   OpenRCX with the kit's rules file, which has one extraction model, so one SPEF
SDC           ``LEVEL_MODE_CORNER.sdc``                        the repository's constraints for each mode (``func``, ``shift``) at each corner (``slow``, ``typical``, ``fast``), written back by ``write_sdc``
manifest      ``manifest.txt``                                 every file with its size, checksum, generator and database, and the run's name and commit
============  ===============================================  ================================================

Each Liberty view is written with one corner loaded, because a session with several corners gives every view the slow delays. The clock ports get no driving cell there, so that the driver's delay is not counted into every arc. The hand-off SDC needs neither the sign-off command's procedures nor an environment variable. Its port budgets count from the register nearest the mean clock arrival, and it names that register's clock pin as the reference. That register differs between corners, so there is one SDC per mode and corner, and each corner must be timed with its own file.

Both targets have been run on the release run, slice-11 and top-37: ``make handoff`` wrote the views of each level with a manifest naming commit ``98529b4`` and the run, and ``make handoff-check`` passed all 20 of its items, the top's setup -13.62 ps at slow and hold -0.49 ps at fast equal to sign-off's. They were run before on slice run 8 and top-34, whose manifest names commit ``0a05cfb`` with two tracked files changed in the working tree (these notes and *Implementation flow*), with the same 20 items passed. At both levels the hand-off SDC gave the slack of the repository's constraints exactly, and the netlist gave the database's, in both modes at all three corners. The top's LEF, written from top-34's routed database, has no obstruction or pin shape in the keep-out. ``make handoff-check-bad`` failed the check on both of its damaged copies of these views.

The table gives the worst slack in ps on slice run 8 and top-34. The column of one SDC per mode is the earlier hand-off of the same databases (manifest commit ``9835f03``), whose SDC was written in one session with the slow and fast corners loaded and named one reference register for both. It gave the same hold figures.

=============  =====  =======  =================  =======================  =====================  ===============
Level          Mode   Corner   Setup, repository  Setup, one SDC per mode  Setup, SDC per corner  Hold, all three
=============  =====  =======  =================  =======================  =====================  ===============
``mcr_slice``  func   slow     55.64              57.15                    55.64                  23.10
``mcr_slice``  func   typical  132.70             132.66                   132.70                 15.04
``mcr_slice``  func   fast     175.85             174.61                   175.85                 8.27
``mcr_slice``  shift  slow     4730.20            4730.46                  4730.20                23.10
``mcr_slice``  shift  typical  4804.11            4803.82                  4804.11                15.04
``mcr_slice``  shift  fast     4840.54            4839.73                  4840.54                8.27
``mcr``        func   slow     0.22               0.22                     0.22                   3.97
``mcr``        func   typical  116.94             117.36                   116.94                 -10.91
``mcr``        func   fast     163.03             164.22                   163.03                 -16.31
``mcr``        shift  slow     148.42             148.42                   148.42                 3.97
``mcr``        shift  typical  378.60             378.60                   378.60                 -10.91
``mcr``        shift  fast     501.76             501.76                   501.76                 -16.31
=============  =====  =======  =================  =======================  =====================  ===============

With one SDC per mode, three setup figures missed the repository's by more than the check's 1 ps tolerance, all in ``func``: by 1.51 ps at the slice's slow corner, where the hand-off SDC was the optimistic one, by 1.24 ps at the slice's fast corner and by 1.19 ps at the top's fast corner.

Known limitations and open items
--------------------------------

The top is not signed off. Its sign-off on the release run top-37 (runs/top-37.rst), with the DRC deck: SIGNOFF OPEN, 26 checks passed, among them DRC on the deck's 347 of 1,734 windows, routing, LVS, IR drop, power and port skew. These checks remain, each of which stands in signoff/pending with its figure.

============  ==============================================================================
Check         Figure, run top-37
============  ==============================================================================
slack         setup -13.6 ps in ``func`` at SS on 1 endpoint inside steering, met at TT and FF; hold +3.3 ps at SS, +0.2 ps at TT, -0.5 ps at FF on 3 scan inputs
electrical    184 pins over the 320 ps slew limit at SS, 52 at TT and 77 at FF
clocks        clock slew 130.7 ps at TT on 1 of 12,136 clock pins, against 60 ps
record        no row for the top in runs/signoff.csv
============  ==============================================================================

The project's own flat timing across the hierarchy, on top-37 with slice-11, also fails. Setup misses by 26.3 ps at the slow corner on 7 endpoints into the slices, and hold by 3.6 ps at the fast corner in both modes on 10 endpoints from the slices' outputs. After routing the slices' registers are clocked 2.8 ps after the top's on average at SS and 6.6 ps before them at FF.

The following are open for integration:

* setup inside steering at SS and hold at FF on three scan inputs, by 13.6 ps and 0.5 ps (review rows C1 and C7);
* slew on 184 pins at SS (review row C6), most on the upper slices' flit outputs into the crossbar, with no slew repair after routing yet;
* the one clock pin over the slew limit (review row C3);
* flat setup into the slices and flat hold from them at the fast corner;
* the top's power and IR drop, which are those of a layout that is not signed off.

Antenna repair is skipped and sign-off's antenna check is not applicable, because the kit's technology LEF has no antenna rules.

The outline grew from the plan's 495 x 330 um to 503.01 x 335.34 um, because the north band had to go from 15 to 30 um. The whole design has 213,175 cells (eight slices of run 8 at 19,874 each and 54,183 in top-34 after routing) against about 193,000 planned (review row C8).
