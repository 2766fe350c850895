Top runs 25 to 31: the slices balanced against the top's tree (review row C1)
===============================================================================

Runs top-25 to top-30 built the tree again on top-24's placement (same database, 4 threads), each in its own work folder, with the scripts that became commit ``f3f527a``. Their databases and logs were on a machine that has since been replaced; the figures below were read from their logs and from ``make top-port-clocks`` at the time. Run top-31 is the whole top rebuilt from the committed scripts on the new machine (see its section).

Diagnosis on top-24's tree
--------------------------

``make top-port-clocks`` (with the balance section of ``flow/mcr/port_clocks.tcl``) on top-24's tree, one corner a session, placement parasitics:

==========  =====================  ============================  ====================
Corner      Top registers, mean    Slices' registers less top    Per slice
==========  =====================  ============================  ====================
slow        631.1 ps               -31.7 ps                      -69.9 to -6.2 ps
fast        387.6 ps               -15.4 ps                      --
==========  =====================  ============================  ====================

The slices' register mean is the arrival at the slice's clock pin plus the slice's own mean tree delay over its 2,636 register and SRAM clock pins, taken from the routed slice by ``flow/mcr_slice/tree_mean.tcl``: 234.1 ps at SS (least 203.8, most 281.5) and 134.5 ps at FF (119.3, 173.6).

Did the tree builder read the slice view's clock paths? It did not balance to them. The tree builder put the eight slices and the 70 clock gates on one "macro" tree, and its latency balancer (CTS-0033) inserted 75 delay buffers to bring that tree to the register tree's insertion. It takes a hard macro's insertion from the Liberty view's clock-to-register arcs as (rise + fall) / 2 of the largest arcs, 258.4 ps at SS, against a register mean of 234.1 ps inside the slice; the view gives only a least of 173.6 ps and a most of 248.7 ps on its rising clock arcs. The slices were therefore hung about 24 ps early before any other effect, and the macro tree's clustering put each slice beside clock gates whose own groups sit at different depths, which spread the slices from -69.9 to -6.2 ps.

Why the top's tree is about 600 ps deep (clock path report at SS on top-24's tree, ungated register):

- the port and its long wire to the first buffer, 41.7 ps;
- five delay buffers, about 140 ps, added by the latency balancer so that the register tree waits for the macro tree (slices and clock gates);
- the register tree's H-tree, 8 buffer levels of 33 to 42 ps each, spread over the 503 um die;
- a long-wire buffer and the leaf, up to 79 ps.

A gated register goes root, one H-tree level, the latency balancer's delay buffers, a leaf, a delay buffer, the clock gate, and 2 to 3 levels below the gate. The 70 gates (32 crossbar queue entries of 288 registers, 4 injection channels of 286, 32 completion-merge entries of 14, steering's data 256 and command 64) clock 11,128 registers between them; 919 registers are ungated.

Fix
---

- ``flow/mcr/cts_pre.tcl`` takes the eight slice clock pins off the clock net before the tree builder runs, so that its macro tree holds only the clock gates.
- ``flow/mcr/slice_clocks.tcl``, sourced by ``flow/mcr/cts_post.tcl`` before the timing repair, first brings each clock gate's group, and the ungated registers, to within 14 ps early and 20 ps late of the mean of all top registers (a BUFx4 at a gate's clock pin when early, one of the latency balancer's delay buffers bypassed when late, ungated registers hung on an earlier tree net when late). It then hangs each slice on the latest ungated tree net whose estimated arrival plus a chain of BUFx12 every 60 um leaves the slice's registers 25 ps early, and trims each slice with BUFx4 at its pin to within 10 ps early and 15 ps late.
- ``make top-port-clocks`` now reports the balance and fails outside 10 ps, or with a port register outside the window; ``tests/cases/port_clocks`` holds a tree file of the wrong corner and one 100 ps too long, which it must fail on.

Figures after the tree
----------------------

Top-24's placement, the flow's figures after the tree and its repair (setup at SS, hold at FF with the 10 ps margin), port registers against their own mean at SS:

========  ====================  ==================  ===================  =========  ========  ============  ========
Run       Balance slow / fast   Port regs outside   Hold buffers, tree   Setup      Hold      Cells         Note
========  ====================  ==================  ===================  =========  ========  ============  ========
top-24    -31.7 / -15.4 ps      83 of 1,639         --                   +40.2      +10.0     53,074        before
top-25    -2.0 / -0.0 ps        61                  1,677                +39.8      +10.0     52,203        slices and gates
top-26    --                    65                  3,075                --         --        --            shared bypass, 173 ungated seen
top-27    --                    21                  1,577                +40.6      +9.95     --            466 ungated
top-28    -10.5 ps (slow)       0 before repair     --                   --         --        --            snapshot test, stopped
top-29    -20.6 ps (slow)       --                  --                   --         --        --            slices oscillated
top-30    +8.2 ps (slow)        not measured        2,036                +39.3      +10.0     52,531        two-phase, committed
========  ====================  ==================  ===================  =========  ========  ============  ========

Top-25 per slice: -9.1 to +14.5 ps at SS, -19.8 to +14.6 ps at FF; top registers 5 to 95% 606 to 643 ps at SS. Its 61 port registers outside the window were all leaves of the ungated register tree, 664 to 743 ps late, which top-27 and top-28 went after. Top-28's full tree stage stopped on a script fault (an instance name that did not survive the round trip through the timer), fixed by working on odb objects in top-29. Top-29 trimmed and re-hung the slices in one loop, and they oscillated; top-30 does the top's own groups first and the slices second. Top-30's gate groups lie from 620.2 to 696.7 ps at SS.

Global route of top-25
----------------------

Top-25's tree went through the routing stage's global route and its repair (4 threads, 2 h 37 min, of which 84 minutes of hold repair):

- 8 gcell overflows (M6 4, M7 4), still with ``-allow_congestion``; repair_design added 146 buffers;
- setup +22.3 ps after repair at global route (1,012 endpoints before, 1,355 cells resized);
- hold: 768 endpoints at -71.7 ps, TNS -2.29 ns, before repair (worst ``u_steering.hold[0]/D``), against 2,048 endpoints at -133.8 ps, TNS -10.8 ns on top-24's tree; after repair -22.2 ps, TNS -26.8 ps (``u_steering.u_choice.priority_mask[2]/SI``), with 12 hold buffers;
- 53,250 cells, SLVT 6.3%.

C1 is therefore met at the tree stage at both corners on top-25 and at SS on top-30, and not yet shown after routing.

Run top-31: the top rebuilt from the committed flow
---------------------------------------------------

The machine was replaced, so the slice and the top were built again from ``f3f527a``: the slice to GDS on 8 threads (its sign-off passed again, 29 checks, setup +48.36 ps, hold +6.15 ps, die 11,044 um2), the top's synthesis, floorplan, placement and tree on 4 threads. The tree stage repeats top-30's figures exactly. ``make top-port-clocks`` on its tree, one corner a session:

==========  ====================  ============================  =====================  ===================================
Corner      Top registers, mean   Slices less top (per slice)   Port regs outside      Port registers, least to most
==========  ====================  ============================  =====================  ===================================
slow        634.3 ps              +8.0 ps (-4.9 to +18.9)       0 of 1,641             606.5 to 653.0 ps, mean 633.3 ps
fast        375.0 ps              +8.0 ps (-6.7 to +17.1)       2 of 1,641             356.9 to 423.8 ps, mean 374.7 ps
==========  ====================  ============================  =====================  ===================================

The balance is met at both corners. At SS every port register has at least 20 ps to spare in the window. At FF two of the acknowledgment demux's ``slice_ack_valid`` registers are late (423.8 ps, 49.1 ps after the mean), so the check fails there, and the fast corner is not yet part of the script's trim. ``tests/cases/port_clocks/run.sh`` passed: the check failed on both bad inputs with the expected messages.

Top-31's global route on 12 threads (the routing stage's thread count) ended at 35 gcell overflows (M6 29, M4 6), against top-25's 8 on 4 threads; they were not located. repair_design added 199 buffers on 142 nets. Setup repair at global route started from 626 endpoints and ended at +6.2 ps against its 40 ps target, with 958 cells resized. Hold repair started from 839 endpoints at -94.9 ps, TNS -5.02 ns (worst a scan input in steering's credit table), against top-25's -71.7 ps and -2.29 ns, and ended after 65 minutes at +6.8 ps, TNS 0, with 5 hold buffers (worst ``u_crossbar.g_queue[1].u_queue.g_entry[1].flit[276]/D``). The stage took 1 h 49 min and left 53,914 cells, SLVT 4.7%. Detailed routing was not started: the overflows come first (C4).
