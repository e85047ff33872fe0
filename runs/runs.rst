.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

==========
Run Record
==========

1. Runs
=======

Every run that decided something is listed in the following table. Timing
is from the flow's own reports at the slow corner (1.08 V, 125 C) with ideal
clocks, placement parasitics and 5% derates. Hold is not judged before the
clock tree. Overflow and DRC are not available before global routing. Cell
counts exclude the two SRAMs of each group, and the area column says what it
counts.

===  =========  ==================  ========  ========  =========  ========  ===  =========================  ===================
Run  Level      Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)                 Record
===  =========  ==================  ========  ========  =========  ========  ===  =========================  ===================
r01  spm_group  synthesis, depth 4  n/a       n/a       n/a        n/a       n/a  406,600 (synth, SRAMs in)  queue_depth.rst
r02  spm_group  synthesis, depth 5  n/a       n/a       n/a        n/a       n/a  449,895 (synth, SRAMs in)  queue_depth.rst
r03  spm_group  detailed placement  -1.32     -30.3     not run    not run   n/a  555,561 (SRAMs in)         group_placement.rst
r04  spm_group  detailed placement  -2.51     -269.4    not run    not run   n/a  not recorded               group_placement.rst
r05  spm_group  placement repair    0.00      0.00      not run    not run   n/a  396,094 (cells)            group_placement.rst
r06  spm        global placement    -13.25    -4,213    not run    not run   n/a  699,700 (cells)            top_placement.rst
r07  spm        detailed placement  -8.50     -2,917    not run    not run   n/a  not recorded               top_placement.rst
r08  spm        detailed placement  -3.15     -142.0    not run    not run   n/a  not recorded               top_placement.rst
r09  spm        placement repair    -0.51     -3.55     not run    not run   n/a  not recorded               top_placement.rst
r10  spm        placement repair    -0.41     -1.43     not run    not run   n/a  700,730 (cells)            top_placement.rst
r11  spm_group  routed, GDS         0.00      0.00      0.00       0         0    not recorded               group_route.rst
r12  spm        global route        -0.517    not rec.  0.00       92,310    n/a  not recorded               top_route.rst
r13  spm        detailed placement  -3.127    -1,518    not run    not run   n/a  not recorded               top_route.rst
r14  spm        global route        -2.160    -362      0.00       70,622    n/a  828,001 (cells)            top_route.rst
r15  spm_group  ECO, GDS, sign-off  +0.144    0.00      +0.001     0         0    465,265 (cells)            group_eco.rst
r16  spm        global route        -2.482    -362      0.00       185,839   n/a  not recorded               top_route.rst
r17  spm        global route        -0.07     -0.15     0.00       3,030     n/a  1,029,153 (cells)          top_route.rst
r18  spm        global route        -0.07     -0.15     0.00       1,705     n/a  1,029,153 (cells)          top_route.rst
r19  spm        global route        -0.017    -0.00     0.00       3,555     n/a  not recorded               top_route.rst
r20  spm        routed, GDS         -3.137    not rec.  -2.090     138       n/a  1,036,327 (cells)          top_route.rst
r21  spm        routed, GDS         -2.442    -414.5    -0.353     0         0    1,060,578 (cells)          top_route.rst
r22  spm        ECO, routed, GDS    -0.908    -28.97    -0.002     0         0    1,073,310 (cells)          top_route.rst
r23  spm        ECO, routed, GDS    -0.526    -12.01    -0.052     0         0    1,112,447 (cells)          top_route.rst
r24  spm        ECO trial, GDS      -0.805    -9.62     -0.018     0         n/a  not recorded               top_route.rst
r25  spm        routed, GDS         -2.265    -794.4    -0.389     0         n/a  1,074,983 (cells)          top_route.rst
r26  spm        ECO, routed, GDS    -0.587    -32.87    -0.240     0         n/a  1,091,991 (cells)          top_route.rst
r27  spm        ECO, routed, GDS    -0.440    -11.54    +0.040     0         0    1,095,805 (cells)          top_route.rst
r28  spm        ECO trial, GDS      -0.270    -1.53     +0.040     0         n/a  1,097,913 (cells)          top_route.rst
r29  spm        routed, GDS         -2.025    -898.7    -0.393     0         n/a  1,068,789 (cells)          top_route.rst
r30  spm        ECO, routed, GDS    -0.402    -9.49     +0.055     0         n/a  1,085,915 (cells)          top_route.rst
r31  spm        ECO, GDS, sign-off  +0.089    0.00      +0.051     0         0    1,087,426 (cells)          top_route.rst
r32  both       release, sign-off   +0.089    0.00      +0.051     0         0    1,100,033 (cells)          release.rst
r33  spm        clock tree          not rec.  not rec.  not run    not run   n/a  not recorded               top_clock.rst
r34  spm        global route        not rec.  not rec.  not rec.   377       n/a  not recorded               top_clock.rst
r35  spm        global route        not rec.  not rec.  not rec.   389       n/a  not recorded               top_clock.rst
r36  spm        ECO, four checks    -0.167    -0.17     +0.081     0         0    not recorded               top_clock.rst
r37  spm        ECO, four checks    +0.039    0.00      +0.059     0         0    not recorded               top_clock.rst
r38  spm        ECO, four checks    +0.036    0.00      -0.013     0         0    not recorded               top_clock.rst
r39  spm        ECO trial, 4 chk.   -0.091    -0.55     -0.148     n/a       0    not recorded               top_clock.rst
r40  spm        ECO trial, 4 chk.   +0.120    0.00      -0.148     n/a       0    not recorded               top_clock.rst
r41  spm        ECO, four checks    +0.031    0.00      +0.080     n/a       0    not recorded               top_clock.rst
r42  spm        full sign-off       +0.227    0.00      -0.031     0         0    1,102,200 (sign-off)       top_clock.rst
r43  spm        ECO, four checks    +0.195    0.00      +0.063     0         0    not recorded               top_clock.rst
r44  spm        ECO, four checks    +0.273    0.00      +0.068     0         0    not recorded               band_lanes.rst
r45  both       make signoff, full  +0.273    0.00      +0.068     0         0    1,104,908 (sign-off)       top_clock.rst
r46  spm        ECO trial, 4 chk.   +0.227    0.00      +0.080     n/a       0    not recorded               top_clock.rst
r47  spm        detailed placement  -0.72     n/a       not run    not run   n/a  not recorded               scan_enable.rst
r48  spm        detailed placement  +0.15     n/a       not run    not run   n/a  not recorded               scan_enable.rst
r49  both       every step, full    +0.257    0.00      +0.069     0         0    1,105,688 (sign-off)       scan_enable.rst
r50  both       make signoff, full  +0.257    0.00      +0.069     0         0    1,105,688 (sign-off)       scan_enable.rst
r51  both       steps, full         +0.149    0.00      +0.080     0         0    1,105,314 (sign-off)       antennas.rst
r52  spm        ECO, full sign-off  +0.159    0.00      +0.080     0         0    1,101,020 (sign-off)       top_clock.rst
===  =========  ==================  ========  ========  =========  ========  ===  =========================  ===================

Runs r01 and r02 were made on commit 23092b3 with the queue depth edited in
the package, r03 and r04 on the working tree of commit dc80a7a before and
after the group's local reset release, and r05 on commit 02ec2c4 with the
group core width set from the top's outline (committed as 33aec52). Runs r06 and r07 used a
placeholder abstract of the group (1,050 x 1,051 um) in place of its real
views, so their group-related figures are estimates. Runs r08 to r10 used
the abstract and one-corner timing views of the placed group of r05: r08 on
commit 40105ef, r09 on the same with setup repair after placement, and r10
on commit 5181222. Run r11 took the placed group of r05 (commit 33aec52,
flow unchanged since) through the clock tree, routing and GDS. The views come from a placed group with ideal clocks, so
the top's figures at the group boundary are estimates.

The cell area column is the standard-cell area at detailed placement before
the repair hook. At r10 the top has 44,834 placed cells and each group
19,225, about 121,700 for the block against the estimate of 74,000, of which
4,289 per group and 5,901 at the top are tie cells, one for each flip-flop
without a reset.

The pictures ``spm_place.png`` (r10) and ``spm_group_place.png`` (r05) are
written by ``scripts/layout_image.tcl`` from the placed databases.

Runs r12 to r16 were made on working trees between commits 143254c and
7c40d82, with the RTL of commit 022a03c. Their figures differ
in kind from the earlier rows. For r12 the WNS is the flow's after the
clock tree and repair, and the overflow is global routing's after 20
rounds. For r13 and r14 the WNS and TNS are those after placement repair,
and r14's overflow is after 10 rounds and r16's after 5, when the runs
were stopped; r16's flow changes were not kept. For r15
the timing is the sign-off command's at the slow corner, with fast-corner
hold, on the partition's ECO layout. The hold column of r12, r14 and r16
is the flow's own after hold repair at the clock tree.

Run r17 was made on commits 172d166 to 94e0d75, with the same RTL. Its WNS
and TNS are those of a timing session on the database after the tree's
repair (placement parasitics, propagated clocks, slow corner), its hold
column is the flow's own after hold repair, and its overflow is global
routing's after 15 rounds, which the run kept and passed on to detailed
routing. Its cell area is after the tree, before the antenna diodes. Run
Run r19 was made on the working tree of commit dcc4851 with the band's rows
started 41.58 um from the groups' pin edges (not kept); its WNS is the
flow's after the tree. Run r20 was made on commits 4d159f5 to 28179c1;
its WNS and hold are sign-off's (the layout run on commit 28179c1), and its
DRC column stays n/a because the router's 12,975 violations are counted by
the routing check, not the deck. Run r21 was made on commit 651a62a and r22,
the two rounds of the timing ECO on r21, on commit bafc675; their timing
columns are sign-off's full runs, worst over every mode and corner. Run
r23 is the third round of the ECO on r22, made with the flow that commit
75c8b59 holds (before it was committed), with the same
kind of figures. Run r24 is a
fourth round on r23 with the same flow (target ``eco4/6_final.gds``), whose
timing columns come from sign-off's parasitics, slack, electrical and
clocks checks alone; its routing passed the router with no violation, and
DRC was not run on it.

Runs r25 to r27 were made on the RTL of commit e4ea52b, which changed the
read-data release, from a build folder rebuilt from scratch, the group
included. Run r25 is the routed top on commit b185971, and r26 and r27 the
two ECO rounds on it, with the flow of commits 8e820c1 and e26220b. The
timing columns of r25 and r26 come from sign-off's parasitics, slack,
electrical and clocks checks alone, and those of r27 from its full run;
the cell area is that of the final database without fill and diodes.

Run r28 is a third ECO round on r27 that kept the routing of unchanged
nets, made with the flow of commit 8d08bfe before it was committed; its
timing columns come from sign-off's parasitics, slack, electrical and
clocks checks. Runs r29 to r31 are the top built again from the floorplan
on the synthesis of r25, with the 30 um grid straps and the balanced clock
tree (r29, commit 8d08bfe), and two ECO rounds that keep their routing
(r30 with the flow of commit 8d08bfe, r31 with that of commit 9f26767). The timing columns of r29 and r30 come from the
same four checks, and those of r31 from its full run. The layout picture
``spm_route.png`` was r31's until r44's replaced it, and the clock picture
``spm_clock.png`` is r31's.

Run r32 is the release build: both levels built from an empty build folder
in a clean clone of commit 9a137c8 by one ``make signoff`` (15,846 s on 4
threads for the group and 8 for the top), then ``signoff run --release``
at both levels and ``make handoff``. Its figures equal r31's (the group's
equal r25's): the full runs' reports differ only in a simulation's run
time, and the own checks give the same figures. Its row gives the top's
figures; its area column is sign-off's cell area, which counts fill and
diodes that r31's column leaves out.

Runs r33 to r36 build the top again from global placement on r31's
floorplan and synthesis with the clock plan (Design Specification,
Section 5.6), in build folders of their own, each adding one fix to the last; r33 to r35
were stopped at the tree stage or in global routing, and r36 was routed
and repaired by both ECO rounds. Their figures and causes are in
``top_clock.rst``. r36's timing columns come from sign-off's parasitics,
slack, electrical and clocks checks alone: the setup miss is in capture,
and func's worst setup passes. r33 to r35 ran with earlier forms of the
plan's scripts that the record describes; r36 with those of the commit
that adds the record, before they were put behind the switch. r37 starts
from r36's placed database with the branch feeds and the capture and APB
chains corrected once placed, built with ``CLOCK_PLAN=1``, and its timing
columns come from the same four sign-off checks, all of which passed.
r38 builds the tree again on the same placed database with the lockup
latches read at their active edge and runs both ECO rounds with the skew
step in round 2 (commit 6845cc5). r39 and r40 are trials of that round on
r37's routed database (commits 6f4c869 and 6845cc5), and r41 is one more
such round on r38's routed database; their timing columns come from the
same four checks, their DRC column from the ECO's detailed routing, and
their overflow is not available since the ECO routes globally only the
nets that it changes.

r42 is ``make signoff`` in a clean clone, started from an empty build
folder on commit b3425f4, stopped in its first ECO round and started again
in the same folder on commit c6bb5d2; its columns come from the full
sign-off run (Top-Level Clock Tree at the Group Pins, Section 7). r43 is
the top of commit b3425f4, which makes the clock plan the default,
built in a worktree from synthesis on the release group with ``make
spm-eco``; the project's make did not see the default, so its ECO rounds
ran without the skew step. r44 starts from r43's global placement with the
band repeaters (Band Lanes at Global Route) and runs both ECO rounds with
the skew step. Their timing columns come from sign-off's four checks,
their overflow from the global route before detailed routing and their DRC
column from the last ECO round's detailed routing. r44 also has a full
sign-off run (Band Lanes at Global Route, Section 4). The pictures
``spm_route.png`` and ``spm_clock_plan.png`` show r44 after both ECO
rounds, written by ``scripts/layout_image.tcl``, and equally r45.

r45 is ``make signoff`` from an empty build folder in a clean clone of
commit 276a348 (4 threads for the group, 8 for the top's flow, 4 jobs for
each full sign-off run), which ended with ``signoff: 28 passed, 0 failed`` after 4 h 48 min
(Top-Level Clock Tree at the Group Pins, Section 9). Its row gives the
top's figures from its full sign-off run, the area column sign-off's cell
area. Its databases repeat r44's, and the pictures ``spm_route.png`` and
``spm_clock_plan.png`` written from its final database equal r44's byte
for byte. r46 is a third ECO round, hold alone, on r42's routed database,
made with the flow of commit 8809aba, which main does not hold; its timing
columns come from sign-off's four checks and its DRC column from the
round's detailed routing (Top-Level Clock Tree at the Group Pins, Section
8).

r47 and r48 are trial placements of the top for the scan enable's half
cycle into the test clock generator, with the group's placed views; their
WNS columns are the worst generator endpoint alone, from the scan enable's
falling edge with ideal clocks (Scan Enable into the Test Clock Generator,
Section 3). r49 is the build of that change, every step of ``make
signoff`` run on it; its row gives the top's figures from its full
sign-off run, the area column sign-off's cell area (Section 4 of the same
record).

r50 is ``make signoff`` from an empty build folder in a clean clone of
commit 0d778c8 (4 threads for the group, 8 for the top's flow, 4 jobs for
each full sign-off run), which ended with ``signoff: 28 passed, 0 failed``
after 5 h 39 min (Scan Enable into the Test Clock Generator, Section 5). Its
row gives the top's figures from its full sign-off run, the area column
sign-off's cell area. Its databases repeat r49's byte for byte, and the
pictures ``spm_route.png`` and ``spm_clock_plan.png`` written from its final
database equal r49's.

r51 is the build of commits ff8947b to 74ffd5d from an empty build
folder, with the steps of ``make signoff`` run one by one (4 threads for
the group, 8 for the top's flow, 4 jobs for each full sign-off run). It
adds the group's antenna diodes at its SRAMs and ports, the group ECO's
hold and capacitance steps, and the top's third ECO round (Antenna Diodes
at the Group and SRAM Pins). Its row gives the top's figures from the full
sign-off run on the third round's database, the area column sign-off's
cell area.

r52 is the top's three ECO rounds of commit 5932334 run again on r51's
routed top, with r51's group and its sign-off runs, followed by the top's
full sign-off run (8 jobs) and every own check that reads the top
(Top-Level Clock Tree at the Group Pins, Section 10). Its row gives the
top's figures from that run, the area column sign-off's cell area.

r18 is the global route of r17's database again, on commit 0a828ea, with
diodes only on the group nets longer than 100 um, and shares r17's timing
and area.

The picture ``spm_cts.png`` shows the top after the clock tree of r17 and
``spm_group_route.png`` the partition after the ECO of r15, both written
by ``scripts/layout_image.tcl``.

