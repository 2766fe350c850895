# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Top after routing, run top-34](runs/mcr_route34.png)

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** The slice's sign-off is slice run 8, built with the slice's fitted layer RC (runs/slice-signoff-4.rst): SIGNOFF PASS with `--record`, setup +55.6 ps and hold +8.3 ps, passed again on 2026-12-23 from the reproduction of run 8 (`6_final.odb` sha256 `fdaf705e108e`). On a new machine the same day, the first `make -k -j2 signoff` from a clean clone into an empty build folder (run top-36, runs/top-36.rst) rebuilt that slice bit for bit (slice run 10, the same sha256) and signed it off again, and `signoff run signoff/mcr_slice.toml --release` on it ends in SIGNOFF PASS (29 passed). That run's top was in detailed routing when this was written; its sign-off has not run. The top's latest run, top-34 (runs/top-34.rst), was built from synthesis with the slice views of run 8, with the flow of `1760fab` through detailed routing and the final stage of `2bd214c`. Its global route ends at zero overflow and detailed routing at zero violations. Sign-off, run in three parts, passes its DRC check (the kit's deck on 347 of the die's 1,734 windows, 258 rules; 567,630 markers lie in 20 rules that sign-off does not judge because stock blocks break them too), finds the layout clean in its routing and LVS checks and passes 23 checks, among them structure, crossings, IR, the equivalence and RTL proofs, gate-level simulation, power, mutants and coverage; clock slew passes, and setup is met in every mode and corner. It is not signed off: hold misses by 10.9 ps at TT on 2 endpoints and by 16.3 ps at FF on 315, one port register of 1,641 lies 62 to 68 ps from the mean (limit 47.15 ps), and 217 pins break the 320 ps slew limit at SS. RTL freeze is declared at `730f3ed`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 8 where a row names it (flow of `c4bed6f`) and otherwise from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are from run top-34 (RTL of `730f3ed`, flow of `1760fab` through detailed routing, final stage of `2bd214c`), sign-off's where the row says so, with the sign-off configuration `signoff/mcr.toml` of `8d1c00f` (unchanged since) and the pending list as it stood when each part started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +55.6 ps, hold +8.3 ps at FF, signed off; top, sign-off: setup +0.2 ps at SS and met at TT and FF, hold +4.0 ps at SS, -10.9 ps at TT, -16.3 ps at FF; flat: setup -32.9 ps (5 endpoints into slice 3), hold -16.3 ps at FF | slice-8, top-34 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000 | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | 213,175 with slice run 8 (8 x 19,874) and 54,183 in the top after routing; the specification's sizes give these counts | slice-8, top-34 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 4.2% after global route | slice-7, top-34 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2, channels at most 12 um, at most 169,000 um2 | 503.01 x 335.34 um (168,679 um2), channels 11.93 to 11.98 um | top-14, top-34 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34%, top 0.90% VDD and 1.29% VSS (sign-off) | slice-7, top-34 |
| Top global route | no overflow, none in the south band (finding R7) | zero overflow after 16 extra iterations (with `-allow_congestion` set and not acting; the flag is out since `1cb8db2`) | top-34 |
| Port registers within 47.15 ps of their mean | all | tree stage: all 1,641 at SS and FF (29.1 and 16.2 ps to spare); sign-off: 1,640 at every corner, the one left 62.2 ps at SS and 68.0 ps at FF | top-34 |
| Clock slew at TT | at most 60 ps | 34.0 ps (sign-off) | top-34 |
| Detailed routing and DRC | clean | slice clean; top: 0 router violations after 8 iterations, sign-off's routing and LVS checks pass, and its DRC check passes on 347 of 1,734 windows | slice-7, top-34 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top's sign-off run passes its mutants check | slice-7, top-34 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches; top's sign-off run passes | slice-7, top-34 |
| Layer RC, mean capacitance error | within 3% at each stage | slice -0.14%, -0.09%, -0.52%; top +0.03%, +0.98%, -0.29% with its own values (placement, tree, global route) | slice-8, top-34 |
| Layer RC, nets over 10 um within 10% at global route | 90% | slice 57.2% (best of three attempts 76.1%), top 40.4% | slice-8, slice-9, top-34 |
| Endpoints that meet the global-route setup target and fail after routing | none | slice 0, top 0 | slice-8, top-34 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS (and `--release` PASS), again on the release run's bit-identical slice-10; top not signed off, in three sign-off runs: 23 checks pass; slack, clocks and electrical stay open under their rows in signoff/pending; routing and DRC are clean and failed only on their stale pending rows (removed); goals were measured half in each of two parts (die area in one, bench figures in the other), each within its bounds | slice-8, slice-10, top-34 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review, of the second review, of a review of the top's floorplan change (rows T1 to T4) and of a review of the top's closure (rows C1 to C8, each with its state).
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (eleven runs). RTL freeze is declared at `730f3ed` (doc/spec.rst, RTL freeze).
- The slice, from synthesis to GDS, signed off in full (slice run 8, runs/slice-signoff-4.rst), with its figures recorded in runs/signoff.csv, and passed again on this machine from the committed flow.
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`), four-state simulation (`make four-state`), IR feed points (`make ir-feed`), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).
- The top routed clean (run top-34): its global route ends at zero overflow with M4 and M6 keeping 85% of their tracks in the bands and channels (review row C4; the same probe with the old 25% reserve ends at 18), detailed routing ends at zero violations after 8 iterations, and sign-off's routing and LVS checks pass with no short (row C5).
- The slices balanced against the top's registers at the tree stage (+5.2 ps at SS, -3.0 ps at FF on top-34, limit 10 ps; row C1) and every port register in its window at the tree stage at both corners (row C2).
- Clock slew (row C3): the ring clock's leaves are split into local groups (flow/mcr/ring_clocks.tcl), and sign-off's clock slew is 34.0 ps at TT against 60 ps, where top-33 had 129.8 ps on 78 pins.
- The top's own layer RC (flow/mcr/layer_rc.tcl, fitted by `make rc-correlation RC_DESIGN=mcr` on top-33, review row C7): on top-34 the mean capacitance errors are +0.03%, +0.98% and -0.29% at placement, tree and global route, and no endpoint that met the 40 ps global-route target fails setup after routing. The slice's fit had taken the top's first placement of the run (top-34a) to -646.7 ps and was stopped.
- Setup and hold repair after routing in the top's final stage (flow/mcr/route_eco.tcl, flow/mcr/hold_eco.tcl): threshold-voltage swaps that move no cell and change no wire, for setup and then for hold, put on the routed database with the router's patches kept (flow/mcr/route_eco_apply.tcl). On top-34: setup -52.6 to +0.2 ps and hold at FF -27.1 to -18.5 ps by the flow's count, with 34 swaps.
- Lock-up latches on scan hops between distant clock branches (3 on top-34) and buffers at far output ports (80), both through a full run (row C6); sign-off's structure check passes with the latch entry.
- The hand-off views of both levels (`make handoff`, `make handoff-check`): GDS, LEF, Liberty at three corners, netlists with and without power pins, SPEF and the SDC of each mode and corner, with a manifest; built from slice run 8 and top-34, whose read-back passes 20 of 20 items, every setup and hold figure equal to the repository's constraints' (`746bfb1`, runs/top-34.rst).
- The specification's sizes give the built design's counts and where the top's growth lies (row C8). The flow for a new block is described in doc/flow.rst with a configuration template.

Open:

- The top is not signed off. Its latest complete run is top-34; the release run top-36, with the flow of `7fe45b4`, had passed global route (zero overflow without `-allow_congestion`, hold at its estimate -2.94 ps on one scan input after repair) and was in detailed routing when this was written (runs/top-36.rst). Top-34's hold: -10.9 ps at TT on 2 endpoints and -16.3 ps at FF on 315 (TNS -638 ps), scan hops and registers whose clock comes through hang-chain hops that routing made slower than their estimate (runs/top-34.rst). The final stage lists hold cells for its 70 endpoints (by its own estimate 16 would stay below zero, the worst at -2.1 ps), but does not put them in by default: routing them on the whole top took over an hour and 33 GB in a trial, and was stopped by the kernel for memory. Its session, with both corners loaded, also counts 70 misses where sign-off, one corner a session, counts 315. The fix at the cause, hang chains laid along the channels and bands with every buffer on a legal site (a chain hop of 114 um over slice 4 on top-34), is not written.
- Port skew: one port register (`u_completion_merge.g_queue[7].u_queue.count[0]`) lies 62.2 ps from the mean at SS and 68.0 ps at FF after routing, against 47.15 ps (19 on top-33), for the same cause.
- Slew: 217 pins over 320 ps at SS, 67 at TT and 80 at FF after routing, although repair at global route left none at its estimate; no slew round after routing yet.
- Flat timing on the routed top fails: setup -32.9 ps on 5 endpoints from steering into slice 3, hold -16.3 ps at FF in both modes (the top's own misses); the blocks' registers are clocked 18.1 ps after the top's at SS after routing, against +5.2 ps at the tree stage.
- `-allow_congestion` is out of the global route since `1cb8db2` (row C4). Top-34 ran with it, and it did not act there, since no route of the stage ended congested. Top-36's global route ran without it and ended at zero overflow, with M4 and M6 at 0.10; its detailed routing had not ended when this was written. Antenna repair stays skipped: the kit's technology LEF has no antenna rules, and sign-off reports the antenna check as not applicable.
- The layer RC long-net target: 57.2% of the slice's and 40.4% of the top's nets over 10 um lie within 10% at global route, against 90%. Three attempts on the slice missed, the best 76.1%, limited by each net's coupling to its neighbours (signoff/pending).
- The whole design has 213,175 cells against about 193,000 planned, the excess in the top's repair, hold, clock and port buffers (doc/spec.rst, Sizes).
- Time: top-34 took 18 minutes to place, 13 for the tree, 21 for global route, 1 h 29 min for detailed routing and 16 for the final stage, on 4, 4, 5, 12 and 12 threads. On the machine of top-36 the same stages ran slower: the slice took 79 minutes to GDS, the top 29 to place, 20 for the tree, 55 for global route (25 of them hold repair) and 64 for the first of the detailed router's iterations. A clean `make -k -j2 signoff` therefore takes more than the six hours of a working session on such a machine, and has not yet run to its end.
- The top's outline grew from the plan's 495 x 330 um to 503.01 x 335.34 um, because the north band had to go from 15 to 30 um.
- Release 1.0 is not made and `v1.0` is not tagged: the release run of `make -k -j2 signoff` from a clean clone (top-36) had not ended when this was written, `signoff run signoff/mcr.toml --release` has not been run, and the top is not signed off. `signoff run signoff/mcr_slice.toml --release` ends in SIGNOFF PASS (29 passed) on slice run 8 and on the release run's slice (slice run 10).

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
| `make -k -j2 signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own checks; with `-j2` the slice's sign-off runs beside the top's flow, and the checks beside the top's sign-off (each flow stage stays one make job) |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-feed`, `make rc-correlation` | the project's own checks (doc/checks.rst) |
| `make top-port-clocks` | the clock arrival at the top's port registers before routing (TOP_PORT_CLOCKS_STAGE, 4_cts by default) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into build/handoff with a manifest, and their read-back (doc/flow.rst); run on slice run 8 and top-34 |

CI runs `.ci/run`, which calls `make ci`. A clean clone of `407bbfc`, with an empty HOME and an environment holding only PATH, FLOW_HOME and PDK_ROOT, passed it in about 18 minutes beside the slice's detailed routing on 4 threads (ci: 4 passed, 0 failed). The early sign-off of the top reads no `[[allow]]` entry, so the lock-up latch entry does not reach CI.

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
