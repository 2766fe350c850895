# Abrasion-MCR

Abrasion-MCR is the multicast remote-store replicator of a mesh training processor's compute tile. A core issues a store of 4 to 8 flits of 32 bytes with a command that names a rectangle of destination tiles. The block sends one copy of the store to every tile in the rectangle through the router's four injection channels, counts the acknowledgments, and returns one completion to the core. It is written in SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts at 1.06 GHz (SS, 0.63 V, 100 C), as two levels: the slice `mcr_slice`, hardened once and placed eight times, and the top `mcr`.

![Slice after routing, run slice-7](runs/mcr_slice_route7.png)

**The slice is signed off; the top is not.** `signoff run` on slice run 7 ends in SIGNOFF PASS, also on its layout rebuilt from the committed scripts on a new machine. The top's floorplan still congests its global route: run top-16 (the floorplan of `19d9551` with the held registers at their own places) left 5,063 gcell overflows in the congestion probe at placement, and its tree met setup and hold at the flow's margins. A routing pass that lets global route end congested (6,993 gcell overflows) and stops detailed routing after one iteration is to give the top a GDS and a whole sign-off run with every miss listed. Its first detailed-routing iteration ended after 66 minutes on 12 threads with 39,661 violations, and the router then went on to a second (`-droute_end_iter 1` ends after iteration 1, not 0), so the top still has no GDS and no sign-off run when this is written (runs/top-15.rst). That iteration also laid 1,139 um of signal wire on M8, which the specification keeps for power (see Open). RTL freeze is declared at `730f3ed`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst and the records beside it). The slice's figures are sign-off's, from slice run 7 (RTL unchanged since `10d2bb0`, flow of `0555cdb`, bench of `66b6786`). The top's are the flow's own, from run top-16 (RTL of `730f3ed`, placed with the flow of `24fa36a` against early views of the slice, tree with the final views and the flow of `ea2092b`, routing pass with the flow of `a307607`), except the outline and IR figures of run top-14, which has the same outline and grid.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS | 0.943 ns | slice: setup +48.4 ps, hold +6.2 ps at FF, signed off; top: setup +10.2 ps and hold +9.7 ps after the tree at the flow's margins of 40 and 10 ps, in the flow's estimate with placement parasitics | slice-7, top-16 |
| Copy flits per 1,000 cycles | at least 3,800 | 4,000 | bench, workload |
| First copy latency | at most 12 cycles | 10 cycles | bench, latency |
| Placed cells, whole design | about 193,000 | about 208,000 (8 x 19,240 + 53,619 logic cells after the top's tree, of which 1,290 hold buffers) | slice-7, top-16 |
| SRAMs | 32 | 32 (4 per slice) | slice-7 |
| SLVT share | at most 35% | slice 11.7%, top 4.7% after the tree | slice-7, top-16 |
| Slice starting utilization | 53% | 57.7% after routing | slice-7 |
| Top outline | 3:2, channels at most 12 um | 503.01 x 335.34 um, channels 11.93 to 11.98 um | top-14 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.34% (sign-off); top 0.69% VDD and 0.91% VSS, the flow's own analysis at placement with 31.6 mW per slice | slice-7, top-14 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20 | slice-7 |
| Coverage | 90% lines and branches | slice 99.3% lines, 99.2% branches | slice-7 |
| Layer RC, mean capacitance error | within 3% at each stage | slice -1.06%, -0.89%, +10.09% (placement, tree, global route) | slice-7 |
| Layer RC, nets over 10 um within 10% at global route | 90% | slice 76.9% | slice-7 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top not run | slice-7 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the integration notes and the review table, with the findings of the architecture review, of the second review and of a review of the top's floorplan change (rows T1 to T4).
- Two Murphi models of the acknowledgment protocol and table pipeline (`make model`), run before the table's RTL.
- The full-size RTL of both levels, with `NUM_SLICES` = 8, and the self-checking bench (eleven runs). RTL freeze is declared at `730f3ed` (doc/spec.rst, RTL freeze), after the crossbar queues stopped holding the flit's reserved bits 31:30. The top's early check finds every endpoint constrained with the slice's typical view.
- The slice, from synthesis to GDS, signed off in full (runs/slice-signoff-3.rst), with its figures recorded in runs/signoff.csv. Its layout, rebuilt from the committed scripts on a new machine on 2026-12-21, gives the same 19,240 cells, 2,260 SLVT cells and +48.36 ps, and passes sign-off again (28 checks, the record check among them).
- The project's own checks, each seen to fail on a broken input under tests/cases: scan shift (`make scan-shift`, 23 chains passed on the routed slice and the placed top), four-state simulation (`make four-state`, no unknown control output), IR feed points (`make ir-feed`, passed on top-14's outline), flat timing (`make flat-timing`), layer RC correlation (`make rc-correlation`) and the floorplan check (doc/checks.rst).
- The north registers at their own places (run top-16): the probe at placement fell from 35,130 to 5,063 gcell overflows and setup is met after the tree.
- The cause of the top's global-route overflow up to run top-7: with M7 at the top of its range, the router gave M7 no tracks over the slices. The top's global route now takes M8 into its range with no capacity (flow/mcr/grt_pre.tcl), which took the probe on top-8's placement from 140,973 to 23,105 overflows.

Open:

- The top's routing, GDS and sign-off. The global router still overflows at about 5,000 to 7,000 gcell overflows on top-16 (5,063 in the probe at placement, 6,993 at the end of the routing stage's global route), in three places: east-west along the channel between the rows, where one buffer feeds the north-edge pins of two or three lower slices; over the slices, where the router gives M7 about a third of its tracks and the drops into the lower row fill them; and east-west over the slices, on the slices' scan nets and on hops between repair buffers. Giving each lower-row pin its own driver in the north band cleared the channel but filled M7 over the slices (65,557 and 75,424 overflows, runs top-17 and top-18), and lifting buffers off the slices, or moving the scan ports to the channel's height, did not help (runs/top-15.rst).
- The top's routing stage is set for a first pass to GDS, not for sign-off: global route ends congested (`-allow_congestion` on every global route of the stage), the tree's root nets lose their non-default rule, repair at global route and antenna repair are skipped, and detailed routing stops after one iteration (flow/mcr/config.mk, flow/mcr/grt_pre.tcl). These settings go once the floorplan routes.
- The top's global-route hook sets the routing layers to M2 to M8 so that M7 keeps its tracks over the slices, and the database keeps that range, so detailed routing, which takes its layers from the database, used M8 for signals (1,139 um on top-16). The detailed-routing stage must be held to M7 before the next run.
- The south band, finding R7's concern, is not clear: top-16's probe lists 811 gcell overflows there, 795 of them above the keep-out, among them nine nets from drivers east of the keep-out to ports west of it.
- Flat timing has run only with placement parasitics on the top (run top-5), not on a routed top.
- The layer RC correlation fails at global route on the slice (run 7: mean +10.09%, 76.9% of long nets within 10%). Fitted values that bring the mean within 3% are not adopted yet, and the long-net limit is out of reach of layer values alone (runs/rc-correlation.rst). The top has not been correlated.
- The whole design has about 208,000 cells against about 193,000 planned, mostly from the top's tree, repair and hold buffers.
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
| `make top-synth` to `make top-final` | the top flow by stage (synth, floorplan, place, cts, route, final), after the slice's views exist |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own checks |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-feed`, `make rc-correlation` | the project's own checks (doc/checks.rst) |

CI runs `.ci/run`, which calls `make ci`. A clean clone of `1e0c445`, with an empty HOME, passed it in 25 minutes (ci: 4 passed, 0 failed). The commits after it change the top's flow, which CI runs only up to synthesis, and documents and records.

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
