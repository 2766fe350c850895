# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Top after routing, run top-41](runs/mcr_route41.png)

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** The newest top is run top-41 (runs/top-41.rst), built on 2026-12-25 from the RTL of `661bb91` (the register ring's reset mend) with the flow of `551d4c0`, and its slice slice-14 (slice run 8 bit for bit, `6_final.odb` sha256 `fdaf705e108e`), which passes sign-off: SIGNOFF PASS, setup +55.6 ps, hold +8.3 ps. Top-41 meets setup and hold at every corner and mode in sign-off, and its crossings, clocks and floorplan check pass. It is not signed off: 9 pins break the 320 ps slew limit at SS (none at TT or FF), and the detailed router left 1 spacing violation at slice 1's edge. Each miss stands in signoff/pending with its figure. Release 1.0 is the earlier release run top-37 (runs/top-37.rst), on the RTL of `730f3ed`; the table below gives its figures except where a row names top-41. RTL freeze is declared at `730f3ed`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 8 where a row names it (flow of `c4bed6f`; slice runs 10, 11, 13 and 14 rebuilt it bit for bit, slice-14 from `47ad660`) and otherwise from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are from top-41 (RTL of `661bb91`, flow of `551d4c0`, bench of `043a2cb`, built from stage makes on 2026-12-25), sign-off's where the row says so, with the sign-off configuration `signoff/mcr.toml` of `8d1c00f` (unchanged since), and from the release run top-37 where a row names it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +55.6 ps, hold +8.3 ps at FF, signed off; top, sign-off: setup +0.5 ps at SS and met at TT and FF, hold +5.1 ps at SS, +1.7 ps at TT, +0.1 ps at FF, both modes; flat: setup -42.3 ps (16 endpoints, the worst into a slice), hold +0.1 ps at FF | slice-8, slice-14, top-41 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000, with stores dealt round-robin over the eight slices so that slices k and k + 4 send on one channel each, and the router pulsing each credit in the second cycle after its flit | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | 218,010 with slice run 8 (8 x 19,874) and 59,018 in the top after routing; the specification's sizes give the counts of top-34 (213,175) | slice-8, top-41 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 4.5% after the final stage's swaps | slice-7, top-41 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2, channels at most 12 um, at most 169,000 um2 | 503.01 x 335.34 um (168,679 um2), channels 11.93 to 11.98 um (`make top-check`) | top-14, top-41 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34%, top 0.91% VDD and 0.81% VSS (sign-off) | slice-7, top-41 |
| Top global route | no overflow, none in the south band (finding R7) | zero overflow after 17 extra iterations, without `-allow_congestion` | top-41 |
| Port registers within 47.15 ps of their mean | all | sign-off: all 1,641 at every corner, the farthest 41.1 ps at SS, 31.2 ps at TT, 29.7 ps at FF | top-41 |
| Clock slew at TT | at most 60 ps | 44.3 ps, sign-off passes | top-41 |
| Detailed routing and DRC | clean | slice clean; top: 1 router violation (M2 spacing at slice 1's east edge), sign-off's LVS passes and its DRC check passes on 347 of 1,734 windows | slice-7, top-41 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 18 of 20; top 29 of 30, 19 of 20 (sign-off passes); survivors in runs/top-41.rst | slice-14, top-41 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches; top's sign-off run passes (98.9% lines, 98.3% branches) | slice-14, top-41 |
| Layer RC, mean capacitance error | within 3% at each stage | slice -0.14%, -0.09%, -0.52%; top -0.39%, +0.26%, -1.79% with its own values (placement, tree, global route) | slice-14, top-41 |
| Layer RC, nets over 10 um within 10% at global route | 90% | slice 57.2% (best of three attempts 76.1%), top 37.1% | slice-14, slice-9, top-41 |
| Endpoints that meet the global-route setup target and fail after routing | none | slice 0, top 0 (none fails after routing by the check's extraction, worst +0.5 ps) | slice-14, top-41 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS on slice-8, slice-11, slice-13 and slice-14; top-41: SIGNOFF FAIL, 27 passed (slack, crossings, clocks, DRC on 347 windows, LVS, IR drop, power 275.5 mW, gate-level simulation, mutants and coverage among them), failed: electrical, on four stale pending rows for slew at TT and FF, since dropped; open: electrical's slew at SS, routing, record | slice-14, top-41 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review, of the second review, of a review of the top's floorplan change (rows T1 to T4) and of a review of the top's closure (rows C1 to C8, each with its state).
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (twelve runs). RTL freeze is declared at `730f3ed`; the top's register ring changed after it in `74741ca` and `661bb91` (doc/spec.rst, RTL freeze).
- The slice, from synthesis to GDS, signed off in full (slice run 8, runs/slice-signoff-4.rst), with its figures recorded in runs/signoff.csv, rebuilt bit for bit by the release run (slice run 11) and signed off again there, with `--release` too.
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`), four-state simulation (`make four-state`), IR feed points (`make ir-feed`), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).
- The top routed clean (release run top-37): its global route ends at zero overflow without `-allow_congestion`, with M4 and M6 keeping 90% of their tracks in the bands and channels (review row C4), detailed routing ends at zero violations, and sign-off's routing, LVS and DRC checks pass with no short (row C5).
- The slices balanced against the top's registers (row C1): at the tree stage -1.9 ps at SS (limit 10 ps), and after routing, by flat timing, the slices' registers are clocked 2.8 ps after the top's at SS and 6.6 ps before them at FF (top-34: 18.1 ps after at SS). Hold at FF went from 315 endpoints at -16.3 ps (top-34) to 3 at -0.5 ps.
- Port skew (row C2): every one of the 1,641 port registers lies within 47.15 ps of the mean at every corner after routing, the farthest at 41.1 ps at SS on top-41 (43.8 ps on top-37). The review's 10 ps to spare is met at TT and FF, not at SS (6.0 ps).
- The top's own layer RC (flow/mcr/layer_rc.tcl, fitted by `make rc-correlation RC_DESIGN=mcr` on top-33, review row C7): on top-37 the mean capacitance errors are -0.33%, +0.52% and -0.79% at placement, tree and global route.
- Setup and hold repair after routing in the top's final stage (flow/mcr/route_eco.tcl, flow/mcr/hold_eco.tcl): threshold-voltage swaps that move no cell and change no wire, for setup and then for hold, put on the routed database with the router's patches kept (flow/mcr/route_eco_apply.tcl), with the SPEF read at each corner. On top-37: setup -78.4 to -13.6 ps and hold at FF -11.5 to -0.5 ps by the flow's count, with 166 swaps; on top-41: setup -88.3 to +0.5 ps and hold at FF -3.3 to +0.1 ps, with 62.
- Lock-up latches on scan hops between distant clock branches (7 on top-37, 4 on top-41) and buffers at far output ports, both through a full run (row C6); sign-off's structure check passes with the latch entry. A synchronizer's first stage is followed in its chain by its own second stage, and that hop gets no latch, so sign-off's crossings check passes (top-41; top-40 failed it on a latch fed by a first stage).
- Setup and hold of the top in sign-off (top-41): met at SS, TT and FF in both modes, after the final stage's 62 threshold-voltage swaps and without hold cells.
- The floorplan check on the final top (`make top-check`): 17 of 17 on top-41, with the scan items following the lock-up latches, each rule seen to fail on a stand-in under tests/cases/floorplan_check.
- The hand-off views of both levels (`make handoff`, `make handoff-check`): GDS, LEF, Liberty at three corners, netlists with and without power pins, SPEF and the SDC of each mode and corner, with a manifest; built from the release run (slice-11 and top-37, manifest commit `98529b4`), whose read-back passes 20 of 20 items, every setup and hold figure equal to sign-off's.
- The specification's sizes give the built design's counts and where the top's growth lies (row C8). The flow for a new block is described in doc/flow.rst with a configuration template.

Open:

- The top is not signed off (top-41, signoff/pending). Slew: 9 pins over 320 ps at SS and none at TT or FF. Three are the loads of slice 6's `out_flit[278]` and `out_flit[285]` (up to 381.8 ps), whose driver is the slice's own output cell, two are placement buffers' inputs and four the scan enable of crossbar queue 5's head registers (up to 334.5 ps). A slew round after routing is not written. Top-40 had 4 at SS and 1 at TT and FF, top-37 184, 52 and 77.
- Routing: the detailed router ended top-41 with 1 metal spacing violation on M2 between a net and slice 1's obstruction, at the slice's east edge (x = 245.54 um), where top-40's two were too; no ECO route mends it yet.
- Flat timing on the routed top fails on setup: -42.3 ps at SS on 16 endpoints, the worst into a slice (steering's `in_first` to slice 0's `beat_first`) and -7.3 ps at worst out of one, where sign-off, timing the slices by their views, passes; hold passes in both modes (+0.1 ps at FF). Top-40: setup -37.4 ps, hold -12.9 ps at FF.
- Surviving mutants (runs/top-41.rst): five in the slice's run and two in the top's, all in the slice. Six are equivalent at the ports by argument and by lockstep simulation, not by proof; one (the done queue's round-robin mask) changes only the order of completions, which the interface leaves free, so no test from the specification can catch it.
- The layer RC check: the long-net target (57.2% of the slice's and 37.1% of the top's nets over 10 um within 10% at global route on top-41, against 90%; three attempts on the slice missed, the best 76.1%, limited by each net's coupling to its neighbours). On top-41 no endpoint that met the global-route target fails after routing.
- The whole design has 218,010 cells on top-41 against about 193,000 planned, the excess in the top's repair, hold, clock and port buffers (doc/spec.rst, Sizes, which gives top-34's counts).
- The top's outline grew from the plan's 495 x 330 um to 503.01 x 335.34 um, because the north band had to go from 15 to 30 um.
- Antenna repair stays skipped: the kit's technology LEF has no antenna rules, and sign-off reports the antenna check as not applicable.

Every known miss stands in signoff/pending with its figure.

Since release 1.0 (commits after `v1.0`): the top's RTL changed for the register ring across resets (`74741ca`, `661bb91`: a ring write answered with the error bit could take effect, a core reset could rewrite an answer that the ring node was capturing, and `ring_out_valid` fell between `ring_clk` edges), with a bench run `ring_core_reset` and an assertion that fail on the old RTL (`efb4a35`). The floorplan check now holds channels to 12 um and the sensor keep-out clear of every shape, power included; CI holds the top's keep-out settings (`make keepout-settings`) and `make signoff` checks the final top (`da5e330`). Top-40, the new RTL with the flow of `5b00fe6` (the tree stage's registers moved off trunk nets and its slew repair with the wire capacitance times 1.5), reached global route at zero overflow, setup +27.3 ps, hold +5.1 ps and no slew miss at the estimate (runs/top-40.rst); routed it, took it through the final stage and signed it off (SIGNOFF FAIL on setup, hold, slew, routing and crossings); its stages and checks were run as `make signoff` runs them, by stage makes and by hand, not by one `make signoff`. Slice-13, built from `5b00fe6` on 2026-12-24, is slice run 8 bit for bit and passes sign-off again (SIGNOFF PASS, 29 passed). Top-41 (2026-12-25, runs/top-41.rst) keeps each synchronizer's two stages together in the scan chain (`47ad660`, `3edd34b`), has the floorplan check follow lock-up latches (`185a43d`) and the bench check the generation bit of an ID's first store after a core reset (`043a2cb`), and was built from an empty build folder with slice-14 (slice run 8 bit for bit, SIGNOFF PASS). A hold margin of 25 ps at the top's global route was tried on it and stopped (`551d4c0`). Its stages and checks were run by stage makes and by hand, as `make signoff` runs them.

## Release 1.0

Release 1.0 is tagged `v1.0`. It delivers the RTL (frozen at `730f3ed`), the bench, the flow of both levels with its configuration template, the project's checks, the sign-off configurations and the records. Its figures are those of the release run (runs/top-37.rst): `make -k -j2 signoff` from a clean clone of `98529b4` into an empty build folder took 4 h 42 min on 15 cores of an AMD EPYC (slice 46 minutes to GDS, top 3 h 5 min to GDS with 1 h 42 min of detailed routing on 12 threads, then 53 minutes of sign-off). The commits from `98529b4` to the tag change records, docs, signoff/pending and two probe scripts under flow/probes, which the flow does not run; the flow is that of the run.

- Signed off: the slice. `signoff run signoff/mcr_slice.toml` on slice-11: SIGNOFF PASS (29 passed), and with `--release`: SIGNOFF PASS.
- Not signed off: the top. `signoff run signoff/mcr.toml` on top-37: SIGNOFF OPEN, 26 passed, open slack, clocks, electrical and record, every one a listed item of signoff/pending. With `--release`: SIGNOFF FAIL, the same 26 passed, and slack, clocks, electrical and record failed, which are exactly the four listed items (under `--release` a listed item counts as failed).
- Hand-off: `make handoff` and `make handoff-check` on slice-11 and top-37: 20 of 20 items.
- Open: the items above, under Open.

## Using it

The tools are the machine's: yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the slice through global placement with the floorplan check and early sign-off, the top's early sign-off on its netlist, and the top's keep-out settings |
| `make bench` | the bench through `signoff` |
| `make model` | the Murphi models, outside CI |
| `make slice-place`, `make slice-final`, `make slice-abstract` | the slice flow by stage |
| `make slice-abstract-early` | views of an earlier slice stage (4_cts, or SLICE_EARLY_STAGE), for the top's floorplan work while the slice routes |
| `make top-synth` to `make top-final` | the top flow by stage (synth, floorplan, place, cts, grt, route, final), after the slice's views exist; global route on 5 threads and detailed routing on 12 |
| `make -k -j2 signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own checks; with `-j2` the slice's sign-off runs beside the top's flow, and the checks beside the top's sign-off (each flow stage stays one make job) |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-feed`, `make rc-correlation` | the project's own checks (doc/checks.rst) |
| `make top-port-clocks` | the clock arrival at the top's port registers before routing (TOP_PORT_CLOCKS_STAGE, 4_cts by default) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into build/handoff with a manifest, and their read-back (doc/flow.rst); run on the release run, slice-11 and top-37 |

CI runs `.ci/run`, which calls `make ci`. A clean clone of `215f22d`, with an empty HOME and an environment holding only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE, passed it in 13 minutes 24 seconds beside the top's final stage (ci: 5 passed, 0 failed). The early sign-off of the top reads no `[[allow]]` entry, so the lock-up latch entry does not reach CI.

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
