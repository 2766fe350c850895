# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** `signoff run` on slice run 7 ends in SIGNOFF PASS. The top has its clock tree (run top-7) but does not route: its global route overflows over the slices and in the channel between the two rows (runs/top-5.rst, runs/mcr_congestion7.png), so it has no GDS and no sign-off run.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are the flow's own, from run top-7 (RTL of `36eeb74`, flow of `053e905`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +48.4 ps, hold +6.2 ps at FF, signed off; top: setup +32.0 ps and hold +8.7 ps after its tree, in the flow's estimate | slice-7, top-7 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000 | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | about 209,000 (8 x 19,240 + 55,111 after the top's tree, of which 2,738 hold buffers) | slice-7, top-7 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 3.5% | slice-7, top-7 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2 | 480.3 x 320.2 um | top-7 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34% (sign-off); top 1.04%, the flow's own analysis at placement with 31.6 mW per slice | slice-7, top-5 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20 | slice-7 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches | slice-7 |
| Layer RC, mean capacitance error | within 3% at each stage | -0.9%, -1.7%, +9.6% (placement, tree, global route) | slice-6 |
| Layer RC, nets over 10 um within 10% at global route | 90% | 72.5% | slice-6 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top not run | slice-7 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review and of the second review.
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (eleven runs).
- The slice, from synthesis to GDS, signed off in full (runs/slice-signoff-3.rst), with its figures recorded in runs/signoff.csv.
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`, 23 chains passed on the routed slice and the placed top), four-state simulation (`make four-state`, no unknown control output), IR feed points (`make ir-feed`), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).

Open:

- The top's routing, GDS and sign-off. Run top-7 met setup and hold after its tree, but its clock gates' branches are still clocked apart from the free registers, which cost 2,738 hold buffers, and its global route overflows (145,903 gcell overflows, most on M3 and M2, M7 at 3.6% of its tracks). The south band, finding R7's concern, holds 7 of the 20,000 congested gcells that the router listed. The broadcast bus and the upper row's copy outputs have no horizontal room between the rows, and the next floorplan has to give them vertical paths on M7 (runs/top-5.rst).
- The top's crossbar queues still hold the flit bits 30 and 31 that the slices drive 0, which leaves 64 endpoints unconstrained with a typical slice view, the same fault as the completion bits fixed in `c299145`.
- Flat timing has run only with placement parasitics on the top (hold -197.6 ps on run top-5, before the scan order fix), not on a routed top.
- The layer RC correlation fails at global route on the slice (mean +9.6%, 72.5% of long nets within 10%). Fitted values that bring the mean within 3% are not adopted yet, and the long-net limit is out of reach of layer values alone (runs/rc-correlation.rst). The top has not been correlated.
- RTL freeze has not been declared: the crossbar queues' reserved bits need an RTL change, and the top's routed timing may still call for one at the completion port.
- The whole design has about 209,000 cells against about 193,000 planned, mostly from the top's clock tree and hold buffers.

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

CI runs `.ci/run`, which calls `make ci`.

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
