Design review
=============

The architecture plan was reviewed before any design work, from the requirements and the plan alone. Concrete cases were worked through it step by step in ordinary operation, at its limits, under errors, resets and mode changes, and against its area, pin and timing budgets, and only faults shown by a failing case were kept. Rows R1 to R11 come from that review and rows S1 to S6 from a second pass over the fixed plan. Rows T1 to T4 come from a review of the top's floorplan change after runs top-8 to top-12 (a 30 um north band, free channels and side margins, M8 in the global router's range, north registers held during placement), made apart from the change, from the requirements, the plan and top-12's placed database alone. Every fix of those rows is in the specification. Rows C1 to C8 come from a review of the top's closure after run top-24, read from its records, its constraints and its layout pictures, with no flow run; their fixes are in the flow, and the last column names the run that closes each or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Row
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - ``core_st_ready`` depended on the length in the same beat's command, which leaves 943 - 420 - 420 - 28 = 75 ps for decode, compare, arbitration and output drive.
     - high
     - Steering picks the next slice in advance among slices with room for the largest store (9 entries) and a free ID, so ready comes from flops.
     - backpressure; signoff timing (func) not run yet
   * - R2
     - With two crossbar queue entries and a six-cycle credit loop, a slice issued two flits per six cycles, 2.67 flits per cycle for eight slices against the peak of 4.
     - high
     - A four-entry queue per slice at the crossbar input, fed by credits.
     - workload
   * - R3
     - The router left the shared reset with four acknowledgment credits while the block stayed in reset one cycle longer. The refused acknowledgment's credit never came back, and four such losses stopped the port.
     - high
     - Sender counters reset to zero and each receiver grants after its own reset. The block pulses ``ack_credit`` four times and the router grants eight per channel.
     - core_reset
   * - R4
     - A double error in a head entry's command word read a length of 8 for 4, freed entries of the next store, and the generator took a data entry as that store's head.
     - high
     - Four command copies per head entry, each with its check bits, and the first that decodes is used. All four failing is a fatal slice error until a core reset.
     - ecc
   * - R5
     - The installed SRAM models OR each write into an unknown array, so counts of 1 then 2 stored 3 and a store completed early. The register file model has the wrong ports.
     - high
     - Our own models of the three macros, written to their Liberty pins, with masked writes and old data on a read during a write.
     - every bench run on RTL; gate simulation not run yet
   * - R6
     - The allocation write, queued behind acknowledgment writes on edges 2 to 4, put the head read at edge 7 and the channel register at edge 13.
     - medium
     - The walk starts without the allocation, which waits in a pending register forwarded to acknowledgment reads of its entry.
     - latency
   * - R7
     - A 60 um south band left 35 um above the keep-out, 957 usable M4 and M6 tracks for 1,152 crossing wires.
     - medium
     - Pre-selection per far channel before the crossing, a 75 um band and a top of 495 x 330 um.
     - not met: the congestion probe of run top-14 lists 280 of its 14,301 congested gcells in the south band, 65 of them above the keep-out, and the top overflows elsewhere (runs/top-8.rst)
   * - R8
     - A duplicate acknowledgment for a completed store counted toward the next store on the reused ID, which then completed early.
     - medium
     - A generation bit per ID, carried in the header and echoed in the acknowledgment. Acknowledgments from outside the rectangle or before the first enable are dropped and counted.
     - errors, core_reset, Murphi ack_protocol
   * - R9
     - With acknowledgments to one slice every cycle, the data-error write never got the table's write port and the store completed as done.
     - medium
     - Data-error flags in 64 flops beside the table, set by the ECC stage and ORed into the completion.
     - ecc
   * - R10
     - Taking the second beat at edge 2 overwrote the first beat's data in the slice input register before its write at edge 4.
     - low
     - The first beat takes two write slots and the port is not ready for three cycles after it.
     - backpressure
   * - R11
     - Starting the first copy once the head and the first data flit were written put the channel register at edge 11, against the latency table.
     - low
     - The first copy starts when the head entry is written, 9 cycles to the channel, 10 against the slot phase.
     - latency
   * - S1
     - An acknowledgment write-back hit the entry whose allocation still waited in the pending register, and the later allocation write set the count back to zero, so the store never completed.
     - high
     - The write-back carries the whole entry and cancels the pending allocation. Write-back forwarding has priority over pending-register forwarding.
     - Murphi ack_pipeline, enable, arbitration
   * - S2
     - A second store reached a slice whose allocation register was still occupied and overwrote the waiting allocation.
     - high
     - A third steering credit per slice, spent on the first beat and returned by ``free_alloc`` when the allocation is written or cancelled.
     - Murphi ack_pipeline, enable, arbitration
   * - S3
     - Two overlapping stores that went to different slices reached a tile in either order, so the later store could lose.
     - medium
     - None in hardware, because the order would cost a global sequence across slices. The specification makes it an ordering rule, and the core waits for the completion before an overlapping store.
     - workload, backpressure (order checked per slice only)
   * - S4
     - Clearing ``CTRL.enable`` dropped the acknowledgments of outstanding stores, which then never completed.
     - high
     - Clearing the enable stops new stores at a store boundary only. Acknowledgments are dropped for not being enabled only between a core reset and the first enable (``STATUS`` bit 8, ``cfg_ack_open``).
     - enable
   * - S5
     - The top's IR analysis without the slices' current understated the drop in the top's grid.
     - medium
     - A flow rule: the top's IR analysis loads each ``mcr_slice`` instance with its total power.
     - signoff ir (top), not run yet; the flow's own top IR analysis takes an estimated slice power (run top-2)
   * - S6
     - The data-error flag was cleared at the allocation write, which can come after the first copies were read, so a double error found in between was erased and the store completed as done.
     - medium
     - The flag is cleared when the store's first beat enters the slice.
     - ecc, Murphi ack_pipeline

   * - T1
     - With the 30 um band and a 3:2 outline the side margins grew to 31 um and held 3,730 cells, among them the drivers of 203 of the 551 nets into the lower row's north edges, so the broadcast still ran along the channel between the rows (``in_data[215]``: one 430 um wire from x = 3.5 um).
     - high
     - Soft blockages over the side margins beside the slices.
     - run top-14's congestion probe
   * - T2
     - The slice's timing view has no transition limit on its inputs and a fixed setup time, so slews of up to 1.38 ns at slice inputs (``cfg_tile_x[3]``) raised no violation and top-12's -21 ps after placement understated the miss.
     - high
     - The top's constraints limit every transition to 320 ps, the cells' own limit.
     - run top-14's timing after placement
   * - T3
     - The specification, integration notes and README still gave the 495 x 330 um outline, the 15 um band and the old keep-out position, and the feed pads on the new outline are 70 for VDD and 54 for VSS, not 54 of each.
     - medium
     - The documents give the 503.01 x 335.34 um outline. The feed points are to be generated again on it.
     - reading; ``make ir-feed`` on the new outline, not run yet
   * - T4
     - Two column channels came out 12.030 um wide after place_macro aligned the slices to their pin tracks.
     - low
     - Channels drawn 11.95 um wide, and the floorplan fails a channel over 12 um.
     - run top-14's floorplan (channels 11.93 to 11.98 um)
   * - C1
     - The clock tree did not balance the slices against the top: on top-20's routed layout the top's registers were clocked at 661.2 ps on average and the slices' at 577.9 ps (SS), which gave flat setup -178.1 ps into slice 3 and hold misses of -65 to -71 ps from the slices into the crossbar queues. The tree builder hangs a hard macro at (rise + fall) / 2 of its largest clock arcs, 258.4 ps at SS, not at the slice's register mean of 234.1 ps, and puts the slices on one macro tree with the clock gates.
     - high
     - The tree is built without the slice pins, and flow/mcr/slice_clocks.tcl hangs each slice so that its registers meet the top's mean, then trims the gate groups. make top-port-clocks fails outside 10 ps.
     - runs top-25 (-2.0 ps SS, -0.0 ps FF at the tree stage), top-31 (+8.0 ps at SS and FF, rebuilt from the committed flow) and top-34 (+5.2 ps at SS, -3.0 ps at FF); after routing (top-34, sign-off): setup met at every corner, hold -16.3 ps at FF on 315 endpoints, from hang-chain hops whose routed delay exceeds their estimate (runs/top-34.rst). Since then the tree reads every arrival on the rising edge and lays the chains off the slices (298a950): top-35d and top-36 at the tree stage -2.1 ps (SS) and -7.4 ps (FF), hops over 80 um 58 to 5; the paths that the slices launch repair hold at global route with the slices' early derate at 0.86 (888f463). Top-37 (the release run, the same flow) after routing: the slices' registers 2.8 ps after the top's at SS and 6.6 ps before them at FF by flat timing (top-34: 18.1 ps after at SS); sign-off's hold at FF -0.5 ps on 3 scan inputs (top-34: -16.3 ps on 315), +0.2 ps at TT, +3.3 ps at SS (runs/top-37.rst). Balance closed; the 0.5 ps of hold left stays open under signoff/pending
   * - C2
     - Port skew: sign-off wants every port register within 47.15 ps of their mean. Top-24's tree had 83 of 1,639 outside before routing, and routing moved a gated branch by 66 ps on top-20 (the net into the queue entries' gates grew from 27.0 to 40.6 fF).
     - high
     - The ungated registers' late leaves are hung earlier and the gate groups trimmed to the mean (flow/mcr/slice_clocks.tcl); 61 outside on top-25, 21 on top-27, none before repair on top-28's probe. The chains that hang the top's own registers have a buffer every 30 um, so that their clock has the tree's share of wire and tracks it at FF (two acknowledgment registers with twice the usual wire were 49 ps late at FF on top-31). The tree's rule stays on its root nets and goes on the 49 gate-feeding nets through global route (MCR_CLOCK_NDR, flow/mcr/grt_pre.tcl).
     - top-32 and top-34 at the tree stage: none outside at SS or FF (top-34: 29.1 and 16.2 ps to spare); after routing: 1 of 1,641 outside on top-34 (62.2 ps at SS, 68.0 ps at FF), against 19 on top-33; top-35d and top-36 at the tree stage: none outside, 22.7 ps (SS) and 18.5 ps (FF) to spare; top-37 after routing (sign-off): none outside at any corner, the farthest 43.8 ps at SS, 30.8 ps at TT, 28.2 ps at FF; the review's 10 ps to spare holds at TT and FF, not at SS (3.3 ps): open for the spare at SS
   * - C3
     - Clock slew of 164.9 ps against 60 ps at TT on 78 pins of top-20 (worst the ring node's reply_error register); the tree's root nets lose their non-default rule before global route.
     - high
     - The tree's rule is kept on the root nets and given to the gate-feeding nets through global route (top-33, no cost in overflow). Top-33's 78 pins over 60 ps after routing were all ring_clk leaves spanning up to 215 um of the north band; flow/mcr/ring_clocks.tcl puts each leaf's registers into groups no wider than 30 um under a buffer of their own.
     - top-34 (sign-off's clock slew passes at SS, TT and FF): closed then. Top-37 has one pin over, 130.7 ps at TT (``u_registers.inj_valid[7]/CLK``, on a fourth-level tree net routed 109 um on M2 and 49 um on M3, although the clock layers start at M4; runs/top-37.rst): reopened, under mcr:clocks in signoff/pending. Cause read on top-38: the global router gives the clock layers only to clock nets that clock no register (``GlobalRouter::isNonLeafClock``), and that trunk net fed one register besides its buffers; flow/mcr/clock_leaves.tcl (``e9225e1``) moves such registers below a clock buffer of their own (2 on 2 nets, tree-stage figures as top-37's); top-40 (``661bb91``, routed and signed off): sign-off's clock slew passes at every corner: closed
   * - C4
     - The top's first-pass routing settings: -allow_congestion, the tree's rule taken off and antenna repair skipped. Top-25's global route ends at 8 gcell overflows (M6 4, M7 4) with -allow_congestion.
     - medium
     - The hold buffers in the column channels fell from 1,677 at the tree to 12 at global route with C1's fix (top-25). Top-33's 17 overflows are located (runs/top-32.rst): north-band nets of steering detoured down the column channel beside slice 6, and the row channel beside slice 6's south-edge outputs filled by clock chains. A partial blockage in the north band and chains laid along the column channels are the next fixes, not yet run. Antenna repair stays skipped: the kit's technology LEF has no antenna rules and sign-off reports its antenna check as not applicable.
     - top-34: M4 and M6 at 0.15 (flow/mcr/config.mk, MCR_GRT_LAYER_ADJUSTMENTS) end the global route at zero overflow after 16 iterations, where the same probe with 0.25 ends at 18; detailed routing ends at zero violations and sign-off's routing and LVS checks pass. ``-allow_congestion`` was still set on top-34 and did not act (no route of the stage ended congested); it is out of the configuration since 1cb8db2. Top-36's global route ran without it and ended at zero overflow with M4 and M6 at 0.10 (888f463): closed at top-34's routed figures; top-37 routes the same way without the flag: zero overflow, zero router violations, DRC, routing and LVS pass
   * - C5
     - Shorts between VDD and VSS in top-20's LVS. The detailed router's report of top-20 lists 373 shorts, all between signal wires and VDD or VSS, none between two grid shapes, most on M6 at x 50 to 150 um, y 100 to 200 um (over the west slices) and on M3 and M4 near x 200 to 250 um in the south. LVS merges VDD and VSS through signal nets that touch both, so the shorts come from signal routing left unfinished after two iterations, not from the grid. The layout itself was not inspected.
     - high
     - No change to flow/mcr/pdn.tcl. Top-33, routed to the router's end, has no short in sign-off's LVS, VDD to VSS included; its final stage no longer drops the router's patches (flow/mcr/route_eco_apply.tcl).
     - top-33 (sign-off's lvs and routing checks on the layout of d41876b's final stage), and top-34 with no short at all: closed
   * - C6
     - Slew on scan inputs: the worst slew pin at SS is a channel 3 flit register's scan input (547 ps), and flat hold in shift misses by -71.2 ps (top-20).
     - medium
     - Output ports driven from more than 50 um get a buffer at the pin before placement repair (top-33's scan_out[0] had 730 ps at global route), and scan hops whose capturing register is clocked over 40 ps after the launching one get a lock-up latch before the tree's hold repair (flow/mcr/place_repair.tcl, flow/mcr/lockup.tcl). Both were tried in sessions on top-33's databases, not in a full run. The scan enable's own buffer tree is still repair's.
     - top-34 ran both: 80 output ports buffered, 3 scan hops latched; sign-off still finds 217 slew pins at SS (worst a placement buffer's input, 481.6 ps) and hold misses on scan hops inside completion merge queues. Top-36 latches 7 hops. The slew misses after routing are long nets that the global-route estimate puts far faster than routing (one routed 129 um upright on M3 in a column channel: 144.7 ps estimated, 385 ps routed; runs/top-36.rst), so a margin at global route does not reach them and a slew round after routing is not in the flow. On top-37 (184 pins at SS on 81 nets, 37 of them the upper slices' out_flit into the crossbar), the routed wire of every such net lies on its guide's layers, so the miss is the estimate's bus-wire capacitance, not the layer (runs/top-37.rst); a wire length limit at global route (top-37w) was stopped for its run time and buffer count, and the resistance-aware router (top-37r) was run to global route only. Top-38b (``de1d2b1``): a repair_design on the signal wire capacitance times 1.5 at the tree stage, 4,089 buffers in 2,210 nets, setup +2.6 ps and hold -18.0 ps at the tree stage (top-38: +12.3 and +9.9), and after the global-route stage zero overflow, setup +43.8 ps, hold +0.27 ps, 60,145 cells (runs/top-38.rst). Top-40 with the same flow, routed: 4 slew pins at SS, 1 at TT and FF (worst 355.3 ps), against top-37's 184, 52 and 77 (runs/top-40.rst). Top-41: 9 at SS and none at TT or FF (worst 381.8 ps, loads of slice 6's out_flit), scan hops and crossings pass in sign-off, hold met at every corner (runs/top-41.rst): open for those 9
   * - C7
     - The layer RC values and the top's stage margins: the fitted values are not adopted, 56.6% of the top's nets over 10 um are within 10% at global route against 90%, and the 40 ps setup margin is a guess.
     - medium
     - The fitted layer values are adopted for both levels (flow/common/layer_rc.tcl), and slice run 8, built with them, passes sign-off with means of -0.14%, -0.09% and -0.52%. Three attempts at the long-net limit missed, the best 76.1% (runs/rc-correlation.rst). The top's stage margins need a routed top with the fitted values.
     - slice run 8 for the slice's means. The top has its own values (flow/mcr/layer_rc.tcl, fitted on top-33): the check with them on top-33's databases gives means of -0.47%, +0.38% and -0.00%; setup lost from global route to routing on top-33: 99% 103.5 ps, 99.9% 125.5 ps, so the 40 ps margin plus the final stage's swaps is what the flow keeps (top-34 met setup after 15 swaps). Top-37 with the same values: means -0.33%, +0.52%, -0.79%; long nets 37.5%; one endpoint that met the 40 ps target fails setup after routing. Open for the long nets (signoff/pending) and for the held global-route target
   * - C8
     - Size: about 208,000 cells against about 193,000 planned, the top about 60,000 placed against 17,000 planned.
     - medium
     - C1's fix cut the top's cells after the tree from 53,074 (top-24) to 52,203 (top-25). The specification's sizes now give the built counts, 207,094 cells with the top after the tree, and where the top's growth lies (doc/spec.rst, Sizes).
     - top-32 and slice run 7 counted; top-34 has 54,183 cells after routing (logic, repair, tree and hold buffers, no fill), 213,175 with eight slices of run 8; top-37 has 56,409 after routing, 215,401 with the slices

One finding needed no change to the plan. OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1 by case analysis, so the flow's timing in ``shift`` leaves the gated registers untimed. Sign-off times them.
