Multicast remote-store replicator
=================================

Abrasion-MCR copies a core's remote stores to a rectangle of tiles of the mesh. The core hands the block a store of 4 to 8 flits of 32 bytes, with a 64-bit command, on the north edge. One of eight identical slices buffers the store, walks the rectangle and issues one copy for every destination tile. A crossbar in the top puts the copies onto the router's four injection channels on the south edge. Every destination acknowledges its copy, and the slice returns one completion to the core when the last acknowledgment has arrived.

The block closes at 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) on ASAP7, with about 193,000 placed cells and 32 SRAMs (213,175 as built, see Sizes). We build it at two levels. The slice ``mcr_slice`` is hardened once and placed eight times, and the top ``mcr`` holds the slices and the shared logic. The parameter ``NUM_SLICES`` sets the slice count, and it is 8.

Ports, formats and registers are fixed in *Interface of the multicast remote-store replicator*, and this note refers to it instead of repeating them.

Mesh and identifiers
--------------------

The mesh has 16 columns (x, west to east) and 8 rows (y, south to north). The block learns its position from the ``TILE_POS`` register, written over the register ring. Routing is dimension-ordered with x first, so the injection channel of a copy follows from its destination alone. A copy for another column goes east or west, and a copy for the same column goes north or south. The issuing tile gets no copy of its store.

A transaction ID has 9 bits. The upper 3 bits name the slice and the lower 6 bits the entry in that slice's acknowledgment table, so each slice owns 64 IDs and allocates them without asking the others. Each ID also has a generation bit, which toggles at each allocation, travels in every copy header and comes back in the acknowledgment. An acknowledgment that arrives after its ID was reused once is therefore recognised and dropped.

A copy is a head flit, whose payload carries the store command, followed by the store's data flits in order. Each flit is routed separately. Flits from one source to one destination arrive in order because the routing is deterministic.

Slice
-----

A slice holds a payload buffer, a copy generator and an acknowledgment table. Every input is registered on arrival and every output is driven from a register.

Payload buffer
~~~~~~~~~~~~~~

The buffer has 256 entries of 290 bits in three single-port macros. Two ``fakeram_256x128`` hold the 256 data bits. One ``fakeram7_256x34`` holds the 32 check bits, a SEC-DED code of 8 bits for each 64-bit word, and the head and last markers. The buffer is used as a ring. A store takes ``len + 2`` entries, one head entry and ``len + 1`` data entries, and its entries are freed in order when its last copy has issued.

The head entry holds four copies of the command, one in each 64-bit word with its check bits. The slice uses the first copy that decodes, after correcting a single-bit error. A double-bit error in one word therefore cannot change the store length, which would otherwise shift the buffer layout under all later stores.

The head entry and every data entry of a store are read once for each copy, and every read is checked and counted. A single-bit error is corrected and counted. A double-bit error in a data entry is counted, sets the ``poison`` bit of the copy flit and sets the data-error flag of the transaction. The poisoned flit carries the payload as read.

For test, the slice can be armed to flip one or two bits of one or all four code words on its next buffer write, head entry or data entry alike.

Slot schedule
~~~~~~~~~~~~~

The single port alternates between a write slot and a read slot every cycle. The phase starts at reset and is the same in all slices. A slice therefore writes at most one flit and issues at most one copy flit every other cycle, and eight slices issue at most four flits per cycle, which is one per injection channel.

A store's first beat takes two write slots, one for the head entry built from the command and one for its first data flit. The beat must stay in the slice input register until the second of these writes, so steering leaves at least three idle cycles after a first beat. Each later beat takes one write slot.

Copy generator
~~~~~~~~~~~~~~

The generator serves stores in the order the slice took them, and for each store walks the rectangle in the order given under Copies and the walk order in the interface. The trunk row is the rectangle row nearest the issuing tile's row. The walk covers the trunk row from ``x0`` to ``x1``, then each column from ``x0`` to ``x1``, first north of the trunk row up to ``y1`` and then south of it down to ``y0``. This fixed tree order keeps multicast free of deadlock in the mesh. The issuing tile is skipped. For each destination the generator issues the head flit and then the data flits, one per read slot, and tags each flit with its channel.

The walk starts as soon as the head entry is written, without waiting for the store's allocation in the table. Its first copy reads the data entries right behind the ingress and idles in a read slot whose entry is not written yet. An idle generator takes the command from the slice input register. A busy one reads the next store's head entry one read slot ahead of its first copy.

A copy has at least five flits and so lasts at least ten cycles. The next destination, including the skip of the issuing tile, has all of those cycles to settle and is not a timing concern.

The generator reads a flit from the buffer only while it holds a credit for the slice's queue in the crossbar. It starts with four credits and gets one back whenever a flit leaves that queue.

Acknowledgment table
~~~~~~~~~~~~~~~~~~~~

The table is one ``fakeregfile_64x64`` with one read and one write port, one entry per ID. An entry uses 52 of its 64 bits.

==============  ====  ===============================================
Field           Bits  Use
==============  ====  ===============================================
generation      1     compared with the acknowledgment
expected        7     copies sent, up to 127
received        7     acknowledgments counted
rectangle       14    ``x0``, ``x1``, ``y0``, ``y1``, for the tile check
buffer pointer  8     head entry of the store
length          3     ``len``
core tag        12    returned in the completion
==============  ====  ===============================================

The allocated flag and the data-error flag of each ID are flops beside the table, not table fields, as the Murphi models of the table settled (see Model checking of the acknowledgment table). The allocated flag is set when the allocation enters the pending register and cleared when the completion leaves the slice. It is sampled together with the table read. The current generation of each ID is also kept in 64 flops, because an allocation writes the entry without reading it first.

An acknowledgment is read from the table in one cycle and written back in the next. When the acknowledgment in the read stage names the entry that is being written back, the write data is forwarded to it, so one transaction can absorb an acknowledgment in each cycle. A counted acknowledgment increments the received count and sets the data-error flag of its ID when its error bit is set. The conditions for counting are listed under Acknowledgments in the interface. A dropped acknowledgment writes nothing and is reported to the counters. When the received count reaches the expected count, the write-back queues a completion.

The slice's completion queue has room for all 64 IDs, so the acknowledgment pipeline does not stall on it. A completion goes to the top by credits, and its ID returns to steering when it leaves the slice.

Pending allocation
~~~~~~~~~~~~~~~~~~

The allocation of a new store (new generation, expected count, zero received, rectangle, pointer, length and tag) is formed from the command at the first beat. Acknowledgment write-backs have priority on the write port, so the allocation waits in a pending register for a cycle without one. While it waits, an acknowledgment read of its entry takes the entry from the pending register.

An acknowledgment write-back to the entry that waits in the pending register cancels the pending allocation. The write-back already carries the whole entry, built from the pending data, so it writes the allocation too. Were the pending write to follow, it would overwrite the count with zero and the store would not complete. When an acknowledgment in the read stage finds both a write-back and a pending allocation for its entry, it takes the write-back, which is newer.

Steering holds one credit per slice for the pending register. The slice returns it (``free_alloc``) when the allocation is written or cancelled, so no second store reaches a slice whose pending register is occupied. No acknowledgment for a new ID can come back before its first copy has left the block, so the latency path does not wait for the allocation.

Data-error flags
~~~~~~~~~~~~~~~~

The data-error flag of each ID is a flop beside the table, not a table field, because acknowledgment write-backs may hold the write port for as long as acknowledgments stream in. The ECC stage sets the flag, and the completion ORs it into its status.

The flag is cleared when the store's first beat enters the slice. It is not cleared at the allocation write, which may come late, after the first copies have already been read and checked. A clear at that point would erase a double-bit error found in the meantime, and the store would complete as done.

Top
---

The top holds ingress steering, the crossbar, the acknowledgment demux, the completion merge and the register ring.

Ingress steering
~~~~~~~~~~~~~~~~

The store port is captured in the north ingress register. Steering picks the slice for the next store in advance, round-robin from the last slice chosen, among the slices that can take a whole store. After a core reset steering starts at slice 0. It keeps three credits per slice.

====================  ===========  ==============================  ===============================================
Credit                After reset  Taken                           Returned
====================  ===========  ==============================  ===============================================
payload entries       256          ``len + 2`` at the first beat   ``free_entries`` after the store's last copy
transaction IDs       64           one at the first beat           ``free_id`` when the completion leaves the slice
allocation register   1            one at the first beat           ``free_alloc`` when the allocation is written or cancelled
====================  ===========  ==============================  ===============================================

A slice qualifies with at least 9 entries, the largest store, a free ID, a free allocation register and no fatal error. Because the choice is made before the beat arrives, ``core_st_ready`` comes from flops and does not depend on the command or data of the same beat. The beats go out on a broadcast bus that all slices register, with the valid raised for the chosen slice only.

The port is ready only while ``CTRL.enable`` is set, except that a store whose first beat was taken is always taken to its last beat.

Crossbar
~~~~~~~~

Each slice feeds a four-entry queue at the crossbar input, in the south band, by credits. Each channel has an output register at its pins, a credit counter for the router's input buffer and a round-robin arbiter over the slices whose queue head is for that channel. A queue head leaves when its channel grants it and the channel's counter is above zero, and the queue then returns a credit to its slice. There is no other stage between the slice output register and the channel output register, so a flit that finds its channel free goes from the queue to the port in one cycle. Each queue is first-in first-out, so the flits of one slice leave in the order it issued them.

The queue depth comes from the credit loop. A credit is spent when the slice reads a flit (edge 5 of the latency table). The flit reaches the queue at edge 8 and leaves at edge 9, and the returned credit passes the slice input register at edge 10, in time for the read slot at edge 11. The loop is therefore six cycles, and eight when the flit waits one turn behind the other slice that shares its channel, since the credit then misses a read slot. A slice reads every other cycle, so it needs 8 / 2 = 4 credits to keep reading while its channel is free. With two entries, a slice would issue two flits per six cycles, and eight slices 8 x 1/3 = 2.67 flits per cycle against the peak of 4.

The counter for the router starts at zero and counts up to ``ROUTER_CREDITS`` = 8, the depth of the router's input buffer. Our side holds a credit for two cycles, because the credit pulse is registered into the counter and the flit it pays for then passes the channel output register. A credit pulse in cycle p lets its flit out in cycle p + 2, so a channel sends one flit per cycle as long as each credit pulse comes no later than the sixth cycle after the cycle of its flit.

The sensor keep-out splits the south edge, with the west and north channels and the acknowledgment port to its west and the south and east channels to its east. A flit from a western slice for the south or east channel, or from an eastern slice for the west or north channel, must cross. On each side and for each far channel, one flit is selected among that side's four queues before it crosses, so two lanes of 288 bits cross in each direction, 1,152 wires in all.

Each channel's arbiter is kept in two copies, one on each side of the keep-out. Both copies see the same request bits and the same credit status, so they make the same grant and move their round-robin pointers alike. The far copy drives the pre-selection and the pop of the queues on its side, and the near copy drives the channel's final choice between its local queues and the lane. The pre-selection needs only the local requests and the pointer, so the flit starts across at the beginning of the cycle. Each path crosses the keep-out once, either as the pre-selected flit or as a few request and credit bits, and the channel stays round-robin over all the slices.

Acknowledgment demux
~~~~~~~~~~~~~~~~~~~~

Acknowledgments enter a four-entry queue at the south edge (``ACK_CREDITS`` = 4). The queue delivers one acknowledgment per cycle, through a register, to the slice named by the upper three bits of its ID. The data is shared by all the slices and the valid goes to one of them. A slice always takes the acknowledgment. The queue returns a credit on ``ack_credit`` when an entry leaves. An acknowledgment that names a slice number of ``NUM_SLICES`` or above is dropped and counted.

The depth comes from the loop through the router. The block holds a credit for two cycles, one to capture the acknowledgment and one to pass it on and return the credit. The router, which registers the credit and then sends, holds it for two more. Four credits therefore carry one acknowledgment per cycle.

Completion merge
~~~~~~~~~~~~~~~~

Each slice has a four-entry completion queue in the north band, fed by credits. The merge takes the queues round-robin onto the 16-bit completion port. Valid and data come from an output register, and the next queue is chosen a cycle ahead, so ``core_cpl_ready`` only loads the output register and pops that queue.

Register ring
~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` and sits at the west end of the north band. It forwards frames for other tiles one cycle later, takes the frames addressed to this tile, and makes the access in the core domain through a request and acknowledge handshake with two-flop synchronizers. The address and write data are held stable while the request is raised, and the read data while the acknowledge is raised. The node then sends the response frame.

The register block runs on ``core_clk``. It holds ``TILE_POS``, ``CTRL``, ``STATUS``, ``ERR_INJECT`` and the counters, drives the ``cfg_*`` inputs of the slices through a register, and adds the slices' ``stat_*`` counts into the counters.

Latency
-------

The table counts clock edges after the store port has accepted a beat, for the first data flit's first copy, with no contention.

====  ==========================================
Edge  Stage
====  ==========================================
0     beat captured in the north ingress register
1     slice input register (broadcast)
2     head entry written
3     head flit read
4     first data flit written
5     first data flit read
6     ECC check and correction register
7     slice output register
8     crossbar queue
9     channel output register drives the port
====  ==========================================

The flit is on its channel 9 cycles after acceptance when the beat meets a write slot at edge 2, and 10 cycles when the slot phase is against it. The specification's limit is 12. We keep the two spare cycles as margin, and the path from the macro read to the port gains no stage. Long paths are cut by moving logic between these stages.

The walk does not wait for the allocation write. Had it waited, acknowledgment writes on edges 2 to 4 would have put the allocation at edge 5, the head read at 7 and the channel register at 13.

Special cases
-------------

Errors
~~~~~~

A single-bit error is corrected on read and counted in ``CNT_CORRECTED``. A double-bit error in a data word poisons the flit, sets the data-error flag and is counted in ``CNT_UNCORRECT``, and the store completes with status data error. In a head entry, a double-bit error in up to three of the four command words is harmless.

When all four command words of a head entry fail, the slice cannot know the store's length. It raises ``stat_fatal``, which sets its bit in ``STATUS``, and steering skips it until a core reset. The slice issues no more copies, since it can no longer find the stores behind the failed head. The stores it has already copied still collect their acknowledgments and complete. The failed store and the stores behind it do not complete, and software recovers with a core reset.

Rejected commands
~~~~~~~~~~~~~~~~~

A command is rejected when its rectangle is inverted, when it has fewer than 4 flits, or when its only tile is the issuing tile. Its beats are taken and dropped, and no table entry is written. Its entries go back to steering after its last beat, its allocation credit at once, and its completion with status rejected is queued after its last beat. The ID is held until that completion leaves the slice.

Dropped acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~

An acknowledgment is dropped and counted when its entry is not valid, its generation does not match, its tile is outside the rectangle or is the issuing tile, it would pass the expected count, or no enable has been written since the last core reset. The last test uses ``STATUS`` bit 8 (``cfg_ack_open`` at the slice), not ``CTRL.enable``. Clearing ``CTRL.enable`` therefore drops no acknowledgment of an outstanding store.

The generation bit catches an acknowledgment that is late by one reuse of its ID. One that is late by two reuses and names a tile inside the new rectangle is counted. Software avoids that case by draining the mesh after a fault and before it enables the block.

Enable
~~~~~~

Clearing ``CTRL.enable`` stops new stores at a store boundary. The store in progress is taken to its last beat, and the outstanding stores are copied and complete as usual. Setting the bit again opens the port. ``STATUS`` bit 8 is set by the first enable after a core reset and stays set until the next core reset.

Counters and injection
~~~~~~~~~~~~~~~~~~~~~~

A counter write clears the counter, and events in the same cycle as the write are lost. An armed injection stays armed until the slice's next buffer write, and ``ERR_INJECT`` bit 31 reads 1 until the slice reports it taken.

Fewer slices
~~~~~~~~~~~~

With ``NUM_SLICES`` below 8, steering skips the missing slices, their ``STATUS`` bits read 0, and acknowledgments for their IDs are dropped and counted. Peak issue falls to ``NUM_SLICES`` / 2 flits per cycle.

Ordering rules
--------------

One slice copies its stores one after the other, in the order it took them, and its flits leave the block in the order it issued them, whatever channel each takes. Flits of different slices interleave freely. Stores that went to different slices are not ordered with each other until they complete, even when they share a destination tile and a line address. Steering, not the core, chooses the slice, so the core can rely on no order between two outstanding stores.

The core must therefore wait for the completion of a store before it issues another store that overlaps it in tile and line address, whenever the later store has to win. Completions of different stores come back in any order, and each store gets exactly one.

Clocks, resets and modes
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

============  ========  ===================================  ==========
Clock         Pin edge  Functional mode                      Scan shift
============  ========  ===================================  ==========
``core_clk``  north     0.943 ns (1.06 GHz)                  10 ns
``ring_clk``  west      10 ns, asynchronous to ``core_clk``  10 ns
============  ========  ===================================  ==========

The timing modes are ``func`` and ``shift``, with ``scan_en`` held at 0 and 1. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

The two clocks meet only in the register ring's handshake and in the core reset state that the ring node watches. The request, the acknowledge and the reset state cross through two-flop synchronizers, and the address and data are held stable while the handshake is raised. These paths keep a maximum delay of one ``core_clk`` period, with their hold checks removed, each with its reason in the constraints. No crossing is cut by a full false path or a clock group.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.

================================  ======================  ==============================  =============================
Interface                         Input and output delay  Left inside the block           Port to port, unregistered
================================  ======================  ==============================  =============================
core store and completion         420 ps, ``core_clk``    943 - 420 - 28 = 495 ps         943 - 420 - 420 - 28 = 75 ps
router channels, acknowledgments  330 ps, ``core_clk``    943 - 330 - 28 = 585 ps         943 - 330 - 330 - 28 = 255 ps
register ring                     5 ns, ``ring_clk``      10,000 - 5,000 - 28 = 4,972 ps  not used
slice ports                       600 ps, ``core_clk``    943 - 600 - 28 = 315 ps         not used
every port in ``shift``           5 ns, half the period   10,000 - 5,000 - 28 = 4,972 ps  not used
================================  ======================  ==============================  =============================

The 75 ps left for a path from a core port to a core port is not enough for a decode, a compare and an output driver. Each core port is therefore registered at the edge, and ``core_st_ready`` in particular comes from flops. The router side leaves 585 ps for a credit pulse into its counter and for the acknowledgment into its queue, and its outputs come straight from registers. In ``func`` the scan ports carry no functional data and are cut by a false path with its reason.

The slice ports are budgeted at 600 ps of input and output delay against ``core_clk``. The slice registers every input on arrival and drives every output from a register, so its side of each path is one register and a buffer near the pin. We give it 943 - 600 - 28 = 315 ps, in both directions. The top keeps the 600 ps for the long part of each path.

* Into a slice, the path starts at the north ingress register, fans out to the four slice columns along the north band and runs on M7 over the upper slice to the lower slice's north edge, about 400 um in all.
* Out of a slice, the path runs from the upper slice's south edge on M7 over the lower slice into the south band and along it to the slice's queue, about 250 um.
* The completions, the returns to steering and the status outputs leave on the south edge and run north over both slices of the column to the north band, about 500 um at most, but only 34 wires per slice.
* The skew between the top's registers and the slices' registers also comes out of the top's 600 ps, since the top's clock tree is balanced to the insertion delay of the slice's timing view.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronized into its domain with asynchronous assertion and synchronous release, and the logic behind the synchronizer uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The slices take the top's synchronized core reset through two more registers, the top's slice reset register and the slice's own. The clock must run during a reset.

A core reset alone clears all stores, transactions, credits and core-domain registers. The store port stays not ready after the reset until software sets ``CTRL.enable``. The core and the router share this reset. Copies already in the mesh beyond the router survive it, and their acknowledgments are dropped until the first enable. Software drains the mesh before it sets the enable bit. The ring keeps forwarding frames during a core reset. The ring node sees the core domain's reset state through a two-flop synchronizer, and it answers a request at once with its error bit set when it sees the core domain in reset at the frame's last byte. Otherwise it raises the request and waits for the core domain, however long the reset lasts. The core domain alone decides whether the access is made, so that the error bit and the access come from one decision. When it sees the request during a core reset, it answers with the error bit and without an access once the reset has ended. A raised acknowledge and its response are held through a core reset until the request falls, because the ring node may be capturing them.

A ring reset alone returns the ring node to idle while core traffic goes on. A request in flight is lost and no response is sent. The node drops its request, the core-domain side of the handshake sees that and returns to idle, and a write that the core domain had already taken is kept. The reset clears ``ring_out_valid`` at a ``ring_clk`` edge, from a register, because the next tile samples it without a synchronizer.

No port accepts a transfer while the logic behind it is in reset.

===================  ============================================================  =======================================================
Port                 During a core reset                                           During a ring reset
===================  ============================================================  =======================================================
store port           ``core_st_ready`` 0                                           unchanged
completion port      ``core_cpl_valid`` 0                                          unchanged
router channels      valid 0, credit pulses ignored (counters at 0)                unchanged
acknowledgment port  nothing taken, no ``ack_credit`` pulse                        unchanged
register ring        frames forwarded, an access that meets it gets the error bit  ``ring_out_valid`` 0 from the first edge, input dropped
===================  ============================================================  =======================================================

The first access after each reset is served normally. After a core reset the store port opens only once the enable has been written. The ring node judges a frame at its last byte, and its view of the core reset lags by at most the two synchronizer stages, so a frame whose first byte is sampled at the first ``ring_clk`` edge after ``core_rst_n`` rises is already served. After a ring reset the node takes a frame whose first byte is sampled at the third ``ring_clk`` edge after ``ring_rst_n`` rises or later (up to one edge later when the rise is within an edge's recovery time), because the release passes the two stages of the ring reset synchronizer. A frame whose first byte is sampled at the first or second edge is dropped whole.

Credits after reset
~~~~~~~~~~~~~~~~~~~

Inside the block, credits reset to full. The top and the slices leave the same synchronized reset two registers apart, and the store port stays closed until software enables it, so nothing can be lost between them.

Across the south edge, the credit counters of a sender reset to zero, and each receiver grants its credits after its reset ends. The block pulses ``ack_credit`` four times, one per cycle, and the router grants eight credits on each channel. Each receiver leaves one idle cycle between the end of its reset and its first grant. The block and the router may then leave the shared reset up to one cycle apart, in either order, without losing a credit.

Scan and clock gating
---------------------

Flops are synthesized as ``DFFHQNx*`` and swapped for ``SDFHx*`` and stitched by our script on the database, because ``scan_replace`` fails on ASAP7. Chains do not mix clock domains and do not end on the first stage of a synchronizer. The flops of the reset synchronizers keep their asynchronous clear and stay out of the chains.

==========  =========  ====================================  ============================
Chains      Domain     Placed in                             Length
==========  =========  ====================================  ============================
0 to 15     core       slice ``k`` holds chains 2k and 2k+1  1,316 flops each
16 to 19    core       top                                   3,011 or 3,012 flops
20          ring       top                                   80 flops
==========  =========  ====================================  ============================

The lengths are the stitching script's, on slice run 7 and on the top of run top-32.

The shift runs at 100 MHz on both clocks, so the longest chain loads in about 30 us.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``SE`` driven by ``scan_en`` so that the gated registers shift. They gate the ingress, read and output pipelines and the crossbar registers, and their enables come from flops. Note that OpenSTA passes no rising edge through a gate whose ``SE`` is held at 1 by case analysis, so the flow's timing in ``shift`` leaves the gated registers untimed. Sign-off times them.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline follows from its macros and cells at the specification's 53% starting utilization.

* The macros are two ``fakeram_256x128`` of 16.72 x 84.0 um, one ``fakeram7_256x34`` of 8.93 x 42.0 um and one ``fakeregfile_64x64`` of 8.36 x 28.0 um, 3,418 um2 in all.
* The cells are 3,500 scan flops at 0.36 um2 and 18,500 other cells at about 0.09 um2, about 2,950 um2 (estimate).
* The area is (3,418 + 2,950) / 0.53 = 12,015 um2.
* The height is that of the 84 um macros plus 15 um of rows above and below them for the input and output registers, 114 um.
* The width is 12,015 / 114 = 105.4 um, rounded up to 106 um.

This first estimate gave 106 x 114 um (12,084 um2, 52.7% used). The slice as built is 101.25 x 109.08 um (11,044 um2): its synthesis has 2,632 flops and 16,218 cells in 2,176.5 um2 (slice run 7), fewer than estimated, and it routes at 57.7% utilization.

The two 256x128 macros stand at the west and east edges, with their M4 pins facing the logic between them. Their pins lie on one side of the macro, so the western one is flipped. The 256x34 and the register file stand near the ECC and acknowledgment logic, with their pins toward it. Macros take the orientations R0, MX and MY only, so they are flipped but not rotated.

All slices sit in the same orientation. The clock, reset, slice number, broadcast inputs and configuration are on the west half of the north edge, 347 pins. The copy outputs with their credit input, the acknowledgments, the completion port, the returns to steering and the status outputs are on the east half of the south edge, 360 pins. The scan inputs are on the west edge and the scan outputs on the east edge.

At 75% of the M7 tracks (64 nm pitch) the northern group needs 347 x 0.064 / 0.75 = 30 um of width and the southern group 31 um, so each fits in its 53 um half. Over a lower slice the east half also carries that slice's 34 completion, return and status wires north, 394 wires or 34 um in all. The top reaches the lower row's north edge and the upper row's south edge with M7 over the other slice of the column, and the two bundles do not share an x range.

Top outline
~~~~~~~~~~~

The top is a 3:2 rectangle, wide east-west, with the slices in two rows of four. The lower row holds slices 0 to 3 from west to east and the upper row slices 4 to 7, so slices ``k`` and ``k + 4`` share a column. A north band holds ingress steering, the register block, the ring node and the completion merge. A deeper south band holds the crossbar queues, the crossing lanes, the acknowledgment demux and the channel registers.

* The height stacks the north band, two slices, the channel between them and the south band, 30 + 109.08 + 11.95 + 109.08 + 75 = 335.1 um, rounded up to 1,242 rows (335.34 um).
* The width is 3 / 2 x 335.34 = 503.01 um.
* Four slices of 101.25 um and three channels leave (503.01 - 4 x 101.25 - 3 x 11.95) / 2 = 31.1 um at the west and east edges.

The top is 503.01 x 335.34 um (168,680 um2). The first plan had a 15 um north band and 106 x 114 um slices, for 495 x 330 um. The routed slice came out at 101.25 x 109.08 um, and the north band was deepened after runs top-10 and top-12, in which 15 um could not carry the north logic and the broadcast trunk together. The channels are drawn 11.95 um wide, because place_macro moves each slice onto its pin tracks by up to 0.048 um, and the floorplan fails a channel wider than 12 um.

The south band's depth comes from the crossing above the keep-out. The two lanes in each direction are 2 x 2 x 288 = 1,152 east-west wires, which run on the horizontal layers M2, M4 and M6 north of the 25 um keep-out.

=====  ================  ===========================
Layer  Track pitch       Tracks per um of band depth
=====  ================  ===========================
M2     7 per 270 nm row  25.9
M4     48 nm             20.8
M6     64 nm             15.6
=====  ================  ===========================

At 75% track use, the platform's routing derate, M4 and M6 give 36.5 x 0.75 = 27.3 wires per um, so the crossing needs 1,152 / 27.3 = 42 um. With M2 counted as well it would need 1,152 / (62.4 x 0.75) = 25 um. We leave M2 to the rails and local wiring of the crossbar's cells and size the band on M4 and M6 alone, 25 + 42 = 67 um, rounded up to 75 um. The 50 um above the keep-out then give 1,367 wires on M4 and M6 against 1,152, with M2 as further margin.

The north band of 30 um gives about 100 rows above the slices' halo. Its logic, 1,537 registers with the steering, merge and register logic, took 1,198 um2 in run top-12, under a tenth of the band, and the rest is room for the broadcast trunk to the four slice columns and its buffers. Steering, the completion merge, the register block and the ring node have their registers held in the north band during global placement, because their wires to the lower row's south edges otherwise pull them into the south band.

The 3:2 outline leaves 503.01 - 4 x 101.25 = 98 um of width beside the slices. The three channels take nearly the specification's maximum of 12 um each and hold no logic. Soft placement blockages keep the placer out of them, and only repair buffers of nets that end in a channel may stand there. The middle channel holds the drops from M7 to the M5 pins of both rows, with the short M6 jogs where an M7 track and its pin do not line up, and all channels carry the top's power straps. The remaining 31.1 um at each edge hold the ring and scan pins and the edge of the grid. They carry soft blockages beside the slices as well, because in run top-12 the placer put the lower row's broadcast drivers there, and the broadcast then ran along the channel between the rows.

Keep-out and pins
~~~~~~~~~~~~~~~~~

The process monitor and thermal sensor take a 25 x 25 um keep-out centered on the south edge, from x = 239.0 to 264.0 um and y = 0 to 25 um. It holds no cells and no wires on any layer, and the power straps stop at its edge too.

=====  =============================================================================
Edge   Pins of ``mcr``
=====  =============================================================================
north  ``core_clk``, ``core_rst_n``, store port, completion port (342 pins)
south  from west to east: west channel, acknowledgment port, north channel, keep-out, south channel, east channel (1,194 pins)
west   ``ring_clk``, ``ring_rst_n``, ring input, ``scan_en``, ``scan_in`` (33 pins)
east   ring output, ``scan_out`` (30 pins)
=====  =============================================================================

Each group keeps its bits in order. Pins on the north and south edges are on M5 and pins on the west and east edges on M4, at both levels.

Layers
~~~~~~

======  =======================  ==========================================
Level   Signal routing           Power
======  =======================  ==========================================
slice   M2 to M6                 rails on M1 and M2, straps on M5 and M6, M6 straps are the power pins
top     M2 to M7                 as the slice in the bands, M7 straps, M8 and M9 power only
======  =======================  ==========================================

Over the slices the top has M7 alone. For a CLASS BLOCK master the global router copies the obstruction of the layer below the top of its range onto the top layer, which would take every M7 track over the slices. The top's global route therefore keeps the range M2 to M7 and makes the slice master CLASS RING while ``global_route`` runs, so that each obstruction of the slice blocks its own layer only. Detailed routing also stops at M7, and no signal is routed on M8.

Power grid and IR drop
----------------------

The slice carries its grid up to M6, and its M6 straps are its power pins. The SRAMs connect to it from M4 to M5 in a macro grid. The top puts the same rails and straps under its bands, M7 straps over the whole die that land on the slices' M6 pins, and M8 and M9 straps above for power only. The top is fed at points that stand for the tile's bumps, on the M9 straps every 50 um in both directions. *Integration notes for the multicast remote-store replicator* give the pattern.

The specification allows a static drop of 2% per rail. The drops of the two levels add for a cell inside a slice, so the budget is shared out.

==========  ======  ========================================================
Level       Share   Reason
==========  ======  ========================================================
slice       0.5%    short straps to the pins, carrying the current of one slice only
top         1.5%    carries the current of all eight slices and of the top logic to the feed points
sum         2.0%    the specification's limit per rail
==========  ======  ========================================================

The IR analysis takes 3 mW for each payload macro and 2 mW for each acknowledgment macro, 11 mW per slice. The top's IR analysis loads each ``mcr_slice`` instance with the slice's total power, its cells and its four SRAMs, drawn at its power pins. Loading only the SRAM figures, or nothing, would understate the current in the top's grid. In the flow this power is set on each slice instance before the drop analysis.

Sizes
-----

The plan estimated 22,000 cells for a slice, 17,000 for the top's logic and 193,000 for the whole design. These are the counts of the built design with ``NUM_SLICES`` at 8. Cells are standard cells without taps and fill.

================  ===========  ===========  ============  ==========================================================
Level             Synthesis    Placed       Macros        Notes
================  ===========  ===========  ============  ==========================================================
``mcr_slice``     16,218       19,874       4 SRAMs       2,632 flops, 101.25 x 109.08 um, routed (slice run 8)
``mcr`` logic     37,520       54,183       8 slices      12,129 flops, 503.01 x 335.34 um, routed (top-34)
whole design      167,264      213,175      32 SRAMs      8 slices
================  ===========  ===========  ============  ==========================================================

Slice run 8, built with the fitted layer RC and the signed-off slice, has 19,874 cells, most of the 634 more than slice run 7 in hold buffers. The routed top of run top-34 has 54,183 cells: 53,831 after its tree and 352 more from repair at global route; its final stage only swaps cells. The slice is 2,126 to 2,760 cells below its estimate, because it has 2,632 flops against the 3,500 planned. The top is where the whole design exceeds the plan. Its synthesis already has 37,520 cells, 12,129 of them flops, since the crossbar queues alone hold 9,216 flops with their write and read selection. From synthesis to the tree, repair takes out 1,002 of the synthesized cells and adds 16,656 buffers, counted by their instance names on top-32's tree database:

=====================================================  =======
Added between synthesis and the tree                   Cells
=====================================================  =======
buffers of the repair after placement                  8,039
hold buffers                                           3,289
clock tree buffers, trims and dummy loads              2,340
port buffers                                           1,568
wire buffers of the tree and of repair                 1,310
other repair buffers                                   110
=====================================================  =======

The repair after placement buffers the high-fanout select and broadcast nets of the crossbar and the long wires across the 503 um die. Repair at global route added another 1,047 cells on top-25 and 1,383 on top-31. Neither level is padded or cut to meet the estimate.

SLVT cells are at most 35% of the cells, and LVT is unrestricted. We hold each level to the cap, which at the built sizes is 6,956 SLVT cells in a slice and 18,964 in the top logic. The flow writes its cell lists and the cap from the installed platform by script.

RTL freeze
----------

The RTL of both levels is frozen at commit ``730f3ed``. The top's register ring and register handshake changed after it, in ``74741ca`` and ``661bb91``. From there on, an RTL change needs a reason from a report, a review or a failing test, and its commit message gives that reason.
