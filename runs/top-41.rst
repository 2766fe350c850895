Top-41: the synchronizer's scan hop and the lock-up latch check
===============================================================

Run on 2026-12-25 on a new machine (15 cores, 47 GB) with an empty build folder. The RTL is top-40's (``661bb91``). The flow changed in three places: the scan stitch keeps a synchronizer's first stage directly ahead of its own second stage (``47ad660``), the tree stage puts no lock-up latch on a scan hop whose capturing register also takes its data from the launching register (``3edd34b``), and the floorplan check follows lock-up latches through the chains (``185a43d``). The bench gained a check on the generation bit of a transaction ID's first store after a core reset (``043a2cb``).

The slice (slice-14)
--------------------

``make slice-abstract`` from ``47ad660`` built the slice to GDS and its views on 4 threads in 51 minutes (04:31 to 05:22). Its ``6_final.odb`` has the sha256 ``fdaf705e108e`` of slice runs 8 and 10 to 13, so the stitch change left the slice's single-clock chains as they were. ``signoff run signoff/mcr_slice.toml -j 8``: SIGNOFF PASS, 29 passed, setup +55.6 ps, hold +8.3 ps, 31.56 mW, first with the bench of ``a51d557`` and again with that of ``043a2cb``, where the mutants' control set is caught at 18 of 20 (17 before).

The stitch and the latches
--------------------------

With the new stitch each of the three synchronizers at the top (``u_registers.u_request_sync``, ``u_ring_node.u_acknowledge_sync``, ``u_ring_node.u_core_reset_sync``) has its ``sync_out`` right after its ``stage1`` in the chain order. The first tree stage on that placement then found ``u_request_sync.sync_out`` clocked 107.7 ps after its first stage and put a lock-up latch on that hop, which would have made the first stage feed a latch again. The global route was stopped after 8 minutes, ``lockup.tcl`` was changed, and the tree stage ran again:

.. code-block:: text

   [INFO FLW-0897] lockup: u_registers.u_request_sync.sync_out$_DFF_P_/SI left to hold repair, its data comes from u_registers.u_request_sync.stage1$_DFF_P_ too
   [INFO FLW-0897] lockup: u_ring_node.u_acknowledge_sync.sync_out$_DFF_P_/SI left to hold repair, ...
   [INFO FLW-0897] lockup: u_ring_node.u_core_reset_sync.sync_out$_DFF_P_/SI left to hold repair, ...
   [INFO FLW-0896] lockup: 4 scan hops latched, of 4 over 40.0 ps

The tree stage (05:40 to 05:52, then 06:00 to 06:10) ended at setup -21.5 ps and hold +8.4 ps with 57,499 cells (4.5% SLVT); its slew repair put 3,943 buffers into 2,167 nets, and ``clock_leaves.tcl`` moved 2 registers off one trunk net.

A hold margin of 25 ps at global route
--------------------------------------

Top-40 lost up to 27 ps of hold at FF from the global-route estimate to the routed extraction, mostly on scan hops in the crossbar queues. The first global route of top-41's second tree repaired hold to 25 ps (``MCR_GRT_HOLD_SLACK_MARGIN``). That repair found 15,921 endpoints, against 1,929 at 10 ps on top-40, most of them queue entries' data pins fed by the slices, and it worked through them one at a time:

.. code-block:: text

   [INFO RSZ-0046] Found 15921 endpoints with hold violations.
        2650 |       0 |     234 |            0 |    +0.2% |   9.958 |   0.000 | u_crossbar.g_queue[2]...

After 40 minutes it stood at iteration 2,650 with the worst slack +10.0 ps and was on course for about two hours, so it was stopped and the stage ran again at 10 ps (``551d4c0``). Of the 12,120 scan hops between two top registers, 5,017 (4,430 in the crossbar) join registers on different leaf nets of the tree, by a probe on the tree database, so a margin for those hops alone would also have covered thousands of endpoints.

Global route
------------

The stage at 10 ps (06:51 to 07:26, 2,081 s) ended at zero overflow after 17 extra iterations. Its repair mended 13 slew misses with 16 buffers, started from 4 setup and 2,667 hold endpoints, and ended at setup +48.6 ps and hold +5.3 ps with 59,018 cells (4.4% SLVT).

============================  ==============  ==============
At global route               Top-40          Top-41
============================  ==============  ==============
overflow                      0 (16 iter.)    0 (17 iter.)
slew misses mended            15              13
hold endpoints repaired       1,929           2,667
setup                         +27.3 ps        +48.6 ps
hold                          +5.1 ps         +5.3 ps
cells                         59,460          59,018
============================  ==============  ==============

Detailed routing and the final stage
------------------------------------

Detailed routing on 12 threads took 1 h 32 min (07:26 to 08:58), with a peak of 33.2 GB: 34,268 violations after iteration 0 (top-40: 33,761), then 7,684, 6,097, 483, 90 and 13, 1 from iteration 15 on, and 1 at the end of the router's 52 iterations. It is again metal spacing at slice 1's east edge: ``net27462`` on M2 at (245.538, 100.161) um, against the slice's obstruction. The net runs from ``place27463`` at (202.4, 67.8) um to ``wire28768``, a BUFx12f in the column channel at x = 247.7 um, and the marker's box is the 13 nm between the obstruction's edge (x = 245.538 um) and an M2 shape of the net. Top-40's two were at the same edge. Slice 5 has the same east edge in the upper row and no marker, and the other columns' edges lie at 132.354, 358.770 and 471.954 um. It was not mended. A thin routing obstruction along the slices' edges on M2 to M4, or an ECO route of the net, are the candidates, and neither was run.

The final stage's session (``flow/mcr/route_eco.tcl``, the SPEF read at both corners) found, before its swaps: setup -88.3 ps at SS on 196 endpoints (TNS -3,927 ps), hold -0.1 ps at SS and -3.3 ps at FF on 4 endpoints, 9 slew violations and no capacitance violation. After 62 threshold-voltage swaps (R to SLVT 29, LVT to SLVT 28, LVT to RVT 5, of them 5 for hold): setup +0.5 ps at SS, hold +5.1 ps at SS and +0.1 ps at FF, no endpoint failing, the same 9 slew violations, 4.5% SLVT. No hold cell was needed. The stage took 16 minutes to the GDS (08:58 to 09:14).

==========================  ==========================  ==========================
Final stage, flow's count   Top-40                      Top-41
==========================  ==========================  ==========================
setup before the swaps      -116.3 ps, 422 endpoints    -88.3 ps, 196 endpoints
hold at FF before           -22.2 ps, 274 endpoints     -3.3 ps, 4 endpoints
swaps                       461                         62
setup after                 -23.8 ps, 1 endpoint        +0.5 ps
hold at FF after            -12.9 ps, 250 endpoints     +0.1 ps
slew violations             4                           9
router violations           2                           1
==========================  ==========================  ==========================

Top-40's hold misses after routing were scan hops in the crossbar queues. The new stitch moves only the three second stages in the chain order, and the tree stage puts in one latch fewer, but every stage after the stitch can place and size differently from top-40, and no stage before routing showed a difference in hold (+5.1 and +5.3 ps at global route). Top-40's build folder is gone, so the two were not compared path by path, and we have not found what made top-40's queue hops lose up to 27 ps.

Surviving mutants
-----------------

The sign-off command's mutants leave five survivors in the slice's run and two in the top's, all inside the slice. The bench's new check on the generation bit catches a sixth, mutant 104 of the slice's control set (``rtl/mcr_id_pool.sv:38``, the generation register loaded on every cycle), which fails in the ``enable`` run at core cycle 7,261 with "first use of transaction 216 since the core reset carries generation bit 0". For the others no test was written, for the reasons below. Each was also run in lockstep beside the real RTL in a simulation outside the repository: for the slice's survivors every port of the top and of each slice was compared at every falling edge of both clocks, with all registers starting at 0, in the twelve bench runs and eight random seeds; for the top's two, every port of the top at every core cycle, in the twelve bench runs and six more. These are arguments from reading and simulation, not proofs.

- Slice 13 (``rtl/mcr_clock_gate.sv:9``, the check stage's clock gate with ``SE`` at 1): the registers behind the gate are read only while ``check_valid`` is 1, which holds exactly when the gate was open. Only power changes. No port differed.
- Slice 93 (``rtl/mcr_ingress.sv:281``, ``waiting_count`` not updated in the waiting branch): it acts only when a rejected store's last beat arrives in two consecutive cycles, and steering sends a slice at most one beat every other cycle (the interface, Slice boundary). No port differed.
- Slice 27 and 109 (``rtl/mcr_copy_generator.sv:130`` and ``:159``): the mutated netlist inverts the bit in every cycle, not only on a halt or reset. Both registers are read only in read slots, where the mutant's value is the real one; a store that starts in a write slot takes the head entry by the fetch path and sends the same head flit in the same cycle. No port differed. The reading of mutant 27 in runs/slice-signoff-3.rst (a halt into WAIT instead of HALT) reaches the same result for a different reason.
- Slice 4 (``rtl/mcr_done_queue.sv:87``, one bit of the done queue's round-robin mask lost): observable. With slice 0's completion credits held at 0 and IDs 12 and 13 completed together, the real RTL sent tags 96 then 104 and the mutant 104 then 96. The interface lets the completions of different stores come in any order, so a test from the specification cannot require either. It stays a listed survivor.
- Top 24 (``rtl/mcr_regfile_64x64.sv:12``, the acknowledgment table's read enable at 1 in slice 4): the read data is used only in the cycle after an acknowledgment, when the real enable was 1 as well. Only power changes. No port differed in the twelve bench runs.
- Top 101 (``rtl/mcr_ack_table.sv:175``, the pending allocation loaded on every cycle in slice 0): the ingress changes its allocation fields only in the cycle before ``allocation_valid``, so the register holds the same value whenever ``pending_valid`` is 1. No port differed in the twelve bench runs.

Sign-off of the top
-------------------

``signoff run signoff/mcr.toml -j 8`` from 09:16 with the pending list as it then stood (the rows for setup, hold, crossings and the M4 spacing dropped, the slew rows still top-40's), and the project's checks beside it by hand (``make -k flat-timing scan-shift four-state ir-feed slice-vt-check top-check``, then ``make rc-correlation`` at both levels), as ``make signoff`` runs them. The run took 55 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL mcr (not signed off): 27 passed; failed: electrical; open: routing, record; not applicable: frozen, antenna, rebuilt, faults

Electrical failed on four stale rows only (slew at TT and FF in both modes, where nothing fails now); its slew at SS stood open under its rows. Those four rows are dropped in ``a67bd73``, so every item that failed in this report has a row. Passed among the 27: slack (36 of 36), crossings, clocks, structure, equiv, rtl, gatesim (24 of 24), mutants, coverage, lvs, ir, power and DRC on the deck's 347 of 1,734 windows (569,616 markers in 20 rules that stock blocks break too, not judged).

==================  ==================================================  ==================================================
Check               Top-41                                              Top-40
==================  ==================================================  ==================================================
setup               +0.5 ps at SS, met at TT and FF, both modes         -23.8 ps at SS on 1 endpoint
hold                +5.1 ps at SS, +1.7 ps at TT, +0.1 ps at FF         -2.2 ps at SS, -8.0 ps at TT, -12.9 ps at FF
port skew (SS)      41.1 ps of 47.15 ps, none over                      none over
clock slew (TT)     44.3 ps                                             45.5 ps
slew                9 pins at SS, none at TT or FF (worst 381.8 ps)     4 at SS, 1 at TT, 1 at FF (worst 355.3 ps)
routing             1 spacing violation at slice 1's edge (M2)          2 at the same edge (M2, M4)
crossings           passes                                              fails on a lock-up latch
IR drop             0.91% VDD, 0.81% VSS                                0.82%
power (TT)          275.5 mW                                            278.4 mW
==================  ==================================================  ==================================================

The setup endpoint is ``u_crossbar.g_channel[1].u_channel.flit[107]/D`` from queue 5's ``head_request[1]``; hold at FF is worst between a queue's count and an arbiter's priority mask. The nine slew pins at SS are the loads of slice 6's ``out_flit[278]`` and ``out_flit[285]`` (``wire29350/A`` 381.8 ps, ``wire29105/A`` 381.3 ps, and the slice pin ``out_flit[285]`` itself at 320.6 ps), two placement buffers' inputs (``place26448/A`` 334.5 ps, ``place26497/A`` 327.9 ps) and the scan enable of crossbar queue 5's four ``head_request`` registers (up to 323.1 ps). The first three are driven by the slice's own output cell, so the top can only lighten their load.

The project's checks on this run:

- ``make flat-timing`` (top-41 with slice-14): fails on setup, -42.3 ps (func, slow) on 16 endpoints, the worst ``u_steering.in_first`` into slice 0's ``beat_first``, and -7.3 ps at worst out of a slice; hold passes in both modes (+0.1 ps at fast).
- ``make scan-shift``: 23 chains passed. ``make four-state``: 2 passed, 0 unknown values. ``make ir-feed``: 8 passed.
- ``make top-check`` on ``6_final.odb``: 17 of 17, the scan items through 4 lock-up latches, channels 11.928 to 11.982 um, and the keep-out clear of 320,943 instances, 259,539 special shapes and 60,670 routed nets, power included.
- ``make rc-correlation``: slice means -0.14%, -0.09%, -0.52%, long nets 57.2%; top means -0.39%, +0.26%, -1.79%, long nets 37.1% of 24,331; no endpoint that met the global-route target fails after routing at either level. Each fails on the long nets only.

Not run on this run: the hand-off views and their read-back, and ``signoff run --release``.
