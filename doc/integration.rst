Integration notes for the multicast remote-store replicator
===========================================================

The block sits in every one of the 128 tiles, between the tile's core on its north edge and the tile's router on its south edge, with the register ring passing through it from west to east. It is delivered as one hard macro ``mcr``, which contains eight placed copies of the hard slice ``mcr_slice``. Ports and formats are given in *Interface of the multicast remote-store replicator*, and the design in *Multicast remote-store replicator*. These notes list what the tile and the chip must do around it.

Placement in the tile
---------------------

The macro is 503.01 x 335.34 um, wide east-west. The core's store and completion ports are on the north edge, the four injection channels and the acknowledgment port on the south edge, the ring input and scan inputs on the west edge, and the ring output and scan outputs on the east edge. The router must be adjacent to the south edge, because the channel budgets of 330 ps leave no room for a long route.

The process monitor and thermal sensor of the tile sit in the 25 x 25 um keep-out centered on the south edge. The block places no cell and draws no wire there, power included. The west channel, the acknowledgment port and the north channel have their pins west of the keep-out, in that order from west to east, and the south and east channels east of it.

The block routes signals up to M7. M8 and M9 inside its outline carry its power grid only.

Clocks and resets
-----------------

==============  =====  ================================================
Port            Edge   Requirement
==============  =====  ================================================
``core_clk``    north  1.06 GHz, shared with the tile's core and router
``ring_clk``    west   100 MHz, asynchronous to ``core_clk``
``core_rst_n``  north  asynchronous, active low, shared with the router
``ring_rst_n``  west   asynchronous, active low, for the ring alone
==============  =====  ================================================

Both resets are synchronized inside the block, and the logic behind them uses synchronous reset, so the clock must run while a reset is held. Hold ``core_rst_n`` low for at least four ``core_clk`` cycles and ``ring_rst_n`` low for at least four ``ring_clk`` cycles.

The router must take the same ``core_rst_n`` as the block, synchronized into ``core_clk`` by a two-flop synchronizer of its own. A core reset then clears the router's buffers along with the block's credits, and the two release at most one cycle apart.

Router credit rule
------------------

Both directions across the south edge use credits, and both follow one rule after a core reset.

* Every sender's credit counter resets to zero. The block's four channel counters and the router's acknowledgment counter start empty.
* Every receiver grants its credits only after its own reset has ended, and leaves one idle cycle between the end of its reset and its first grant.
* The router grants eight credits on each injection channel, one pulse per buffer, and one more each time it frees a buffer.
* The block pulses ``ack_credit`` four times, one per cycle, and once more each time an acknowledgment leaves its queue.

With these rules the two sides may leave the shared reset up to one cycle apart, in either order, without losing a credit. A receiver that granted in the first cycle after its reset could send a pulse to a sender that is still in reset, and that credit would never come back.

The block sends a flit only while it holds a credit for that channel. The router must send an acknowledgment only while it holds a credit, and the block takes one acknowledgment per cycle.

Bring-up by software
--------------------

After a core reset the store port stays closed, and acknowledgments are dropped until the block is first enabled. Software brings the block up over the register ring in this order.

#. Write ``TILE_POS`` with the tile's column and row.
#. Wait until the mesh has drained, so that no copy sent before the reset can still be acknowledged.
#. Write ``CTRL.enable`` to 1. The store port opens and ``STATUS`` bit 8 is set.

``TILE_POS`` must not change while the block is enabled. An acknowledgment from before the reset that arrives after the enable can be counted against a new store, which is why the mesh is drained first.

Clearing ``CTRL.enable`` stops new stores at the next store boundary. Stores already taken are copied and complete as usual, so software can clear the bit and then wait for the outstanding completions. When a slice reports a fatal error in ``STATUS`` bits 7 to 0, the store whose head failed and the stores behind it in that slice do not complete, and only a core reset recovers the slice.

Rules for the core
------------------

Stores that go to different slices are not ordered with each other until they complete, even when they share a destination tile and a line address, and the core does not choose the slice. The core must therefore wait for the completion of a store before it issues another store that overlaps it in tile and line address, whenever the later store has to win.

Completions come back in any order. The block returns the core tag of each store and does not check tags, so the core keeps the tags of its outstanding stores distinct when it needs to tell their completions apart. A store is 4 to 8 beats, and the beats of one store are consecutive transfers on the port.

Register ring
-------------

The ring is an 8-bit daisy chain with a valid bit through every tile, clocked by ``ring_clk``. A frame is six bytes on consecutive cycles. A request carries a hop count, which each node passes on less one, and the node that receives it at zero takes it. The response travels on to the end of the chain.

Software keeps one frame on the ring at a time and waits for the response at the end of the chain before it sends the next. A node drops a request that arrives while it still holds an access, so a second frame in flight can be lost without a response. A ring reset also loses a request in flight without a response. Software therefore gives up on a frame after a time-out and sends it again.

The response's error bit is set for an address outside the register map, and for an access that met a core reset. A write that has taken effect before a ring reset is kept.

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
16 to 19  core    the top's core-domain flops
20        ring    the top's ring-domain flops
========  ======  ===================================================

Shift runs at 100 MHz on both ``core_clk`` and ``ring_clk`` with ``scan_en`` held at 1, which also opens every clock gate of the block. Every port is timed at half the 10 ns period in shift. The flops of the two reset synchronizers are not in any chain. The SRAMs have no test logic of their own.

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

Timing at the boundary
----------------------

The block is closed against these external delays, counted from the mean clock arrival at its registers.

================================  ===================  =====================
Interface                         Input and output     Clock
================================  ===================  =====================
core store and completion         420 ps               ``core_clk``
router channels, acknowledgments  330 ps               ``core_clk``
register ring                     5 ns                 ``ring_clk``
every port in shift               5 ns                 both, 10 ns period
================================  ===================  =====================

Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R`` and outputs to drive 5 fF. Every port of the block is registered, so no path runs from an input port to an output port.

Hand-off views
--------------

The Makefile builds these views for each level from the final routed database.

=========  ==============================  ================================================
View       Levels                          Notes
=========  ==============================  ================================================
GDS        ``mcr_slice``, ``mcr``          the top's GDS contains the eight slices
LEF        ``mcr_slice``, ``mcr``          abstract with pins, obstructions and power pins
Liberty    ``mcr_slice``, ``mcr``          slow and fast corners, one corner per session
netlist    ``mcr_slice``, ``mcr``          final Verilog with scan
SPEF       ``mcr_slice``, ``mcr``          one per corner, from OpenRCX
SDC        ``mcr_slice``, ``mcr``          one per mode, ``func`` and ``shift``
=========  ==============================  ================================================

Each Liberty view is written with one corner loaded, because with several loaded the fast view takes the slow clock-to-output and hides hold at the next level. The views are written from a constraint file without a driving cell on the clock port, so that the driver's delay is not counted into every arc.
