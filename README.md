# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** `signoff run` on slice run 7 ends in SIGNOFF PASS, also on its rebuilt layout. The top does not route yet. Its latest floorplan (run top-14: a 30 um north band, no logic in the channels and side margins, the north registers held in the north band) still leaves 35,130 gcell overflows in the congestion probe at placement (runs/top-8.rst, runs/mcr_congestion14.png), so the top has no GDS and no sign-off run. RTL freeze is declared at `730f3ed`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are the flow's own: run top-10 (RTL of `730f3ed`, with part of the floorplan changes of `19d9551`) for the figures after the tree, and run top-14 (RTL of `730f3ed`, flow of `19d9551` before its fix to `flow/mcr/place_pre.tcl`) for those at placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +48.4 ps, hold +6.2 ps at FF, signed off; top: setup -18.4 ps at placement (top-14), -60.7 ps on 4 endpoints after the tree with hold met (top-10), in the flow's estimate | slice-7, top-10, top-14 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000 | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | about 205,000 (8 x 19,240 + 51,195 standard cells after the top's tree, of which 2,087 hold buffers) | slice-7, top-10 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 4.1% after the tree | slice-7, top-10 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2, channels at most 12 um | 503.01 x 335.34 um, channels 11.93 to 11.98 um | top-14 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34% (sign-off); top 0.69% VDD and 0.91% VSS, the flow's own analysis at placement with 31.6 mW per slice | slice-7, top-14 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20 | slice-7 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches | slice-7 |
| Layer RC, mean capacitance error | within 3% at each stage | -0.9%, -1.7%, +9.6% (placement, tree, global route) | slice-6 |
| Layer RC, nets over 10 um within 10% at global route | 90% | 72.5% | slice-6 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top not run | slice-7 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review, of the second review and of a review of the top's floorplan change (rows T1 to T4).
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (eleven runs). RTL freeze is declared at `730f3ed` (doc/spec.rst, RTL freeze), after the crossbar queues stopped holding the flit's reserved bits 31:30. The top's early check finds every endpoint constrained with the slice's typical view.
- The slice, from synthesis to GDS, signed off in full (runs/slice-signoff-3.rst), with its figures recorded in runs/signoff.csv. Its layout rebuilt from the committed scripts passes sign-off again with the same figures.
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`, 23 chains passed on the routed slice and the placed top), four-state simulation (`make four-state`, no unknown control output), IR feed points (`make ir-feed`, passed on top-14's outline), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).
- The cause of the top's global-route overflow up to run top-7: with M7 at the top of its range, the router gave M7 no tracks over the slices. The top's global route now takes M8 into its range with no capacity (flow/mcr/grt_pre.tcl), which took the probe on top-8's placement from 140,973 to 23,105 overflows.

Open:

- The top's routing, GDS and sign-off. Top-14 still overflows at placement (35,130 gcell overflows in the probe). Most of it is horizontal wiring over the slices, hops between repair buffers that were legalized on both sides of a slice, and congestion in the north band and in the channel between the rows (runs/top-8.rst). Top-13 and top-14 held the north registers at the x of `scan_en` on the west edge. `place_pre.tcl` now ignores scan pins and wide nets, but that fix has not been placed and probed yet.
- The south band, finding R7's concern, holds 280 of the 14,301 congested gcells that the probe listed, 65 of them above the keep-out.
- Flat timing has run only with placement parasitics on the top (run top-5), not on a routed top.
- The layer RC correlation fails at global route on the slice (mean +9.6%, 72.5% of long nets within 10%). Fitted values that bring the mean within 3% are not adopted yet, and the long-net limit is out of reach of layer values alone (runs/rc-correlation.rst). The top has not been correlated.
- The whole design has about 205,000 cells against about 193,000 planned, mostly from the top's tree, repair and hold buffers.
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
| `make top-synth` to `make top-final` | the top flow by stage (synth, floorplan, place, cts, route, final), after the slice's views exist |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own checks |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-feed`, `make rc-correlation` | the project's own checks (doc/checks.rst) |

CI runs `.ci/run`, which calls `make ci`. It has not yet run on a clean clone of the commits from `730f3ed` on.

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
