Scan shift and four-state checks
================================

Two checks of our own cover what ``signoff`` does not judge: every scan chain shifts in the gate netlists, and no control output of the RTL is unknown after reset. Each is one make target, prints one summary line, and fails when anything it needs is missing. Each has a broken input under ``tests/cases`` that it must fail on.

Scan shift
----------

``make scan-shift`` writes the gate netlist of the slice and of the top from their databases with OpenROAD, leaving out fill, decap and tap cells. ``SCAN_SHIFT_SLICE_DB`` and ``SCAN_SHIFT_TOP_DB`` name the databases and default to the routed ones. The chain report that the stitch script wrote beside each database gives every chain's clock and flop order. Before simulating, we require every scan flop of a database to appear exactly once in its report.

The cells are modelled from the kit's Liberty by yosys ``read_liberty``. That leaves out the clock gate, whose model is written by the script as a latch that opens while the clock is low. The SRAM macros take our models in ``sim/``, although no chain passes through them. Verilator builds one testbench that holds the slice alone and the top with its eight slices, all from the same slice netlist, and builds the slice once as a block of its own.

The testbench holds ``scan_en`` at 1 and runs every clock at 10 ns, ``ring_clk`` 2.5 ns after ``core_clk``. The shift mode holds neither reset, so the resets are asserted for the first half of the shift and released for the second. Each chain of length L shifts a walking one, a walking zero and then pseudo-random bits, 2L + 64 cycles in all for the longest chain. Every bit that leaves ``scan_out`` from cycle L on must equal the bit shifted in L cycles earlier, inverted when L is odd, because ``SDFHx*`` has only QN. Chains 2k and 2k + 1 of the top pass through slice k and take the slice's chain lengths. The top's own chains 16 to 20 take their lengths from the top's report.

``make scan-shift-bad`` copies the routed slice, removes one flop from chain 0 by giving its successor the flop's own SI net, leaves one SI of chain 1 open, and expects both chains to fail.

Four-state run
--------------

``make four-state`` runs the RTL of ``mcr`` with all eight slices in Icarus Verilog, with our SRAM models and a model of the clock gate cell. Every input and every register starts unknown. After 5 ns both resets are asserted and held for four cycles of their own clock, the minimum of the integration notes, and released separately. The control inputs (``core_st_valid``, ``core_cpl_ready``, the channel credits, ``ack_valid``, ``ring_in_valid`` and ``scan_en``) are 0 from then on, while ``core_st_data``, ``core_st_cmd``, ``ack_data``, ``ring_in_data`` and ``scan_in`` stay unknown whenever their valid is 0.

We treat an output as a control when it qualifies or paces a transfer, so that an unknown value could be taken as a transfer or a credit by the next block. These must be 0 or 1 at every falling edge of their clock once their reset is released:

===================================  =====================================================
Output                               Kind
===================================  =====================================================
``core_st_ready``                    store port ready
``core_cpl_valid``                   completion valid
``rtr_n_valid`` to ``rtr_w_valid``   channel flit valid
``ack_credit``                       acknowledgment credit
``ring_out_valid``                   ring byte valid
``scan_out``                         0 in the RTL, judged so that the outputs have no gap
===================================  =====================================================

Data buses (``core_cpl_data``, the channel flits and ``ring_out_data``) are judged only in cycles where their valid is 1. The top has no status or interrupt port, so the same rules are applied inside to each slice's own outputs: ``out_valid``, ``cpl_valid``, ``free_entries_valid``, ``free_id``, ``free_alloc`` and every ``stat_*`` output always, ``out_flit``, ``out_channel``, ``cpl_data`` and ``free_entries`` where their valid is 1.

The run judges 256 core cycles after both resets end, and expects exactly four ``ack_credit`` pulses. It then grants eight credits on each channel, writes ``TILE_POS`` and ``CTRL.enable`` over the ring, sends one store of four data flits to the tile east of the block, acknowledges the one copy and waits for its completion, with every control still judged. The store must give five flits on the east channel and a completion with the store's tag and status done.

Icarus returns 1 from ``$isunknown`` on a concatenation of a wide and a narrow known vector, so the testbench judges each signal alone.

``make four-state-bad`` applies a patch to a copy of the RTL that drops the reset of the channels' valid register, and expects the channel valids to be unknown in the first cycles after reset.

Flat timing
-----------

``make flat-timing`` times the whole block flat, because sign-off times the top with the slice's Liberty view and leaves out the paths inside the slices. Both netlists are written from the routed databases, every slice instance gets the slice's extracted parasitics (``read_spef -path``), and the top gets its own. Each mode and corner runs in an OpenSTA session of its own with the top's constraints, propagated clocks and the derates and uncertainty of sign-off, beside a session of the slice alone for comparison. ``FLAT_SLICE_DB`` and ``FLAT_TOP_DB`` name the databases and default to the routed ones.

A run fails on any negative slack, on a parasitics file that does not apply to its instance, on more than ten drivers without parasitics, on an unconstrained endpoint, and on a session that crashes or runs out of time. A top without routing fails, and ``FLAT_TOP_PARASITICS=estimate`` times it with placement parasitics for a first look, which always fails.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode each ICG's SE is held at 0 instead, and the SE pins are then not timed. The ``scan_in`` ports are false paths in ``func``, so the first SI pin of each chain is accepted as unconstrained there alone.

``tests/cases/flat_timing`` holds two broken inputs: an unrouted top, and a clock of 900 ps in place of 943 ps.

Port clocks
-----------

``make top-port-clocks`` reads the top's tree database at one corner (``TOP_PORT_CLOCKS_CORNER``, slow or fast) with placement parasitics. It fails when a port register's clock lies more than 47.15 ps from the port registers' mean, or when the slices' register mean (clock pin plus the slice's own tree delay from ``flow/mcr_slice/tree_mean.tcl``) lies more than 10 ps from the mean of the top's registers. ``tests/cases/port_clocks/run.sh`` gives it a tree file of the wrong corner and one 100 ps too long, and passes only when the check fails on both with the expected messages (run on top-31's tree).

Floorplan and keep-out
----------------------

``make top-check`` holds a top database (``TOP_CHECK_DB``, the final one by default) to the floorplan and scan targets with ``flow/checks/floorplan.tcl``, and ``make signoff`` runs it among the project's own checks. CI runs the same check on the slice's placed database. Channels between slices are compared with 12 um in database units, without tolerance. The sensor keep-out, 25 x 25 um at the middle of the south edge, must lie under a hard placement blockage and an obstruction on every routing layer. No instance, port, routed wire, special wire, via or fill of any net, power and ground included, may overlap it. A shape that only touches its edge is allowed, and a via counts by its bounding box.

The scan items take the lock-up latches of the tree stage (``flow/mcr/lockup.tcl``) as part of the chains. A latch is accepted only when it opens while its clock is low (a DLL cell), its D comes through buffers from a scan flop, a slice's ``scan_out`` pin or a ``scan_in`` port, and its Q reaches exactly one input, the SI of a scan flop. Any other latch fails ``scan_flops``. The chain walk goes through an accepted latch, counts it apart from the flops, and takes its clock as one of the chain's clocks.

``make keepout-settings`` holds the top's flow settings to the keep-out without a top layout, and CI runs it. Yosys reads the top's ports from the RTL, and one OpenROAD session runs the floorplan hooks of ``flow/mcr/config.mk`` on them (die, footprint, taps and power grid), with an empty stand-in slice of the built outline and no slice placed. The keep-out items of the floorplan check then run on the result, which is kept in ``build/keepout/keepout.odb``. The target takes about 15 seconds.

``make floorplan-check-bad`` runs the cases of ``tests/cases/floorplan_check``, each judged by its expected lines:

=====================  ====================================================================================
Case                   Input
=====================  ====================================================================================
``good``               stand-in top with a row channel of exactly 12 um, must pass the keep-out and channel items
``channel``            stand-in top with one column channel of 12.05 um
``keepout``            stand-in top with a VDD strap on M9, a VSS via, a decap cell and a routed VSS wire in the keep-out
``settings``           copy of the top's hooks with a 20 um keep-out (``small_keepout.patch``)
``placed``             copy of the placed top with a north port on the south edge and a cell in the keep-out (``break.tcl``)
``lockup``             scan stand-in with lock-up latches on two hops, one buffered on both sides, must pass the scan items
``lockup_shared``      scan stand-in whose lock-up latch also drives functional logic
``lockup_functional``  scan stand-in with a latch between functional logic and a flop's D
``lockup_polarity``    scan stand-in with a latch open while its clock is high, and a flop without scan
``lockup_chain``       scan stand-in with a chain broken after its latch, and two chains that reach the ring clock across a latch
=====================  ====================================================================================

``stand_in.tcl`` builds each stand-in on the keep-out settings database, with eight empty slices and only the grid and taps within 50 um of the keep-out, because the supply check takes minutes on the whole grid. A stand-in has no scan chains, so the check fails on it as a whole and only the listed items are judged. ``scan_stand_in.tcl`` builds the scan stand-ins from the kit's cells alone, with eight bare slices on chains 0 to 15 and a few flops on chains 16 to 20, so they need no build. They have no pins or grid, and only their scan items are judged. ``FLOORPLAN_CASES`` selects the cases. Case ``placed`` needs ``make top-place`` first.
