Second whole sign-off run of the slice
======================================

``signoff run signoff/mcr_slice.toml -j 4`` ran on the GDS and database of slice run 6, with the configuration and constraints of commit ``5f7ef30``, in which the slice's bench still ran the workload test alone. Run 6 is slice-3 with the scan port buffers and the early input hold margin of commit ``5f7ef30``, synthesized from the RTL of ``10d2bb0`` with Yosys's FSM recoding. The run took 36 minutes and ended in SIGNOFF FAIL with 22 checks passed.

==========================================  =====================================================================
Checks                                      Result
==========================================  =====================================================================
slack                                       pass: setup +1.8 ps at SS, hold +4.1 ps at FF, both in ``func``
electrical                                  pass: every port now has a buffer
drc, lvs, equiv, routing, crossings         pass
power, ir                                   pass: 31.6 mW, of which 25.8 mW in the SRAMs; drop 0.34% (limit 0.5%)
gatesim, bench, design, structure, grid     pass
clocks, sdc, constrained, exceptions        pass
coverage                                    fail: 89.9% of branches (bar 90%), from the workload test alone
mutants                                     fail: 18 of 30 and 8 of 20, from the workload test alone
rtl                                         open: the same 18 copy-generator registers as in the first run
record                                      open: runs/signoff.csv has no row yet
==========================================  =====================================================================

The slack and electrical checks had been pending since the first run, and both rows left signoff/pending, because sign-off reports a pending row under which nothing fails.

Coverage and mutants fail because the slice's design description ran only the workload test. It has run the whole bench since ``90af6b7``; at the top, the same bench gives 98.1% of branches and 27 of 30 mutants.

Cause of the rtl miss
---------------------

The points file lists the next states of ``u_copy_generator.next_valid``, ``next_x``, ``next_y``, ``walk_done``, ``walk_x``, ``walk_y`` and ``walk_phase``, and one register that the RTL does not have, ``u_copy_generator.walk_phase[2]``. Yosys's FSM pass had recoded the two-bit walk phase, which has no reset and is loaded only with constants, into three bits. Every listed register depends on that phase. A floorplan synthesized with ``-nofsm`` passed the rtl check in 292 s (296 of 8,703 compare points, the payload macro's write data, rest on random cycles). Both levels synthesize with ``-nofsm`` from ``0555cdb``, and slice run 7 carries it.
