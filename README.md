# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Top after routing, run top-33](runs/mcr_route33.png)

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** The slice's sign-off is now slice run 8, built with the fitted layer RC that both levels use (runs/slice-signoff-4.rst): `signoff run --record` ended in SIGNOFF PASS with 28 checks passed, setup +55.6 ps and hold +8.3 ps. Its predecessor, slice run 7, passed too, also when rebuilt from the committed scripts on three new machines (the last on 2026-12-22). The top has its first GDS and its first sign-off run in full (run top-20, runs/top-20.rst), from a routing pass that let global route end congested and stopped detailed routing after two iterations. It fails sign-off on timing, slew, clock skew, LVS shorts and the checks listed in signoff/pending. Since then the corridor above the keep-out holds no cells, the slices are balanced against the top's registers by the tree, every port register lies in its window at both corners before routing (run top-32), and the top's global route ends with no overflow in the south band (finding R7) and 17 gcell overflows in all (run top-33). The routing stage repairs at global route, and the final stage repairs setup by threshold-voltage swaps on the routed layout. Top-33 was routed in detail to the router's end. Sign-off without its function and DRC checks (runs/top-32.rst) passes LVS with no short and 11 other checks, and finds 6 M6 shorts at slice 6's west edge, setup -0.3 ps, hold -47.9 ps at FF, port skew 122 ps on 19 registers, clock slew 129.8 ps and 261 slew pins. RTL freeze is declared at `730f3ed`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 8 where a row names it (flow of `c4bed6f`) and otherwise from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are from run top-20 (RTL of `730f3ed`, placement and tree of run top-16, routing with the flow of `9d6f291`, sign-off with the configuration of `a237303` and its crossings again with that of `f22e5ab`), sign-off's where the row says so, except the outline of run top-14, which has the same outline, the global route of run top-23 (flow of `4146803` and `6c5ed32`), and the setup after the post-route repair, which is top-20's layout repaired by the final stage of `f5f7f11`. The tree-stage balance and port window figures are run top-32's (flow of `c1ff9cc`), the global route run top-33's. The slice's sign-off figures are slice run 8's (commit `c4bed6f`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +55.6 ps, hold +8.3 ps at FF, signed off; top, sign-off: setup -0.3 ps after the final stage's swaps, hold -5.0 ps at SS and -47.9 ps at FF; flat (top-20): setup -178.1 ps, hold -71.2 ps | slice-8, top-33, top-20 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000 | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | 207,094 with slice run 7 (8 x 19,240) and 212,166 with slice run 8 (8 x 19,874), with 53,174 in the top after the tree; the specification's sizes now give these counts | slice-7, slice-8, top-32 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 4.7% after the tree | slice-7, top-16 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2, channels at most 12 um | 503.01 x 335.34 um, channels 11.93 to 11.98 um | top-14 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34%, top 0.92% (sign-off) | slice-7, top-20 |
| Top global route | no overflow, none in the south band (finding R7) | 17 gcell overflows, none in the south band, each a single wire at an edge of slice 6 (runs/top-32.rst) | top-33 |
| Port registers within 47.15 ps of their mean, before routing | all | all 1,641 at SS and FF, at least 17.1 ps to spare | top-32 |
| Detailed routing | clean | slice clean; top: sign-off's routing check finds 6 M6 shorts into slice 6's west edge, on nets of the global route's overflow, and LVS passes with no short | slice-7, top-33 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20 | slice-7 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches | slice-7 |
| Layer RC, mean capacitance error | within 3% at each stage | slice -0.14%, -0.09%, -0.52% with the fitted values; top -2.77%, -1.69%, +8.01% with the platform's (placement, tree, global route) | slice-8, top-20 |
| Layer RC, nets over 10 um within 10% at global route | 90% | slice 57.2% with the fitted values (best of three attempts 76.1%), top 56.6% with the platform's | slice-8, slice-9, top-20 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top FAIL (top-33, function and DRC checks not run): lvs and 11 more pass; slack, clocks, electrical and routing open, structure fails on the lock-up latch entry that top-33 predates | slice-8, top-33 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review, of the second review and of a review of the top's floorplan change (rows T1 to T4).
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (eleven runs). RTL freeze is declared at `730f3ed` (doc/spec.rst, RTL freeze), after the crossbar queues stopped holding the flit's reserved bits 31:30. The top's early check finds every endpoint constrained with the slice's typical view.
- The slice, from synthesis to GDS, signed off in full (runs/slice-signoff-3.rst), with its figures recorded in runs/signoff.csv. Its layout, rebuilt from the committed scripts on a new machine on 2026-12-21, gives the same 19,240 cells, 2,260 SLVT cells and +48.36 ps, and passes sign-off again (28 checks, the record check among them). Since then the fitted layer RC is adopted for both levels (review row C7), and slice run 8, built with it, is the slice's sign-off: SIGNOFF PASS with `--record`, setup +55.6 ps, hold +8.3 ps, layer RC means -0.14%, -0.09% and -0.52% (runs/slice-signoff-4.rst, runs/rc-correlation.rst).
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`, 23 chains passed on the routed slice and the routed top), four-state simulation (`make four-state`, no unknown control output), IR feed points (`make ir-feed`, passed on the routed top of run top-20), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).
- The north registers at their own places (run top-16): the probe at placement fell from 35,130 to 5,063 gcell overflows and setup is met after the tree.
- The cause of the top's global-route overflow over the slices. For a CLASS BLOCK master the global router copies the obstruction of the layer below the top routing layer onto the top layer, and with M8 in the range it still halves M7 over the block. The top's global route now keeps M7 as its top layer and makes the slice master CLASS RING while `global_route` runs (flow/mcr/grt_pre.tcl). On top-16's tree database the routing stage's global route fell from 6,993 to 3,024 gcell overflows with 3 extra iterations (run top-20) and to 20 with 30 (run top-21). Detailed routing is held to M7 (flow/mcr/drt_pre.tcl), and top-20 has no wire on M8.
- The top's first GDS and first sign-off run in full (run top-20), with the clock-domain crossings listed in signoff/mcr.toml, and the project's own checks on the routed top: scan shift passes all 23 chains, the IR feed points pass, and flat timing and the layer RC correlation run and fail (see Open).
- The corridor above the keep-out: the floorplan cuts the rows there, as over the keep-out itself, so that only the flit lanes cross it (flow/mcr/footprint.tcl). Top-21's placer had spread two west queues and a west channel over it, and 1,734 nets crossed the band's middle. Top-23's global route ends at 9 gcell overflows, none in the south band, so finding R7 is met at global route (runs/top-22.rst).
- Setup repair after routing, in the top's final stage (flow/mcr/route_eco.tcl): threshold-voltage swaps on the extracted layout that move no cell and change no wire, stopped by an error if either happens or hold gets worse. On top-20's layout sign-off's setup went from -135.5 to -36.1 ps with 397 swaps.
- The slices are balanced against the top's own registers at the tree stage (review row C1, runs/top-25.rst). The tree is built without the slice pins, and `flow/mcr/slice_clocks.tcl` hangs each slice at the slice's own tree delay and trims the clock gates' groups. On the top rebuilt from `f3f527a` (run top-31) the slices' registers lie +8.0 ps from the top's mean at SS and at FF (limit 10 ps), against -31.7 and -15.4 ps on top-24, and none of 1,641 port registers lies outside the 47.15 ps window at SS. `make top-port-clocks` fails on a missed balance or port window, and on the two bad inputs of tests/cases/port_clocks.
- `make top-port-clocks` reports the clock arrival at the top's port registers before routing. With the tree's clock gates clustered by fours within 60 um (flow/mcr/config.mk), 83 of 1,639 lie more than 47.15 ps from their mean on top-24's tree, against 379 on top-23's.
- Port registers at both corners before routing (review row C2, runs/top-32.rst): the chains that hang the top's own registers have a buffer every 30 um, so that their clock has the tree's share of wire. On top-32's tree all 1,641 port registers lie within 47.15 ps of their mean at SS and at FF, with at least 17.1 ps to spare, where top-31 had two late at FF.
- The specification's sizes give the built design's counts and where the top's growth lies (review row C8, doc/spec.rst). The flow for a new block is described in doc/flow.rst with a configuration template (flow/template/config.mk, not run), and the integration notes give the pins by edge, the orientation, the clock arrival at the port registers, the reset order and the open items.
- The top routed in detail to the router's end (run top-33, runs/top-32.rst): sign-off's LVS passes with no short, so the VDD to VSS shorts of top-20 were unfinished signal routing (review row C5), and its routing check finds only 6 M6 shorts. The final stage keeps the router's patches (flow/mcr/route_eco_apply.tcl): before that fix it dropped them, and sign-off counted 49,750 min-area marks.

Open:

- The top fails sign-off (run top-33, function and DRC checks not run): hold -47.9 ps at FF on 44 endpoints with no hold round after routing, port skew 122 ps on 19 of 1,641 registers (all in the window at the tree stage, whose clock estimate ran about 100 ps long), clock slew 129.8 ps against 60 ps at TT, 261 slew pins, and 6 M6 shorts at slice 6's west edge. DRC was last run on top-20 (405 markers). Each stands in signoff/pending with its figure, and the top has no row in runs/signoff.csv yet.
- The top's routing stage still lets global route end congested (`-allow_congestion`) and skips antenna repair (flow/mcr/config.mk). The kit's technology LEF has no antenna rules, and sign-off reports its antenna check as not applicable. The tree's rule now stays on its root nets and on the clock gates' feeding nets through global route (MCR_CLOCK_NDR, as top-33 ran it, at no cost in overflow).
- Top-33's global route ends at 17 gcell overflows, each one wire at an edge of slice 6: north-band nets of steering detoured down the column channel beside it, and the row channel beside its south-edge outputs filled by clock chains (runs/top-32.rst). The fixes for the next placement are written down there and not yet run.
- Hold and slew after global route (top-33, runs/top-32.rst): hold repair ends at -12.9 ps on one scan hop between clock branches (ack demux into crossbar queue 4), and five pins stay over the 320 ps slew limit, the worst the top's `scan_out[0]` at 730 ps, driven from 293 um away. Setup is +35.8 ps at global route (the flow's figure). Lock-up latches on scan hops between clock branches and buffers at far output ports are committed (review row C6, `8d1c00f`, `1aafa37`) and were tried only in sessions on top-33's databases.
- Port skew after routing: sign-off needs the port registers within 47.15 ps of their mean. Top-32's tree meets it at both corners before routing; no run with this tree has been routed in detail and measured (review row C2).
- Review rows C3 to C7 stay open in part (clock slew after routing, zero overflow without -allow_congestion, the VDD to VSS shorts, scan input slew and lock-up latches, the long-net correlation and the top's stage margins); doc/design_review.rst gives each one's state.
- Flat timing on the routed top fails: setup -178.1 ps, hold -71.2 ps (run top-20).
- The layer RC correlation: with the fitted values the slice's means pass at every stage, and 57.2% of its nets over 10 um lie within 10% at global route against 90%. Three attempts missed, the best 76.1% (slice-9), limited by each net's coupling to its neighbours. The top has not been routed with the fitted values, so its correlation and the derivation of its 40 ps stage margin are open (signoff/pending).
- The whole design has 207,094 to 212,166 cells against about 193,000 planned, the excess in the top's repair, hold, clock and port buffers (doc/spec.rst, Sizes).
- Time: from an empty build folder the top's chain (slice views, synthesis to tree, global route, detailed routing, final stage, sign-off) takes more than six hours on this machine (doc/flow.rst, Run times), and top-33's detailed routing had 5,990 violations after two iterations (1 h 2 min). `make signoff` must therefore start at the beginning of a session, and detailed routing has to get shorter, most of its violations being end-of-line keep-outs on M2.
- The top's outline grew from the plan's 495 x 330 um to 503.01 x 335.34 um, because the north band had to go from 15 to 30 um.

Every known miss stands in signoff/pending with its figure.

## Using it

The tools are the machine's: yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the slice through global placement with the floorplan check and early sign-off, and the top's early sign-off on its netlist |
| `make bench` | the bench through `signoff` |
| `make model` | the Murphi models, outside CI |
| `make slice-place`, `make slice-final`, `make slice-abstract` | the slice flow by stage |
| `make slice-abstract-early` | views of an earlier slice stage (4_cts, or SLICE_EARLY_STAGE), for the top's floorplan work while the slice routes |
| `make top-synth` to `make top-final` | the top flow by stage (synth, floorplan, place, cts, grt, route, final), after the slice's views exist; global route on 5 threads and detailed routing on 12 |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own checks |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-feed`, `make rc-correlation` | the project's own checks (doc/checks.rst) |
| `make top-port-clocks` | the clock arrival at the top's port registers before routing (TOP_PORT_CLOCKS_STAGE, 4_cts by default) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into build/handoff with a manifest, and their read-back (doc/flow.rst); tried on the slice only, since the top has no routed database yet |

CI runs `.ci/run`, which calls `make ci`. A clean clone of `1aafa37`, with an empty HOME, passed it in about 21 minutes beside a detailed route on 12 threads (ci: 4 passed, 0 failed). The early sign-off of the top reads no `[[allow]]` entry, so the lock-up latch entry added after it does not reach CI.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | synthesizable RTL, one module per file |
| sim/ | our models of the three SRAM macros |
| tb/ | bench and reference model |
| murphi/ | Murphi models |
| doc/ | specification, interface, integration notes, review table, model checking |
| flow/ | technology set-up, constraints, flow configuration and hooks, checks |
| designs/, signoff/ | design descriptions and sign-off configurations; the limits files are the specification's |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs of our own checks |
