Model checking of the acknowledgment table
==========================================

Each slice counts the acknowledgments of its stores in a 1R1W table and returns one completion per store. Two Murphi models check this before the RTL of the table is written. ``murphi/ack_protocol.m`` models the messages between the core, one slice and the mesh. ``murphi/ack_pipeline.m`` models the table's read and write-back pipeline of one slice, one rule firing per clock cycle. Both are run with rumur (Debian package ``rumur``, version 2025.02.02), and the generated C is compiled with ``-O2 -mcx16``.

``make model`` runs four checks and fails when any of them finds an error or runs past 300 s. ``make model-bug`` runs ten broken variants and fails unless each one stops with its expected counterexample. Both targets come from ``murphi/model.mk`` and build into ``build/model/``. They are not part of CI.

Protocol model
--------------

The model holds one slice with two transaction IDs and their generation bits, the steering credits for IDs, the copy generator, the completion queue of the slice, a two-entry completion queue in the top, and a mesh of four tiles in one row with the issuing tile at x = 1. A store names a rectangle ``x0..x1``, so it has zero to three destinations. A store whose rectangle holds only the issuing tile stands for every rejected store. It has no copy and completes at once.

The mesh holds copies and acknowledgments in flight, in any order and with any delay. A tile turns each copy it receives into one acknowledgment that echoes the copy's ID and generation. Every message carries a hidden age against its entry (current use, one reuse later, two or more reuses later, sent before the last core reset), which only the checks read.

The environment can, in any state:

* send a store when ``CTRL.enable`` is set and steering holds an ID credit;
* set ``CTRL.enable`` (which also sets the acknowledgment-open flag, ``STATUS`` bit 8), or clear it with stores outstanding;
* apply a core reset, which clears the slice, the queues, the credits and both flags, while copies and acknowledgments already in the mesh still arrive afterwards;
* deliver an acknowledgment whose ID is free at its arrival (a spurious acknowledgment);
* duplicate one acknowledgment in flight, in the duplicate run only;
* take a completion from the top;
* stop traffic for good (no more stores, resets or enable changes), after which only the mesh and the slice move.

The acknowledgment is counted or dropped by the rules of the interface specification, section Acknowledgments. The ID is freed when its completion leaves the slice for the top's completion queue.

Checks of the protocol model:

* ownership: an ID is taken only from the free list and only when free, and the free list, the steering credits and the table agree;
* counts: received never exceeds expected, and every accepted store is in the table or in the top's queue exactly once until the core takes its completion;
* data: a counted acknowledgment belongs to the current use of its ID and to a tile not counted yet, and a completion is formed only when every destination has been counted (relaxed in the duplicate run, see below);
* no loss: an acknowledgment of the current use is never dropped (relaxed in the duplicate run);
* generation: an acknowledgment late by one reuse is never counted, and one sent before a core reset is never counted;
* order: acknowledgments arrive in any order, a completion is formed only after the counts above, an ID returns to the free list only when its completion leaves, and it is allocated again only from there;
* unexpected messages: a completion with no store, a completion credit or ID credit beyond its limit, a copy past its rectangle;
* deadlock: from every state, the model can stop traffic and reach a state with no store outstanding and nothing of the current uses in the mesh (liveness), and once traffic has stopped no state is stuck short of that (stuttering deadlock check).

The duplicate run reduces the row to three tiles (two destinations), lets the mesh duplicate one acknowledgment, and replaces the liveness property with the stuttering check, because rumur's liveness proof took about four minutes on its 1.8 million states. In that run a counted acknowledgment may be a duplicate of the current use or an acknowledgment two or more reuses late.

Three cover statements must be reached in both runs: a store completed while ``CTRL.enable`` is clear, an acknowledgment from before a core reset dropped, and (in the duplicate run) an acknowledgment counted two reuses late.

Pipeline model
--------------

The model holds the table of two entries (expected and received counts), the per-entry allocated flags and data-error flags in flops, the read stage, the write-back stage one cycle later, the pending allocation register, the slice's completion queue, one credit of the top's completion queue, the free list, and the steering credits for IDs and for the allocation register. A second run has three entries.

Each rule firing is one clock cycle, with these inputs chosen freely:

* the first beat of a store with one or two copies, when steering holds an ID credit and the allocation register credit;
* a copy of a store with copies left, which may be poisoned by the ECC stage;
* one acknowledgment to the read stage: a genuine one for an issued copy, with or without its error bit, or one extra acknowledgment of an entry that is free or has all its acknowledgments delivered (a spurious or surplus one);
* the core taking a completion from the top.

In one cycle:

#. The write-back stage counts its acknowledgment when the entry was allocated at the read and received is below expected. A counted acknowledgment writes the whole row, sets the data-error flag when its error bit is set, and, when the count reaches expected, puts the entry and its status (flag OR the acknowledgment's error bit) into the completion queue. A dropped acknowledgment writes nothing.
#. A write-back to the entry held in the pending register cancels that allocation.
#. The pending allocation is written when the write-back does not use the write port.
#. The read stage takes the write-back's data when it reads the same entry, else the pending register's data when it holds that entry, else the table (which returns old data during a write). It samples the allocated flag with the read.
#. A first beat takes the head of the free list, sets the allocated flag, clears the data-error flag and loads the pending register.
#. A completion queued in an earlier cycle leaves the slice when a credit is free, which clears the allocated flag and returns the ID. ``free_id`` and ``free_alloc`` reach steering one cycle later.

Checks of the pipeline model:

* no acknowledgment lost: a genuine acknowledgment is always counted, and an extra one never is;
* data: every write-back carries the expected count of the current store and a received count one above the acknowledgments counted so far;
* a pending allocation is never written over a counted acknowledgment, and the allocation register is never loaded while occupied;
* completion exactly at the count: a store is active exactly while fewer acknowledgments than expected are counted, and completes once;
* status: the completion's data-error status equals whether a copy was poisoned or an acknowledgment had its error bit set;
* credits: no ID or allocation credit is returned beyond its limit;
* deadlock: from every state, a state is reachable with every store completed and taken, the pipeline empty and every credit back at steering (liveness).

Six cover statements must be reached in both runs: a write-back forwarded to the next read, a read forwarded from the pending register, a write-back forwarded over a pending allocation of the same entry, a pending allocation cancelled, a copy poisoned before its allocation was written, and an extra acknowledgment dropped right behind the last one.

What the models leave out
-------------------------

Protocol model:

* the flits of a store and of a copy (a store is taken in one step, so the store boundary of an enable change is implied), the payload buffer and its credits;
* data errors, the acknowledgment's error bit and the completion status, which the pipeline model covers;
* the second dimension of the rectangle and the walk order within it;
* the crossbar, channel and acknowledgment-queue credits, with at most three messages of one kind, ID, generation, tile and age in flight;
* loss of messages in the router at a core reset (keeping them is the harder case);
* the in-order delivery between two tiles, since an unordered mesh includes it;
* the other slices, which own their IDs;
* the register ring's delay for ``CTRL`` writes.

Pipeline model:

* the generation and rectangle checks, which drop only acknowledgments that the protocol model covers;
* rejected stores, the core reset and ``CTRL.enable``;
* the real latencies: a copy may leave one cycle after the first beat and its acknowledgment arrive in the next cycle, and first beats may come every cycle while the credits allow. These include the plan's timing.
* the walk order (any store with copies left may issue one copy per cycle);
* the top's completion queue beyond one credit.

Results
-------

All figures come from one run of ``make -f murphi/model.mk model`` with four threads per verifier, on the models as they stand.

============================  ========================================  ===========  ==========  ===========  =======
Run                           Size                                      State bits   States      Rules fired  Time
============================  ========================================  ===========  ==========  ===========  =======
``ack_protocol``              2 IDs, 4 tiles (3 destinations)           486          478,034     2,665,612    79 s
``ack_protocol_duplicate``    2 IDs, 3 tiles (2 destinations), 1 dup    389          1,787,572   10,134,176   54 s
``ack_pipeline``              2 entries, 2 copies per store             92           9,280       88,352       2 s
``ack_pipeline_3``            3 entries, 2 copies per store             121          341,920     5,533,296    103 s
============================  ========================================  ===========  ==========  ===========  =======

Every run ends with no error and every cover statement reached. In the duplicate run the cover for an acknowledgment counted two reuses late was hit 108,288 times. The liveness proof takes most of the time of ``ack_protocol`` and ``ack_pipeline_3``, whose states were all explored within 21 s. Times vary with the load of the shared machine, by about 10% between our two last runs, while state counts do not.

The broken variants of ``make model-bug`` are switch constants in the models (``BUG_*``, ``SOFTWARE_DRAINS``), set by ``sed`` on a copy in ``build/model/``. Each was run once with one thread, and each stopped with the counterexample below.

===============================  ==========================================  =====================================================
Variant                          Change                                      Counterexample
===============================  ==========================================  =====================================================
``bug_no_generation``            generation not compared, one duplicate      acknowledgment late by one reuse counted
``bug_no_drain``                 enable set before the mesh drains           acknowledgment from before the reset counted
``bug_drop_on_enable``           drop on ``CTRL.enable``, not bit 8          acknowledgment of the current use dropped
``bug_drop_on_enable_deadlock``  as above, in the duplicate run              deadlock
``bug_no_cancel``                write-back leaves the pending allocation    pending allocation overwrote a counted acknowledgment
``bug_pending_first``            pending register forwarded first            extra acknowledgment counted
``bug_clear_at_write``           flag cleared by the allocation write        completion status lost the data error
``bug_no_alloc_credit``          steering ignores the allocation credit      allocation register overwritten (3 entries)
``bug_allocated_at_writeback``   allocated flag sampled at the write-back    write-back used a row never written
``bug_cancel_keeps_credit``      no ``free_alloc`` on a cancel               liveness property violated
===============================  ==========================================  =====================================================

Findings
--------

With the mesh and software keeping the guarantees listed at the end of the next section, both models pass, and no acknowledgment is lost, double counted or counted against another use of its ID.

The generation bit is never needed in that case. Every copy is acknowledged once, and a store completes only when all its acknowledgments are counted, so none of its acknowledgments is left in the mesh when its ID is freed. The generation bit only guards against a fault. With one duplicated acknowledgment, a store completes one acknowledgment early, possibly before its last copy has issued, and the acknowledgment that arrives late is dropped if the ID has been reused once. It is counted if the ID has been reused twice and its tile lies in the new rectangle, and a rejected store, which holds its ID for only a few cycles, makes two reuses quick. This is the limit that the interface specification already states, so one bit stays.

A core reset sets every generation bit to 0, and the first store on each ID afterwards carries generation 1. An acknowledgment of a store sent before the reset on the same ID carries generation 1 too if that store was the first on its ID, so only the drain rule protects against it (``bug_no_drain``).

In the first duplicate run, the model's copy generator read the generation and rectangle from the table for each copy, and the run stopped on a store that a duplicate had completed while its copies were still being sent. Read from the table, its remaining copies would carry the next store's generation and rectangle. The model now keeps the ID, generation and rectangle with each walk, as the RTL does by taking them from the command.

The models need no order from the mesh. The protocol model delivers copies and acknowledgments in any order and its checks hold, so the in-order delivery between two tiles is not relied on. In the model, completions of one slice leave in the order their counts complete. The RTL's done queue takes completed entries round-robin by ID, so its order can differ from the model's, and neither need be the order of the stores.

At two entries, the allocation register credit never limits a store, because the ID credits already do. The overwrite of the allocation register needs a third ID (``bug_no_alloc_credit``), so the pipeline also runs with three entries.

Decisions for the specification
-------------------------------

These rules were chosen to write the models and are to be taken into the slice's specification as they stand.

* Read-stage forwarding, in priority order: the write-back data of the same entry, then the pending allocation register when it holds that entry, then the table.
* The write port goes to a counted acknowledgment first. The pending allocation is written in the first cycle without one.
* A counted acknowledgment whose entry is in the pending register cancels that allocation, because its row was built from the forwarded allocation. The cancel returns ``free_alloc`` as the allocation write does.
* A dropped acknowledgment writes nothing and cancels nothing.
* The allocated flag of each entry is a flop, set at the store's first beat and cleared when the completion leaves the slice. It is sampled together with the table read. Sampled at the write-back instead, an acknowledgment read in the cycle of the first beat is judged by the new flag against a row that was never written (``bug_allocated_at_writeback``).
* The data-error flag of each entry is a flop, cleared at the store's first beat, set by the ECC stage on a poisoned copy flit and by a counted acknowledgment with its error bit set. The completion status takes the flag OR the error bit of the acknowledgment that completes the store.
* A completion is queued in the write-back cycle of the acknowledgment that reaches the expected count. The slice's completion queue holds one completion per ID and never fills.
* An ID is freed, and ``free_id`` returned, when its completion leaves the slice for the top's completion queue.
* The generation of each ID is kept in flops, reset to 0 and toggled at each allocation, because the first copy's header needs it before the allocation is written. A copy of it in the row, written with the allocation and forwarded like the counts, may serve the acknowledgment compare.
* The copy generator takes the ID, generation and rectangle of a store from its command and never reads them back from the table.
* Acknowledgments are dropped for "not enabled" on ``STATUS`` bit 8 (``cfg_ack_open``) and never on ``CTRL.enable``.

The mesh and software must guarantee:

* every copy is acknowledged exactly once, since a lost acknowledgment leaves its store outstanding until a core reset and a duplicate can complete a store early;
* no acknowledgment is sent for a copy that was not sent;
* after a core reset, ``CTRL.enable`` is set only once every copy sent before the reset has been acknowledged or lost.

Scenarios for the testbench
---------------------------

Each counterexample becomes a directed run. The timing is the plan's, so where the model brings an acknowledgment back the cycle after its copy, the testbench instead keeps the write port busy for as long as the real round trip takes.

#. Generation after one reuse. Send store A to one tile and duplicate its acknowledgment in the router model. A completes. Send store B, which reuses A's ID (fill the other IDs of the slice first). Deliver A's late acknowledgment before B's own. It must be dropped and counted in ``CNT_ACK_DROPPED``, and B must complete only after its own acknowledgment. Then repeat with two reuses in between, the first by a rejected store. The late acknowledgment is counted against the third store, which completes one acknowledgment early, as the interface specification states.
#. Stale acknowledgment after a core reset. Send a store, apply a core reset after its copy has left, and hold the acknowledgment in the router model. Deliver it before ``CTRL.enable`` is set. It must be dropped and counted. Then set ``CTRL.enable`` and send a store that takes the same ID. It must complete only on its own acknowledgment.
#. Enable cleared with a store outstanding. Send a store, clear ``CTRL.enable`` before its acknowledgments return, then deliver them. The store must complete with status done, the port must stay not ready, and no acknowledgment may be dropped.
#. Pending allocation cancelled. Stream the acknowledgments of a large store S1 into a slice, one every cycle. Send store S2 with one destination to the same slice during the stream, so that its allocation waits in the pending register, and return S2's acknowledgment while the stream goes on. S2 must complete exactly once with status done, and S1 must complete after all its acknowledgments.
#. Write-back forwarded over the pending register. As in scenario 4, and deliver a second acknowledgment of S2 (a surplus one) in the cycle right after S2's first. The surplus acknowledgment must be dropped and counted.
#. Data error before the allocation write. As in scenario 4, with ``ERR_INJECT`` armed for a double error on S2's first data flit. S2 must complete with status data error.
#. Allocation register credit. As in scenario 4, with a third store S3 for the same slice offered while S2's allocation still waits. Steering must hold S3 until ``free_alloc``, and all three stores must complete.
#. Credit after a cancel. After scenario 4, send further stores until the same slice has taken at least two more. The store port must not stall for good.
#. Spurious acknowledgment at an allocation. After a core reset and the first enable, send an acknowledgment for an ID that has never been used, timed to reach the slice in the cycle of the first beat of the store that takes that ID. Repeat with the acknowledgment moved over a few cycles before and after. It must be dropped and counted every time, and the store must complete only on its own acknowledgments.
