Interface of the multicast remote-store replicator
===================================================

The block takes a store of 4 to 8 flits from the core, sends one copy of it to every tile of a rectangle of the mesh, and returns one completion when every copy has been acknowledged. This note gives everything that is seen at the ports of ``mcr`` and at the ports of the hardened slice ``mcr_slice``. A testbench written from it alone must be able to check the block.

Conventions
-----------

* Every port is synchronous to ``core_clk`` unless the tables say otherwise. Ring ports are synchronous to ``ring_clk``.
* A valid/ready transfer happens on a rising edge where both are 1. A valid, once asserted, is held with its data stable until the transfer.
* A credit port carries a one-cycle pulse for each credit. A sender counts credits and sends only while its count is above zero.
* Bit 0 is the least significant bit. Reserved fields are driven 0 and ignored on input.
* The mesh is 16 columns (x, 0 to 15, west to east) by 8 rows (y, 0 to 7, south to north). A tile number is ``{y[2:0], x[3:0]}``.

Ports of ``mcr``
----------------

========================  =====  ======  ============  ==================================================
Port                      Dir    Width   Edge          Description
========================  =====  ======  ============  ==================================================
``core_clk``              in     1       north         core clock, 1.06 GHz
``core_rst_n``            in     1       north         core reset, asynchronous, active low
``core_st_valid``         in     1       north         store beat valid
``core_st_ready``         out    1       north         store beat ready, from flops
``core_st_data``          in     256     north         store beat data (one 32-byte flit)
``core_st_cmd``           in     64      north         store command, sampled with the first beat
``core_cpl_valid``        out    1       north         completion valid
``core_cpl_ready``        in     1       north         completion ready
``core_cpl_data``         out    16      north         completion
``rtr_n_valid``           out    1       south         north injection channel, flit valid
``rtr_n_flit``            out    288     south         north injection channel, flit
``rtr_n_credit``          in     1       south         north injection channel, credit pulse
``rtr_e_*``               --     --      south         east channel, as north
``rtr_s_*``               --     --      south         south channel, as north
``rtr_w_*``               --     --      south         west channel, as north
``ack_valid``             in     1       south         acknowledgment valid
``ack_data``              in     32      south         acknowledgment
``ack_credit``            out    1       south         acknowledgment credit pulse
``ring_clk``              in     1       west          ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``            in     1       west          ring reset, asynchronous, active low
``ring_in_valid``         in     1       west          ring byte valid
``ring_in_data``          in     8       west          ring byte
``ring_out_valid``        out    1       east          ring byte valid
``ring_out_data``         out    8       east          ring byte
``scan_en``               in     1       west          scan shift enable, 0 in functional mode
``scan_in``               in     21      west          scan chain inputs
``scan_out``              out    21      east          scan chain outputs
========================  =====  ======  ============  ==================================================

Scan chains 0 to 15 are the two chains of each slice (chain ``2k`` and ``2k+1`` belong to slice ``k``), chains 16 to 19 are the top's core-domain chains and chain 20 is the top's ring-domain chain. In the RTL the scan outputs are 0. The chains are inserted after synthesis.

Store command
-------------

=======  ======  ===================================================================
Bits     Field   Meaning
=======  ======  ===================================================================
3:0      x0      west column of the rectangle
7:4      x1      east column of the rectangle
10:8     y0      south row of the rectangle
13:11    y1      north row of the rectangle
16:14    len     number of data flits minus one
28:17    tag     core tag, returned in the completion
55:29    addr    destination line address, carried to the tiles and not interpreted
63:56    --      reserved
=======  ======  ===================================================================

A store is ``len + 1`` beats on the store port, one flit of data per beat. ``core_st_cmd`` is sampled with the first beat of a store and ignored on the others. The beats of one store are consecutive transfers on the port, so the block knows where each store ends from ``len`` alone.

A command is rejected when ``x0 > x1``, when ``y0 > y1``, when ``len < 3``, or when the only tile in the rectangle is the block's own tile. A rejected store is still taken as ``len + 1`` beats, its data is dropped, no copy is sent, and it completes with status rejected.

Store port timing
-----------------

``core_st_ready`` comes from flops and never depends on ``core_st_valid``, ``core_st_cmd`` or ``core_st_data`` in the same cycle. The port takes at most one beat every other cycle, and after the first beat of a store it is not ready for at least three cycles, because the first beat uses two write slots of the slice's payload buffer. A testbench must not rely on any other pattern of ready.

The port is not ready while a core reset is asserted, and it stays not ready after the reset until software sets ``CTRL.enable``. When software clears ``CTRL.enable``, the store in progress is taken to its last beat and the port then stops at that store boundary. Stores already taken are copied and completed as usual.

The port is also not ready while no slice can take a whole store. A slice can take one when its payload buffer has room for nine entries, it has a free transaction ID, its allocation register is free and it has not stopped on a fatal error.

Copies and the walk order
-------------------------

The block's own tile ``(sx, sy)`` is set in ``TILE_POS``. A store is copied to every tile ``(x, y)`` with ``x0 <= x <= x1`` and ``y0 <= y <= y1``, except the own tile. The copies of a store are sent in this order:

1. The trunk row ``t`` is the row of the rectangle nearest ``sy``: ``sy`` itself when ``y0 <= sy <= y1``, else ``y0`` when ``sy < y0``, else ``y1``.
2. The trunk row, from ``x0`` to ``x1``.
3. Then each column from ``x0`` to ``x1``: first northward from ``t + 1`` to ``y1``, then southward from ``t - 1`` down to ``y0``.

Each copy is a head flit followed by the ``len + 1`` data flits of the store, in order. A copy is injected on the channel of its destination: east when ``x > sx``, west when ``x < sx``, north when ``x = sx`` and ``y > sy``, and south when ``x = sx`` and ``y < sy``.

One slice sends its stores one after the other, in the order the slices took them, and the flits of one slice leave the block in the order the slice issued them, whatever channel each one takes. Flits of different slices interleave freely, on one channel and across channels. Stores that went to different slices are not ordered with each other, even when they share a destination tile and a line address. The core must wait for the completion of a store before it issues another store that overlaps it in tile and line address, if it needs the later store to win.

Copy flit
---------

The flit is 288 bits: a 32-bit header in bits 31:0 and a 256-bit payload in bits 287:32.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
3:0      dst_x       destination column
6:4      dst_y       destination row
10:7     src_x       own column (``TILE_POS.x``)
13:11    src_y       own row (``TILE_POS.y``)
22:14    txn         transaction ID: slice number in 22:20, table entry in 19:14
23       gen         generation bit of the transaction ID
24       head        1 for the head flit, 0 for a data flit
27:25    index       data flit index, 0 to ``len``; 0 in the head flit
28       last        1 on the last data flit of the copy
29       poison      1 when the data of this flit had an uncorrectable error
31:30    --          reserved
=======  ==========  ==============================================================

The generation bit of every ID is 0 after a core reset and toggles at each allocation of the ID, so the first store on an ID after a reset carries ``gen`` = 1. A rejected store also toggles the generation bit of the ID it holds.

The head flit's payload holds the store command in payload bits 63:0 (flit bits 95:32) and zeros above. A data flit's payload is the beat's 256 data bits, corrected if a single-bit error was found in any of its four 64-bit words. When a 64-bit word has an uncorrectable error, the flit is sent with ``poison`` set and the payload as read.

Router injection channels
-------------------------

Each of the four channels has ``valid`` and ``flit`` outputs and a ``credit`` input. A flit is sent in a cycle where ``valid`` is 1. The block holds a credit counter per channel, which resets to zero during a core reset. The router pulses ``credit`` once for each free buffer of its own (eight after its reset), and once each time it frees one. The block sends a flit on a channel only while that counter is above zero. Valid and flit come straight from the channel output registers.

Each channel is arbitrated per flit, round-robin among the slices with a flit for it.

Acknowledgments
---------------

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
8:0      txn      transaction ID of the copy being acknowledged
9        gen      generation bit from the copy's header
16:10    tile     acknowledging tile, ``{y, x}``
17       error    1 when the destination reports an error for this copy
31:18    --       reserved
=======  =======  ================================================================

The acknowledgment port is credit-based. The block's acknowledgment queue has four entries. After a core reset ends, the block waits one idle cycle and then pulses ``ack_credit`` four times, one per cycle, so a router that leaves the shared reset one cycle later still sees every pulse. The router grants its channel credits with the same idle cycle. It pulses it once more each time an entry leaves the queue. The sender must hold a credit for every ``ack_valid``. The block takes one acknowledgment per cycle.

An acknowledgment is counted when all of the following hold, and otherwise dropped and counted in ``CNT_ACK_DROPPED``:

* ``CTRL.enable`` has been set at least once since the last core reset;
* the entry ``txn`` is allocated to a store;
* ``gen`` equals the entry's generation bit;
* ``tile`` lies in the store's rectangle and is not the own tile;
* the entry's received count is below its expected count.

Two acknowledgments of one transaction can arrive in consecutive cycles, and both count. A duplicate acknowledgment from a tile that already acknowledged is counted as a new one if the entry still expects more. The mesh never sends one, and the block does not track tiles one by one. The generation bit catches an acknowledgment that is late by one reuse of its ID. An acknowledgment late by two reuses with a tile inside the new rectangle is counted, and software avoids it by draining the mesh after a fault.

Completions
-----------

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
11:0     tag      core tag of the store
13:12    status   0 done, 1 data error, 2 rejected
15:14    --       reserved
=======  =======  ================================================================

A store completes when its received count reaches its expected count. The status is data error when any of its copy flits was sent poisoned or any of its acknowledgments had ``error`` set, else done. A rejected store completes with status rejected. The completions of different stores come in any order. Each store gets exactly one completion. Its transaction ID is free for reuse once the completion has left the slice.

A store that has been accepted always completes, whether or not ``CTRL.enable`` is cleared in the meantime. Only a core reset discards it, and a fatal slice error: when all four command copies of a head entry fail, that store and every store queued behind it in the same slice never complete, the slice's ``STATUS`` bit stays set, and software must apply a core reset.

Register ring
-------------

The ring is an 8-bit daisy chain through every tile, clocked by ``ring_clk``. Software sends frames of six bytes, with ``ring_in_valid`` 1 on each byte and the bytes of one frame in consecutive cycles.

=====  ============================================================================
Byte   Contents
=====  ============================================================================
0      bit 7: response; bits 6:0: hop count
1      bit 7: write; bit 6: error (response only); bits 5:0: register address
2-5    data, least significant byte first
=====  ============================================================================

A node forwards a request with a hop count above zero with the count less one, and a response unchanged, one ``ring_clk`` cycle later. A request with a hop count of zero is for this node. The node takes the whole frame off the ring, makes the access in the core domain, and then sends a response frame with bit 7 of byte 0 set and a hop count of zero, the write bit and address of the request, the error bit, and the register's value after the access as data.

Software keeps one frame on the ring at a time and waits for its response at the end of the chain. A request that arrives while the node still holds an access of its own is dropped. The error bit is set when the address is not in the map below, and when a core reset meets the access. A response with the error bit set carries data 0, and an access answered with the error bit has changed no register.

The node sees the core domain's reset state through a two-flop synchronizer on ``ring_clk``. A request whose last byte the node samples while it sees the core domain in reset is answered at once with the error bit. Any other request for this node to a mapped address is raised to the core domain, and the node waits for its answer however long a core reset lasts. The core domain sees the request through a two-flop synchronizer on ``core_clk`` and answers at the first ``core_clk`` edge at which it is out of reset. When it has seen the request during a core reset, it answers with the error bit once the reset has ended. This holds for every request that a core reset meets after the node has raised it and before the answer. A core reset after the core domain has answered leaves the answer, data and error bit, as it is. A core reset does not otherwise disturb the ring.

A ring reset alone returns the ring node to idle while core traffic goes on. A request in flight is lost and no response is sent. The core-domain side of the handshake returns to idle too, and a write that the core domain had already taken is kept. ``ring_out_valid`` changes only at ``ring_clk`` edges. It is 0 from the first ``ring_clk`` edge after ``ring_rst_n`` falls (or the edge after, when the fall is within that edge's setup time) until the reset ends, and incoming bytes are dropped. The node takes a frame whose first byte is sampled at the third ``ring_clk`` edge after ``ring_rst_n`` rises or later (up to one edge later when the rise is within an edge's recovery time). A frame whose first byte is sampled at the first or second edge is dropped whole.

Registers
---------

All registers are 32 bits in the core domain and are reset by a core reset alone.

=======  ===================  ======  =================================================================
Address  Name                 Access  Fields
=======  ===================  ======  =================================================================
0x00     ``TILE_POS``         RW      3:0 x, 6:4 y
0x01     ``CTRL``             RW      0 enable
0x02     ``STATUS``           RO      7:0 fatal error of each slice, 8 acknowledgments open
0x03     ``ERR_INJECT``       RW      1:0 word, 2 all words, 3 double, 10:4 bit, 14:12 slice, 31 arm
0x04     ``CNT_STORES``       RW      stores accepted, rejected ones included
0x05     ``CNT_FLITS``        RW      copy flits sent on the four channels
0x06     ``CNT_CORRECTED``    RW      64-bit words corrected on a payload read
0x07     ``CNT_UNCORRECT``    RW      64-bit words with an uncorrectable error on a payload read
0x08     ``CNT_ACK_DROPPED``  RW      acknowledgments dropped
0x09     ``CNT_REJECTED``     RW      stores rejected
=======  ===================  ======  =================================================================

``TILE_POS`` and ``CTRL`` must be written before ``CTRL.enable`` is first set. ``TILE_POS`` must not change while the block is enabled or a store is outstanding. ``STATUS`` bit 8 is set by the first write of ``CTRL.enable`` to 1 and cleared only by a core reset.

A counter counts up by one for each event and wraps. A write to a counter clears it whatever the data. Events in the same cycle as the write are lost.

A write of ``ERR_INJECT`` with bit 31 set arms injection in the slice named by bits 14:12. That slice flips bits of the next entry it writes into its payload buffer, head entry or data entry alike. The flipped bit is bit ``bit`` (0 to 71) of the 72-bit code word ``word`` (bits 63:0 data, bits 71:64 check), and with ``double`` set also the bit above it (modulo 72). With ``all words`` set the same bits are flipped in all four code words. Bit 31 reads 0 once the slice has taken the request. A rejected store writes nothing into the payload buffer, so an armed injection waits for the slice's next store that is not rejected. An arm for a slice number at or above ``NUM_SLICES`` arms nothing, and bit 31 reads 0.

Slice boundary
--------------

``mcr_slice`` is hardened once and placed eight times. Every input is registered on arrival and every output leaves a register, so the top can route each signal across the slice with a whole cycle less the budgets below.

=======================  =====  =====  ==============================================================
Port                     Dir    Width  Description
=======================  =====  =====  ==============================================================
``clk``                  in     1      ``core_clk``
``rst_n``                in     1      synchronized core reset from the top, active low
``slice_id``             in     3      slice number, tied at the top
``in_valid``             in     1      a store beat for this slice
``in_first``             in     1      first beat of a store
``in_data``              in     256    beat data, shared by all slices
``in_cmd``               in     64     store command, shared by all slices
``cfg_tile_x``           in     4      ``TILE_POS.x``
``cfg_tile_y``           in     3      ``TILE_POS.y``
``cfg_ack_open``         in     1      ``STATUS`` bit 8
``cfg_inj_valid``        in     1      one-cycle pulse that arms injection in this slice
``cfg_inj_word``         in     2      ``ERR_INJECT`` word
``cfg_inj_all``          in     1      ``ERR_INJECT`` all words
``cfg_inj_double``       in     1      ``ERR_INJECT`` double
``cfg_inj_bit``          in     7      ``ERR_INJECT`` bit
``ack_valid``            in     1      an acknowledgment for this slice
``ack_data``             in     32     the acknowledgment
``out_valid``            out    1      a copy flit
``out_flit``             out    288    the copy flit
``out_channel``          out    2      its channel: 0 north, 1 east, 2 south, 3 west
``out_credit``           in     1      credit pulse from the crossbar queue
``cpl_valid``            out    1      a completion
``cpl_data``             out    16     the completion
``cpl_credit``           in     1      credit pulse from the completion merge
``free_entries_valid``   out    1      payload entries are returned to steering
``free_entries``         out    4      how many, 1 to 9
``free_id``              out    1      one transaction ID is returned to steering
``free_alloc``           out    1      the allocation register is free again
``stat_fatal``           out    1      level, all four command copies of a head entry failed
``stat_corrected``       out    3      words corrected this cycle, 0 to 4
``stat_uncorrect``       out    3      words uncorrectable this cycle, 0 to 4
``stat_ack_dropped``     out    1      an acknowledgment was dropped
``stat_rejected``        out    1      a store was rejected
``stat_inj_taken``       out    1      the armed injection has been taken
``scan_en``              in     1      scan shift enable
``scan_in``              in     2      scan chain inputs
``scan_out``             out    2      scan chain outputs
=======================  =====  =====  ==============================================================

Credits inside the block reset to full, because the top and the slices leave the same synchronized reset two registers apart (the top's slice reset register and the slice's own) and the store port stays closed until software enables it. Steering starts with 256 payload entries, 64 IDs and one allocation register for each slice. A slice starts with four credits for its crossbar queue and four for its completion queue in the top.

Steering sends a slice at most one beat every other cycle, and leaves at least three idle cycles after a store's first beat. A slice returns the entries of a store when its last copy has issued, returns an ID when the completion leaves for the top, and frees its allocation register when the allocation is written into the table or is cancelled by an acknowledgment write of the same entry. Steering takes ``len + 2`` entries (the head entry and the data entries) and one ID from its counts for each store it sends. A rejected store returns its ``len + 2`` entries as soon as its last beat has arrived, and still holds its ID until its completion leaves.
