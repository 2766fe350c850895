Slice run 7 and its sign-off
============================

Slice run 7 is run 6 synthesized with ``-nofsm`` (commit ``0555cdb``), from the same RTL (the slice's RTL has not changed since ``10d2bb0``) and the same floorplan, margins and constraints (``5f7ef30``). ``signoff run signoff/mcr_slice.toml -D work=build/flow7 -j 4 --record`` ran on its GDS and database with the bench of ``66b6786`` and ended in **SIGNOFF PASS**, 27 checks passed and the rest not applicable. It took 28 minutes. The run wrote runs/signoff.csv, the figures that the record check holds later runs to.

=================================  ====================  ====================
Figure                             Run 6 (first run)     Run 7
=================================  ====================  ====================
Synthesized cells                  16,309                16,218
Placed cells                       19,275                19,240
SLVT share                         11.6%                 11.7%
Setup slack, SS, ``func``          +1.8 ps               +48.4 ps
Hold slack, FF                     +4.1 ps               +6.2 ps
Clock latency and skew             225 ps, 60 ps         228 ps, 59 ps
Power (SRAMs 25.8 mW)              31.6 mW               31.6 mW
Static IR drop                     0.34%                 0.34%
Branch coverage                    89.9% (one test)      99.2%
Mutants, all and control           18/30, 8/20           27/30, 17/20
rtl                                18 registers differ   pass
=================================  ====================  ====================

Run 6's figures are from runs/slice-signoff-2.rst. Setup improved by 47 ps without any change to the margins, which we take as the spread between two syntheses rather than an effect of ``-nofsm`` itself.

Three mutants survive, above the bar of 26 of 30. We could not find a test from the specification that catches them, and read each in the RTL:

- ``mcr_clock_gate.sv:9``, the check stage's clock gate held open. Every register behind it is read only while ``check_valid`` is 1, which is exactly when the gate was open at the edge that loaded them, so holding it open changes only power.
- ``mcr_copy_generator.sv:130``, halting into WAIT instead of HALT. After a halt no read is in flight, and WAIT leaves only with ``fetch_ready``, which needs a read, so the generator never reads again, as in HALT.
- ``mcr_done_queue.sv:87``, one slot of the round-robin mask lost. Only the order in which completed IDs leave one slice changes, and the interface leaves that order free.

A lockstep simulation of each mutant beside the real slice, outside the repository, gave no differing output in any of the eleven runs. These are arguments from reading and simulation, not proofs.

The ``rc_correlation`` check has not been run on run 7; its figures are from run 6 (runs/rc-correlation.rst).

Run 7's databases were later deleted from the build folder, when a make of the slice's views restarted placement after the stage scripts had changed. Rebuilt from its floorplan with the committed stage scripts of ``bb8a836``, the slice came out with the same 19,240 cells, the same 2,260 SLVT cells and the same +48.36 ps of worst setup slack in the flow's final report. ``signoff run signoff/mcr_slice.toml -D work=build/flow7 -j 4`` on the rebuilt layout ended in **SIGNOFF PASS** again, 28 checks passed (the record check against runs/signoff.csv among them), with the same figures::

    figures: ... setup_slack_ns=0.048362 hold_slack_ns=0.006154 power_mw=31.593 ...
    SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top is built on this layout and its views.
