Implementation flow
===================

The block is built in two levels with OpenROAD-flow-scripts and our own Tcl hooks. The slice ``mcr_slice`` is built first, from synthesis to GDS, and its abstract views are written one corner per session. The top ``mcr`` then reads those views and is built the same way. The Makefile runs each stage of each level as its own target (see the README).

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` writes the views of both levels into one folder, ``build/handoff``, from the routed databases of the flow. ``HANDOFF_mcr_slice_RESULTS`` and ``HANDOFF_mcr_RESULTS`` name the databases' folders and default to ``build/flow`` and ``build/mcr``. The folder is emptied first. A level whose database is missing fails the target, and no manifest is written then. ``HANDOFF_LEVELS=mcr_slice`` hands off the slice alone.

=========================  ================================================================
File                       Contents
=========================  ================================================================
``LEVEL.gds``              the flow's final GDS, copied
``LEVEL.lef``              abstract LEF (``write_abstract_lef -bloat_occupied_layers``)
``LEVEL_slow.lib``         timing model at the slow corner, likewise ``typical`` and ``fast``
``LEVEL.v``                netlist without power pins, taps, fill and decaps
``LEVEL_pg.v``             netlist with power pins and every instance
``LEVEL.spef``             OpenRCX extraction with the kit's rules file
``LEVEL_func.sdc``         constraints of the functional mode, likewise ``shift``
``manifest.txt``           every file with its size, checksum, generator and database
=========================  ================================================================

The manifest also holds the run's name, the commit and whether the checkout had changes.

The kit's rules file has one extraction model, so there is one SPEF, as in the flow's final stage. Each timing model is written in a session that loads only that corner's cells, because a session with several corners gives every view the slow delays. The models use the flow's own constraints with the tree built, as the slice's abstract views do, and the clock ports get no driving cell, because ``write_timing_model`` would add the driver's delay to every arc. The supply pins appear in the models as plain inputs.

Each mode's SDC is the repository's constraints read with ``SIGNOFF_MODE`` set and written back by ``write_sdc``, so it needs neither the sign-off command's SDC procedures nor an environment variable. The port budgets count from the register nearest the mean clock arrival at the slow and fast corners together, and the SDC names that register's clock pin as its reference. ``shift`` holds ``scan_en`` at 1 and uses the 10 ns period.

Every session reads the SPEF again after the constraints. A load set after the SPEF is timed wrongly until the SPEF is read again, and the first timing models got the SDC's 5 fF output load on top of every load in their tables (14 ps more clock-to-output on ``cpl_valid`` at the slow corner).

Read-back check
---------------

``make handoff-check`` reads every view back once and prints one summary line. It fails when a view disagrees with the database, and also when a file, a tool or a figure that it needs is missing. The figures are compared as follows:

- The LEF's size equals the die, and its pins have the database's names and boxes.
- The GDS has one top cell whose extent is the die, and its labels are exactly the database's pin names. KLayout's Python module reads it (``PYTHON_EXE``).
- Each Liberty file has every port of the database with its direction. The mean of its delay tables falls from slow to typical to fast.
- The netlist with power pins links against the kit's and the macros' LEF with as many instances as the database, and none of them has an open supply pin.
- Each mode is timed at the slow, typical and fast corners in three sessions: the database with the repository's constraints, the database with the hand-off SDC, and the hand-off netlist in OpenSTA with the hand-off SDC. All three use the hand-off SPEF. The netlist must give the database's worst setup and hold slack within 1 ps, with the same number of drivers without parasitics, and the hand-off SDC must give the repository's within 1 ps.
- The manifest lists every file, and each file's checksum still matches.

The sessions run side by side on one thread each (``HANDOFF_THREADS``, 4 by default). The slack table is written to ``build/handoff_work/check/summary.txt``. ``make handoff-check-bad`` takes pin ``out_valid`` out of a copy of the slice's LEF and slow Liberty and expects the check to fail on both (``tests/cases/handoff``).

Results on the slice
--------------------

We ran both targets on the routed slice of run slice-7, rebuilt on the current machine. ``make handoff`` took under a minute, and its three timing models equal the slice views that the top reads, byte for byte. ``make handoff-check`` passed 10 of 10 items in 1.5 minutes. Slack in ps:

=====  =======  ==================  =================  ===========  ==================  =================  ===========
Mode   Corner   Setup, repository   Setup, database    Setup, net   Hold, repository    Hold, database     Hold, net
=====  =======  ==================  =================  ===========  ==================  =================  ===========
func   slow     48.36               48.36              48.36        23.59               23.59              23.59
func   typical  144.93              144.94             144.94       14.41               14.41              14.41
func   fast     185.45              184.71             184.71       6.15                6.15               6.15
shift  slow     4732.03             4732.38            4732.38      23.59               23.59              23.59
shift  typical  4803.34             4803.14            4803.14      15.45               15.45              15.45
shift  fast     4839.84             4839.33            4839.33      6.60                6.60               6.60
=====  =======  ==================  =================  ===========  ==================  =================  ===========

The netlist gives the database's slack exactly. The hand-off SDC differs from the repository's constraints by up to 0.74 ps (func, fast), because a session of one corner picks its own reference register while the hand-off SDC keeps the one chosen at both corners. The top has no routed database yet, so its part of both targets was run only up to the missing database, where each fails with the database's path.
