Runs
====

Each row is one run of a level's flow at 0.943 ns. Slack is at the slow corner in functional mode, in ps. Placed figures use the flow's placement parasitics, routed figures the flow's own extraction. A dash means the stage was not reached. Records of the runs that decided something are beside this file.

=========  ===========  ========  ==============  ========  =======  =========  =========  ======  =======================  ==========================
Run        Level        RTL       Stage reached   WNS       TNS      Hold WNS   Overflow   DRC     Cells (area)             Record
=========  ===========  ========  ==============  ========  =======  =========  =========  ======  =======================  ==========================
slice-1    mcr_slice    early     GDS             -16.2     -311     met        --         --      16,319 synthesized       first-synthesis.rst
slice-2    mcr_slice    10d2bb0   GDS             -43.5     -3,369   +24.4      0          0       18,504 (6,060 um2)       slice-2.rst
slice-3    mcr_slice    10d2bb0   GDS             met       0        +0.5       0          0       18,294 (6,045 um2)       slice-2.rst
slice-6    mcr_slice    10d2bb0   GDS             +1.8      0        +4.1       0          0       19,275 (6,066 um2)       slice-signoff-2.rst
slice-7    mcr_slice    10d2bb0   GDS             +48.4     0        +6.2       0          0       19,240 (6,065 um2)       slice-signoff-3.rst
slice-8    mcr_slice    10d2bb0   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       rc-correlation.rst
slice-9    mcr_slice    10d2bb0   detailed route  +68.1     0        +5.8       0          0       19,015 (6,048 um2)       rc-correlation.rst
top-1      mcr          early     placement       -35.2     -818     -0.2       --         --      38,086 synthesized       first-synthesis.rst
top-2      mcr          10d2bb0   placement       -61.7     -440     -0.1       --         --      42,763 (7,587 um2)       top-2.rst
top-3      mcr          14ae0c1   placement       -126.8    -1,520   +1.2       --         --      37,754 synthesized       top-2.rst
top-4      mcr          10d2bb0   placement       +3.4      0        -26.1      --         --      42,385 (7,565 um2)       top-2.rst
top-5      mcr          c299145   clock tree      +12.0     --       -197.4     --         --      58,106 after the tree    top-5.rst
top-6      mcr          36eeb74   clock tree      --        --       -196.9     --         --      stopped in hold repair   top-5.rst
top-7      mcr          36eeb74   clock tree      +32.0     0        +8.7       --         --      55,111 after the tree    top-5.rst
top-8      mcr          730f3ed   clock tree      -187.6    -5,963   +10.0      23,105     --      60,553 after the tree    top-8.rst
top-10     mcr          730f3ed   clock tree      -60.7     -94      +10.0      185,722    --      60,759 after the tree    top-8.rst
top-11     mcr          730f3ed   placement       -96.1     -5,713   -17.9      40,646     --      60,594 placed            top-8.rst
top-12     mcr          730f3ed   placement       -21.2     -348     -17.0      46,500     --      59,862 placed            top-8.rst
top-13     mcr          730f3ed   placement       -134.5    -1,034   -17.6      53,000     --      60,466 placed            top-8.rst
top-14     mcr          730f3ed   placement       -18.4     -61      -17.2      35,130     --      60,910 placed            top-8.rst
top-15     mcr          730f3ed   placement       -0.2      -0.2     +0.3       6,095      --      59,765 placed            top-15.rst
top-16     mcr          730f3ed   detailed route  +10.2     0        +9.7       5,063      39,661  63,256 after the tree    top-15.rst
top-17     mcr          730f3ed   placement       +6.1      0        +0.1       65,557     --      61,804 placed            top-15.rst
top-18     mcr          730f3ed   placement       -4.0      -9       -17.3      75,424     --      61,851 placed            top-15.rst
top-19     mcr          730f3ed   placement       -5.3      -5       -17.2      5,079      --      59,898 placed            top-15.rst
top-20     mcr          730f3ed   GDS, sign-off   -135.5    -10,693  -70.7      3,024      7,492   63,256 after the tree    top-20.rst
top-21     mcr          730f3ed   global route    -252.9    -37,539  --         20         --      63,256 after the tree    top-20.rst
top-22     mcr          730f3ed   global route    -163.8    -672     -158.9     20         --      53,619 logic, tree       top-22.rst
top-23     mcr          730f3ed   global route    -25.5     -106     -69.2      9          --      56,715 logic, tree       top-22.rst
top-24     mcr          730f3ed   global route    +40.2     0        +10.0      11         --      53,074 logic, tree       top-22.rst
top-25     mcr          730f3ed   global route    +22.3     0        -22.2      8          --      53,250 logic, GRT        top-25.rst
top-26     mcr          730f3ed   clock tree      --        --       --         --         --      --                       top-25.rst
top-27     mcr          730f3ed   clock tree      +40.6     0        +9.95      --         --      --                       top-25.rst
top-28     mcr          730f3ed   clock tree      --        --       --         --         --      stopped                  top-25.rst
top-29     mcr          730f3ed   clock tree      --        --       --         --         --      --                       top-25.rst
top-30     mcr          730f3ed   clock tree      +39.3     0        +10.0      --         --      52,531 logic, tree       top-25.rst
top-31     mcr          730f3ed   global route    +6.2      0        +6.8       35         --      53,914 logic, GRT        top-25.rst
top-32     mcr          730f3ed   clock tree      +39.6     0        +10.0      19         --      53,174 logic, tree       top-32.rst
top-33     mcr          730f3ed   global route    +35.8     0        -12.9      17         --      54,098 logic, GRT        top-32.rst
top-34a    mcr          730f3ed   clock tree      -646.7    --       --         --         --      stopped in the tree      top-34.rst
top-34     mcr          730f3ed   GDS             +0.2      0        -16.3      0          0       54,183 logic, routed     top-34.rst
top-35a    mcr          730f3ed   GDS (final)     +0.2      0        -16.3      --         --      top-34's, final again    top-36.rst
top-35b    mcr          730f3ed   clock tree      +39.9     0        +9.93      --         --      54,934 logic, tree       top-36.rst
top-35c    mcr          730f3ed   clock tree      +28.2     0        -17.8      --         --      54,730 logic, tree       top-36.rst
top-35d    mcr          730f3ed   clock tree      +12.3     0        +9.90      10         --      54,936 logic, tree       top-36.rst
top-35e    mcr          730f3ed   global route    --        --       -2.94      0          --      stopped in hold repair   top-36.rst
slice-10   mcr_slice    730f3ed   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       top-36.rst
top-36     mcr          730f3ed   detailed route  met       0        -2.94      0          --      lost in routing          top-36.rst
slice-11   mcr_slice    730f3ed   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       top-37.rst
top-37     mcr          730f3ed   GDS             -13.6     -13.6    -0.5       0          0       56,409 logic, routed     top-37.rst
top-37w    mcr          730f3ed   global route    --        --       --         0          --      stopped in repair        top-37.rst
top-37r    mcr          730f3ed   global route    met       0        +2.30      0          --      56,146 logic, GRT        top-37.rst
slice-12   mcr_slice    730f3ed   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       top-38.rst
top-38     mcr          730f3ed   clock tree      +12.3     0        +9.90      --         --      54,939 logic, tree       top-38.rst
top-38b    mcr          730f3ed   global route    +43.8     0        +0.27      0          --      60,145 logic, GRT        top-38.rst
top-38c    mcr          730f3ed   clock tree      +2.6      0        -18.0      --         --      58,175 logic, tree       top-38.rst
slice-13   mcr_slice    10d2bb0   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       top-40.rst
top-39     mcr          74741ca   global route    +40.5     0        -0.2       0          --      58,814 after repair      top-40.rst
top-40     mcr          661bb91   global route    +27.3     0        +5.1       0          --      59,460 after repair      top-40.rst
slice-14   mcr_slice    10d2bb0   GDS             +55.6     0        +8.3       0          0       19,874 (6,110 um2)       top-41.rst
top-41     mcr          661bb91   GDS             +0.5      0        +0.1       0          1       59,018 after routing     top-41.rst
=========  ===========  ========  ==============  ========  =======  =========  =========  ======  =======================  ==========================

"early" marks runs made on the RTL before it was committed, which differs from ``10d2bb0`` in the slice's acknowledgment table and a few small fixes. Slice-1 and top-1 serve only the first cell counts.

Hold at placement is with ideal clocks. Slice-2's hold is after the clock tree and repair, at the slow corner; at the fast corner its setup is met and its worst hold slack is +4.4 ps.

Top-3 ran with the completion-queue change of commit ``14ae0c1`` and with flow edits of the top (bands and constraints) that were not committed, so it is not a clean comparison with top-2. It showed the change did not shorten the path, and the change was taken back in ``806f22d``.

Slice-3 is slice-2 with setup repaired to an 80 ps margin at the clock tree and global route (commit ``452439b``). In the flow's own extraction its worst setup slack is +38.3 ps, and its worst hold path, at the fast corner into a payload macro's write data, has +0.5 ps, while the flow's count reports one hold violation. It has not been through sign-off.

Top-1 to top-3 placed the top against an abstract of the slice written by hand for the top's flow, not against views of the routed slice. Top-4 is the first run against slice-3's own LEF and Liberty, with the flow of commit ``8d16ecf``, which adds setup repair after detailed placement. Before that repair it missed by 54.0 ps on 34 endpoints; after it, WNS is +3.4 ps and TNS 0 at the slow corner. Its hold figure is with ideal clocks, where the slices' clock insertion shows as misses that the tree removes. The worst paths still start at ``core_cpl_ready`` (+3.4, +6.3 and +9.6 ps), so the register at the north edge stays the next RTL fix.

Top-34a is the repair's starting slack at the tree stage with the slice's layer RC, before it was stopped. Top-34's WNS is the final stage's after its swaps (sign-off's setup is met at every corner), its hold WNS sign-off's at FF, and its DRC column the detailed router's count.

Slice-6 and slice-7 figures are sign-off's (SS setup, FF hold), not the flow's. Slice-7 passes sign-off in full, and ``signoff run --record`` wrote its figures to signoff.csv beside this file.

Slice-8 is slice-7's flow with the layer RC that ``make rc-correlation`` fitted to slice-7, given on make's command line. Its figures are sign-off's as well. Sign-off passes every check but the record, because its routed wire is 2.5% longer than slice-7's recorded length. Slice-9 is slice-7's tree routed again with M2's global-route layer adjustment at 0.6, a test of the long-net estimate. Its figures are the flow's final report, and it had no sign-off.

Top-5 reads slice-6's views, top-6 and top-7 slice-7's. Their figures after the tree are the flow's, with propagated clocks and placement parasitics, hold at the fast corner. Top-5's global route was stopped while it still removed overflow, once top-7 had shown the cause of its hold buffers.

From top-8 on, the overflow column is the congestion probe's total on the placed database (global route with three extra iterations), not a full global route. Top-8's probe ran before and after the change of the global router's layer range (140,973 and 23,105), and every later run has the new range. Hold at placement is with ideal clocks, after the tree at the fast corner with the flow's margin of 10 ps. Top-11 ran with a 40 um north band from a local copy of the geometry, as a bracket for top-12's 30 um, and that copy is not committed. Top-14 is the floorplan of ``19d9551``, without that commit's fix to the held registers' x, and its WNS is the first with the 320 ps transition limit. Top-15 to top-17 read early views of the slice written from its placed database, so their slack figures are estimates. Top-16's slack and hold are after its tree with the final views; its DRC column is the detailed router's count after its first iteration on a global route that ended with 6,993 overflows; the run had not reached a GDS when this table was written.

Top-20 and top-21 are top-16's tree database routed again with the slice master as CLASS RING during global route (``9d6f291``). Their overflow column is the routing stage's own global route (3 and 30 extra iterations), not the probe. Top-20's slack and hold are sign-off's (SS), its DRC column the detailed router's count after two iterations. Top-21's WNS and TNS are the flow's estimate at global route, without repair.

Top-22 is top-21's routing stage again with repair at global route (``4146803``), top-23 a new placement with the corridor above the keep-out free of cells (``6c5ed32``), its tree and the same routing stage. Their WNS and TNS are the flow's at global route after its setup repair, with global-route parasitics; their hold column is the worst hold slack found before the hold repair at global route. Top-22 was stopped in that hold repair. Top-24 is top-23's placement with the tree of ``1218944``; its slack and hold are the flow's after the tree with placement parasitics, its overflow that of its routing stage's global route. Their cells column counts logic cells after the tree, without taps.

Top-25 to top-30 are top-24's placement with the trees of runs/top-25.rst, on a machine since replaced. Top-25's slack is the flow's at global route after its repair, and its hold column the worst hold slack after the hold repair at global route (-71.7 ps before it). Top-27 and top-30 give the flow's figures after the tree. Top-31 is the whole top rebuilt from the committed flow of ``f3f527a`` on a new machine (synthesis, floorplan, placement and tree on 4 threads), against the slice rebuilt there, which passed sign-off again; its tree stage repeats top-30's figures exactly (balance +8.2 ps at SS, setup +39.3 ps, hold +10.0 ps, 2,036 hold buffers, 52,531 cells). Its row gives the flow's figures after repair at global route on 12 threads.

Top-32 is top-31's placement with the tree of ``c1ff9cc`` (chains of the top's registers with a buffer every 30 um); its slack is the flow's after the tree, its overflow its first global route on 5 threads, stopped there. Top-33 is the same tree with the tree's rule kept through global route; its slack and hold are the flow's at global route after repair, and its detailed routing had started at the time of writing.

Top-35a to top-35e ran on copies of top-34's databases on a machine that was later replaced (runs/top-36.rst). Top-35a is top-34's routed database through the final stage again with the SPEF read at every corner; its hold is at FF after the stage's swaps. Top-35b to top-35d are top-34's placement with new tree stages (slack and hold the flow's after the tree); top-35d's overflow is its global route's with M4 and M6 at 0.15. Top-35e is top-35d's tree through global route with M4 and M6 at 0.10: zero overflow, and its hold column the repair's worst when the machine was replaced.

Slice-10 and top-36 are the release run, ``make -k -j2 signoff`` from a clean clone into an empty build folder (runs/top-36.rst). Slice-10's database is slice-8's bit for bit, and its figures are sign-off's. Top-36's slack and hold are the flow's at global route after repair (setup met at the 40 ps margin), and its detailed routing had reached 7,497 violations after two of its iterations (top-34: 6,223) when the row was written. The machine was replaced during that routing, and the run's build folder went with it.

Slice-11 and top-37 are the release run again, ``make -k -j2 signoff`` from a clean clone of ``98529b4`` into an empty build folder on a new machine (runs/top-37.rst). Slice-11's database is slice-8's bit for bit. Top-37's row gives sign-off's figures: setup at SS, hold at FF, zero router violations, and sign-off's DRC on its 347 windows. Top-37w and top-37r are its tree database through the global-route stage again, with a wire length limit in the stage's repair (stopped after 35 minutes) and with the resistance-aware global router (hold the repair's worst after it); neither was routed.

Slice-12, top-38 and top-38b ran on 2026-12-24 on a new machine, the slice from ``33ccc27`` and signed off again (its database is slice-8's bit for bit), the top's tree stages from ``e9225e1`` (top-38, the trunk nets' registers moved) and ``de1d2b1`` (top-38b, also the tree stage's slew repair with the wire capacitance times 1.5) on the same placement. Top-38's slack and hold are the flow's after the tree with placement parasitics, and its global route, with the global-route form of the slew repair, was stopped in that repair. Top-38b's are the flow's at global route after repair (its tree stage: +2.6 ps and -18.0 ps, 58,836 cells), its hold column the repair's worst. Top-38c is top-38b's tree stage with the nets under 100 um held during the slew repair (``36cbf4e``), figures after the tree (runs/top-38.rst).

Slice-13, top-39 and top-40 ran on 2026-12-24 on a new machine with an empty build folder (runs/top-40.rst). Slice-13's database is slice-8's bit for bit and its figures are sign-off's. Top-39 (the first form of the register ring's reset mend) and top-40 (the second) give the flow's figures at global route after repair, with the flow of ``5b00fe6``.

Slice-14 and top-41 ran on 2026-12-25 on a new machine with an empty build folder (runs/top-41.rst). Slice-14's database is slice-8's bit for bit and its figures are sign-off's. Top-41 is the RTL of top-40 with the flow of ``551d4c0`` (a synchronizer's two stages kept together in the scan chain, no lock-up latch beside a register's own data path); its row gives sign-off's figures (setup at SS, hold at FF, the router's one violation); at global route it had setup +48.6 ps and hold +5.3 ps.
