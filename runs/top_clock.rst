.. ============================================================================
.. top_clock.rst  The top's clock tree at the group pins, runs r33 to r41
.. ============================================================================

======================================
Top-Level Clock Tree at the Group Pins
======================================

1. The violation
================

The project's group-pin skew check (``make clock-tree-top``) holds the
registers on both sides of each group's pins within 0.3 ns of their mean,
in func and capture, at slow and fast. On r31, and again on the release
build r32, it failed at every group; at G3 in func at slow::

   FAIL func/slow pins u_group3 core_clk 644 group registers from 4.039 to 4.387 ns, 383 top registers from 4.135 to 5.701 ns; farthest 1.398 ns from their mean, at most 0.300

G0 0.385, G1 0.453 and G2 0.794 ns; 0.664 ns in func at fast and 1.556 ns
in capture at slow.

2. Diagnosis
============

The clock driver above each top register at a group's pins was listed on
r31 in func at slow (Design Review, row L2). Three causes:

1. A spine register takes a lane bit from a port register in the west strip
   and drives one group pin, with two-pin nets on each side, so every point
   between them gives the placer the same wire length. One lane's registers
   lay along the band from x 772 to 2,671 um (spine 3 lane 0), on leaf nets
   up to 1,200 um long, and the second ECO round's clock repeaters put them
   up to 1.5 ns late.
2. The balance aimed at the group pin's arrival plus the group's maximum
   clock tree path (1.72 ns), while the group's pin registers average the
   middle of its minimum and maximum (1.53 ns): the lockup latches stood
   0.4 to 0.6 ns after that mean.
3. In capture the test clock reaches the group muxes through the phase
   gates and the core mux on a path of its own; nothing balanced the two.

3. Fixes and runs
=================

Runs r33 to r36 rebuild the top from global placement on r31's floorplan
and synthesis. Each is judged first by the clock stage's report
(``flow/spm/clock_report.tcl`` on the stage's database, placement
parasitics, func at slow): the farthest top register at each group's pins
from its target, the group pin's arrival plus 1.53 ns. The overflow column
is the global route's, after the tree.

=====  ===================================================================  =====  =====  =====  =====  ========
Run    Change                                                               G0     G1     G2     G3     Overflow
=====  ===================================================================  =====  =====  =====  =====  ========
r33    spine registers beside their pins (first rows of the band); target   0.191  0.283  0.566  0.808  not run
       at the middle of the insertion; clock repeaters at the tree stage;
       capture balance at the clock muxes
r34    a tap of its own for each edge's main-tree registers (spine valid    0.188  0.122  0.355  0.155  377
       and service, BIST); G2's delay chain ran 0.3 ns slow once legalized
r35    the taps measured again after placement and corrected                0.174  0.093  0.122  0.155  389
r36    the spine registers of an edge at eight depths 25 um apart           0.298  0.390  0.189  0.178  0
=====  ===================================================================  =====  =====  =====  =====  ========

r33's tree left the spine's valid and service registers on leaf nets up to
650 um across, 0.3 to 0.7 ns late at G2 and G3. A session on its database
hung each late register further up the tree instead: the higher nets'
drivers lie as far away, the added wires slowed the tree under them by up
to 0.44 ns, and the registers stayed late. Hence r34's taps: leaf buffers
over clusters at most 150 um across, a tap buffer per 1,000 um of edge,
fed from the nearest main-tree net early enough through repeaters 400 um
apart, and delay buffers beside the tap. In r34 the taps were measured
with their delay buffers stacked; legalized, the chain of eleven on G2's
tap ran 0.3 ns slow, which r35 corrects by measuring again after
placement, twice. r34 and r35 stopped in global routing: with every spine
register in the band's first rows all lane data ran along the same rows,
and the router kept 343 units of overflow already on the placed database
(r35) and 377 and 389 after the tree, horizontal, within 50 um of G1 to
G3's pin edge. r36 spreads the registers over eight depths; the same
global route of the placed database has no overflow.

r36's taps, once placed, in the tree stage's log::

   [INFO FLW-0315] u_group0: tap balance_tree_75 with 6 delay buffers once placed, 0.005 ns from the target of its 16 registers
   [INFO FLW-0315] u_group1: tap balance_tree_178 with 5 delay buffers once placed, 0.008 ns from the target of its 16 registers
   [INFO FLW-0315] u_group2: tap balance_tree_411 with 7 delay buffers once placed, -0.009 ns from the target of its 14 registers
   [INFO FLW-0315] u_group3: tap balance_tree_461 with 2 delay buffers once placed, 0.012 ns from the target of its 16 registers
   [INFO FLW-0356] test clock inputs of the clock muxes: 27 delay buffers, the core mux delayed 0.303 ns, offsets within 0.059 ns

In r36 the late registers left are behind spine lane gates: the balance
could not move them early enough, since the nets further up the tree lie
far from the band's edge (spine 1 lane 6 0.390 ns late, G1).

4. After routing (r36)
======================

r36 was routed (global route without overflow, detailed route to no
violation in 30 min), and both ECO rounds ran. Sign-off's parasitics,
slack, electrical and clocks checks were run on it alone (``signoff run
signoff/spm.toml --only parasitics,slack,electrical,clocks``), then the
group-pin skew check. Against r31, with the flow's default clock tree:

===============================================  ===========  ===============
Item                                             r31          r36
===============================================  ===========  ===============
group pins, func slow, farthest from the mean    G0 0.385     G0 0.289 (pass)
                                                 G1 0.453     G1 0.354
                                                 G2 0.794     G2 0.433
                                                 G3 1.398     G3 0.362
group pins, func fast, farthest                  0.664 (G3)   0.199 (G2, pass)
group pins, capture slow, farthest               1.556 (G3)   0.591 (G1); G0
                                                              and G3 pass
group pins, capture fast, farthest               0.709 (G3)   0.237 (pass)
insertion of the top's registers, func slow      4.0 to 5.7   3.4 to 4.1 ns
setup, every mode, slow                          +0.089       -0.167 (capture)
clock slew at typical (bar 150 ps)               142.3 ps     218.6 ps
port skew (bar 0.5 ns)                           passes       0.800 ns
                                                              (capture)
===============================================  ===========  ===============

Sign-off's lines on r36::

   fail slew/func/typ_1p20V_25C: 218.57 ps (at most 150), g_lockup[2].g_chain[1].u_lockup/u_cell/GATE_N; 6 of 7999 pins over
   fail port_skew/capture/slow_1p08V_125C/test_clk: 0.8002 ns (at most 0.5), u_apb/apb_rdata[29]$_DFFE_PN0P_/CLK at 6.414, mean 5.614; 41 of 962 port registers over
   fail setup/capture/slow_1p08V_125C: -0.16723 ns (at least 0), apb_addr[5] to u_apb/apb_rdata[5]$_DFFE_PN0P_/D; 1 of 17644 endpoints miss, by 0.1672 ns in all

Read from the reports, not yet fixed:

- The lockup latches are branches of the balance, and the balance moved
  them up the tree onto nets whose drivers lie far away; the slew is on
  those latches' clock pins.
- The capture balance delays the test inputs of the core mux and of the
  APB mux alike (0.303 ns in r36); the APB registers then clock 0.8 ns
  after the mean of the test clock's port registers.
- The capture setup miss is an APB read path from ``apb_addr[5]``, whose
  budget counts from a reference register on the core tree, to
  ``u_apb/apb_rdata[5]``, behind two hold buffers (1.44 ns) from the test
  modes' hold repair.
- In r36's tree the remaining late registers at the group pins are behind
  spine lane gates (spine 1 lane 6, 0.390 ns at the tree stage).

Since the default flow signs off (r31, r32) and the plan does not yet, the
plan is kept behind ``CLOCK_PLAN=1`` (Design Specification, Section 5.6).
r36 was built, in a build folder of its own, with the plan's scripts as
they stand in this record's commit but before they were put behind the
switch; a build through ``make CLOCK_PLAN=1`` has not been run yet. With
the switch off, the tree stage of this commit run on the release build's
placed database wrote a database whose checksum equals the release
build's (``4_1_cts``, sha1 beginning 1ea5583db0cc018a1774), so the
default flow's clock tree is unchanged; its placement hook was not run
again.

5. Branch feeds (r37)
=====================

r36's three sign-off misses were traced on its routed database, with
sign-off's extraction at slow.

- The capture port skew came mostly from the APB tree's delay chain, not
  from the capture balance. The chain of 27 ``sg13g2_buf_2`` is made in a
  stack at the APB mux, where the placement estimate sees no wire between
  its stages; placed, the stages lie up to 30 um apart and took 0.117 ns
  each when routed, against the estimate's 0.09 ns. The capture balance
  then delayed the APB mux along with the core mux by 0.303 ns.
- The lockup latches and spine lane gates moved up the tree stayed late:
  spine 1's lanes 1 and 3 to 6 by 0.26 to 0.40 ns, spine 0's lane 2 by
  0.33 ns, and six lockup latches hung on group 2's clock tree by 0.2 ns.
  The upper nets had no room under the fanout limit of eight, and the
  latches that did move took the long wires whose slew sign-off reported.

The fix, in the plan only (Design Specification, Section 5.6, steps 3 and
4):

- Each clock gate and lockup latch at the group pins is fed like a tap,
  from the nearest net of its own clock tree that arrives early enough and
  has room, through a repeater beside that net's driver, repeaters 400 um
  apart and delay buffers beside the gate, counted from the latency at its
  registers. 56 branches were fed; every chain is retimed after each of
  two placements.
- The capture chains at the clock muxes are measured and corrected once
  placed, the APB mux is no longer delayed with the core mux, and the APB
  chain is set against the mean test-clock arrival of the core's port
  registers.
- A latency read costs about 0.15 s here, so each branch's and tap's
  registers are read at eight of them at most, and the capture balance at
  64 port registers.

At the tree stage every group's pin registers came within 0.106 ns of
their target in func at slow (r36: 0.390 ns); the flow's report::

   u_group0      2.343    3.874    388    3.818    3.863    3.938    0.064
   u_group1      2.370    3.901    388    3.828    3.908    3.952    0.073
   u_group2      2.328    3.859    386    3.781    3.851    3.921    0.078
   u_group3      2.325    3.856    380    3.809    3.884    3.962    0.106

Global routing had no overflow, and detailed routing ended with 0
violations, after antenna repair too; both ECO rounds ran. Sign-off's parasitics, slack,
electrical and clocks checks all passed (``signoff run signoff/spm.toml
--only parasitics,slack,electrical,clocks``), and the group-pin skew check
was run after them.

===============================================  ===============  ===============
Item                                             r36              r37
===============================================  ===============  ===============
group pins, func slow, farthest from the mean    G0 0.289         G0 0.232
                                                 G1 0.354         G1 0.347
                                                 G2 0.433         G2 0.357
                                                 G3 0.362         G3 0.271
group pins, func fast, farthest                  0.199 (pass)     0.127 (pass)
group pins, capture slow, farthest               G0 0.240         G0 0.336
                                                 G1 0.591         G1 0.526
                                                 G2 0.509         G2 0.446
                                                 G3 0.286         G3 0.225
group pins, capture fast, farthest               0.237 (pass)     0.180 (pass)
insertion of the top's registers, func slow      3.4 to 4.1 ns    3.4 to 4.1 ns
setup, every mode, slow                          -0.167           +0.039
hold, every mode, fast                           +0.081           +0.059
clock slew at typical (bar 150 ps)               218.6 ps         58.4 ps
port skew, capture slow (bar 0.5 ns)             0.800 ns         0.479 ns
===============================================  ===============  ===============

Sign-off's lines on r37::

   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   37 of 37 items passed, 114 s
   PASS  slack        72 of 72 items passed, 115 s
   PASS  clocks       26 of 26 items passed, 369 s
   figures: period_ns=8.695 setup_slack_ns=0.039495 hold_slack_ns=0.059192

and of the group-pin skew check at slow::

   FAIL func/slow pins u_group1 core_clk 647 group registers from 3.509 to 3.858 ns, 389 top registers from 3.533 to 4.071 ns; farthest 0.347 ns from their mean, at most 0.300
   FAIL func/slow pins u_group2 core_clk 647 group registers from 3.564 to 3.913 ns, 389 top registers from 3.513 to 4.071 ns; farthest 0.357 ns from their mean, at most 0.300
   FAIL capture/slow pins u_group1 test_clk 647 group registers from 5.591 to 5.940 ns, 389 top registers from 5.415 to 6.259 ns; farthest 0.526 ns from their mean, at most 0.300

What is left was read on r37's routed database with sign-off's extraction
at slow, and not yet fixed:

- In func the late registers at G1 and G2 are four lockup latches on
  group 2's clock tree, 3.83 to 3.88 ns against a target of 3.68 ns. Their
  feeds carry 12 to 15 delay buffers each, and each ``sg13g2_buf_2`` of a
  chain came out about 0.01 ns slower routed than estimated once placed.
- In capture the test clock reaches the muxes of G1 and G2, against the
  core mux, 0.202 and 0.389 ns later than clk does (G0 0.025, G3 0.046);
  the tree stage had left all four within 0.031 ns. Their test-clock paths
  run from the phase gates through repeater chains up to 1,461 um long,
  which the placement estimate times short. The second ECO round added no
  clock repeaters.
- Both are errors of the placement estimate on long delay chains and long
  repeated clock wires. The next step is to measure these chains on the
  routed database, with sign-off's extraction, and correct them there, or
  to build the lockups' delay from fewer, slower stages.
- The APB registers' capture port skew passed with 0.021 ns to spare (the
  APB chain again came out slower routed than estimated).
- Only the four sign-off checks and the group-pin skew check were run on
  r37. DRC, LVS, antennas, power, IR and the remaining own checks were
  not, so the plan stays off by default.

r37 was built in a build folder of its own from r36's placed database
(the placement hook is the same), with the plan's scripts of this record's
commit. ``CLOCK_PLAN=1`` was given on the command line of the flow's make
for the tree stage and of ``make -f flow/spm/flow.mk spm-eco`` for the
rest, and the tree stage's log shows the plan's messages. The project
Makefile's ``make spm-cts CLOCK_PLAN=1``, run on the release build's placed
database, also ran the plan's steps (its log lists the taps and "57
branches fed"), so the switch reaches the hooks through the project's make;
that run was stopped after those steps. ``make signoff CLOCK_PLAN=1`` has
not been run. With the switch off,
the tree stage of the same commit on the release build's placed database
again wrote the release build's database (``4_1_cts``, sha1 beginning
1ea5583db0cc018a1774). The picture ``spm_clock_plan.png`` shows r37's
clock network.

6. Active edge and the ECO skew step (r38 to r41)
=================================================

r37's remaining misses were read again on its routed database, with
sign-off's extraction at slow and the functional constraints, and section
5's account of them was partly wrong.

- The group-pin check reads each register's clock pin at the edge that it
  acts on, and a lockup latch acts on the falling edge at ``GATE_N``. The
  falling edge reached twelve latches read 0.12 to 0.23 ns after the
  rising edge, which the balance had read (``g_lockup[2].g_chain[0]``:
  rising 3.836 ns, falling 4.044 ns; the check's latest top register at
  G1 and G2, 4.071 ns, is ``g_lockup[2].g_chain[2]`` falling). The latches
  were late by this, more than by their delay chains.
- Against the extraction, the placement estimate of the same database put
  the group clock pins and clock mux outputs 0.13 to 0.25 ns late (the
  trunk is routed on the upper layers) and the feeds' ends 0.03 to 0.33 ns
  late, so that the feeds lay up to 0.1 ns off their groups' pins in
  either direction.
- In capture the ECO session's reading on the extraction gave the test
  clock at the group muxes, against the core mux and less the functional
  offsets, as 0.025, 0.201, 0.389 and 0.046 ns for G0 to G3. At G3's mux a
  delay buffer added at the mux made the estimated arrival earlier, not
  later (it sharpens the slow edge of a long wire).

The fixes, in the clock plan only (Design Specification, Section 5.6):

- The tree stage reads every register's and latch's clock pin at its
  active edge (``clock_latency`` in ``flow/spm/clock_lib.tcl``).
- A skew step in the ECO (``flow/spm/eco_skew.tcl``) measures each feed at
  its registers and each clock mux against the core mux on the round's
  extraction, and corrects them on the routed database: delay buffers
  removed or added at a feed's end, a feed's first repeater moved up the
  tree above its source, capture buffers removed or added at a mux's test
  input, and the core and APB muxes delayed together where a group mux is
  later than its chain can give back. New buffers are placed before each
  pass measures. The data paths to the group pins are traced through hold
  delay cells too, which the ECO puts on the scan paths to the lockup
  latches. The round's sessions repair hold in capture and shift after
  the edits, and only the changed nets are routed again.

Runs:

- r38: r37's placed database (r36's), tree stage with the active edge
  (commit 05d328f; the later commits change the tree stage only in
  tracing data paths through hold delay cells, of which r38's placed
  database has none), then both ECO rounds with the skew step in round 2
  (commit 6845cc5).
- r39 and r40: trials of the skew step on r37's routed database, as a
  second round from r37's last (commits 6f4c869 and 6845cc5); r40 adds the
  placing of new buffers and the APB mux delayed with the core mux.
- r41: one more round of the same recipe on r38's routed database, the
  skew step again on r38's extraction (commit 6845cc5); it stands in for
  the skew step in round 1 as well as round 2, which the flow now runs
  (commit 9f5a452) and which has not been run from the tree stage.

r38's tree stage had every group's pin registers within 0.106 ns of their
target (G0 0.097, G1 0.084, G2 0.078, G3 0.106; the flow's report now
reads the lockup latches at their falling edge); global routing had no
overflow and detailed routing 0 violations. In round 2 the skew step took
the feeds from 0.237 to 0.098 ns off target and the clock muxes from 0.255
to 0.047 ns, as the session estimated them. In r41 the step found the
feeds 0.158 ns off and G3's mux 0.292 ns late once routed, and took them to
0.064 and 0.049 ns.

Sign-off's parasitics, slack, electrical and clocks checks (``signoff run
signoff/spm.toml --only parasitics,slack,electrical,clocks``) and the
group-pin skew check (``make clock-tree-top``), at slow unless named:

===============================================  ==========  ==========  ==========  ==========  ==========
Item                                             r37         r39         r40         r38         r41
===============================================  ==========  ==========  ==========  ==========  ==========
group pins, func slow, farthest                  0.357 (G2)  0.214 (G3)  0.213 (G3)  0.221 (G3)  0.202 (G3)
group pins, func fast, farthest                  0.127       0.096       0.096       0.104       0.106
group pins, capture slow, farthest               0.526 (G1)  0.329 (G2)  0.329 (G2)  0.269 (G2)  0.214 (G3)
group pins, capture fast, farthest               0.180       0.261       0.261       0.166       0.118
group-pin check sessions passed                  2 of 4      3 of 4      3 of 4      4 of 4      4 of 4
setup, every mode                                +0.039      -0.091      +0.120      +0.036      +0.031
hold, every mode and corner                      +0.059      -0.148      -0.148      -0.013      +0.080
clock slew at typical (bar 150 ps)               58.4 ps     58.4 ps     58.4 ps     79.3 ps     79.3 ps
port skew, capture slow (bar 0.5 ns)             0.479 ns    0.310 ns    0.488 ns    0.465 ns    0.469 ns
===============================================  ==========  ==========  ==========  ==========  ==========

r39's setup miss was an APB read path in capture (``apb_addr[10]`` to
``u_apb/apb_rdata[30]``): the core mux's test input was delayed 0.2 ns
and the APB mux's not, while the APB inputs' budgets count from the core's
port registers; r40 delays both. The hold misses of r39, r40 and r38 are
in capture at fast, from spine 3's lane registers into G3's request pins
(r38: ``u_spine3/g_lane[5].word[3]`` to ``u_group3/req_addr[48]``, 7
endpoints): G3's test clock came out later once routed than the session
that repaired capture hold had estimated it. r41's capture session repairs
hold on the extraction of that route.

On r41 all four sign-off checks passed and the group-pin check passed in
all four sessions, in both modes at both corners: the farthest register
from its group's mean at slow is 0.202 ns in func and 0.214 ns in capture
(G3), against 0.3 ns, and the top's registers at the group pins lie at 3.68
to 3.90 ns in func at slow. Its lines::

   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   37 of 37 items passed, 141 s
   PASS  slack        72 of 72 items passed, 142 s
   PASS  clocks       26 of 26 items passed, 438 s
   figures: period_ns=8.695 setup_slack_ns=0.031394 hold_slack_ns=0.080274

   PASS func/slow pins u_group3 core_clk 644 group registers from 3.561 to 3.909 ns, 383 top registers from 3.682 to 3.812 ns; farthest 0.202 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.470 to 5.819 ns, 383 top registers from 5.590 to 5.744 ns; farthest 0.214 ns from their mean, at most 0.300
   clock_tree: 4 sessions passed, 0 failed

Lines of r38's group-pin check (``make clock-tree-top``)::

   PASS func/slow pins u_group3 core_clk 644 group registers from 3.560 to 3.909 ns, 383 top registers from 3.746 to 3.859 ns; farthest 0.221 ns from their mean, at most 0.300
   PASS capture/slow pins u_group2 test_clk 647 group registers from 5.502 to 5.850 ns, 389 top registers from 5.557 to 5.986 ns; farthest 0.269 ns from their mean, at most 0.300
   clock_tree: 4 sessions passed, 0 failed

and of its slack check::

   FAIL  slack        71 of 72 items passed, 153 s
           fail hold/capture/fast_1p32V_m40C: -0.012713 ns (at least 0), u_spine3/g_lane[5].word[3]$_DFF_P_/Q to u_group3/req_addr[48]; 7 of 17644 endpoints miss, by 0.06138 ns in all

On r41 the sign-off command's full run was then made as well (``signoff
run signoff/spm.toml -j 8``, its own output folder): 29 checks passed,
DRC, LVS, antennas, power and IR among them, and one failed, the record,
whose figures are those of the release build r32 in ``runs/signoff.csv``::

   FAIL  record       23 of 24 items passed, 0 s
           fail wire_length_um: 6.076e+06, recorded as 6.205e+06 (within 1.24e+05)
   SIGNOFF FAIL spm (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

r41's wire is 2.1% shorter than r32's, and the record is written again
from the run that becomes the release. Of the project's own checks, flat
timing passed in all eight sessions (func and bist at fast have the least hold
margin, 0.001 ns) and the scan enable against the pulse gap in both; the
hold-buffer share was not run, since r41's build folder holds only its
last round's databases, and the joined IR, floorplan and scan targets and
the final-netlist simulations were not run on r38 to r41. ``make signoff
CLOCK_PLAN=1`` from an empty build folder has not been run: a run on
commit ff6ead0 was started and stopped at the tree stage to free the cores
for these runs. The picture
``spm_clock_plan.png`` showed r41's clock network; it now shows r44's
(Band Lanes at Global Route).

7. The plan as the default (r42, r43)
=====================================

Commit b3425f4 made the clock plan the default of the top's ORFS
configuration. The switch is read in two places, though: the ORFS stages
read it from that configuration, and the project's make reads it to give
the ECO rounds the skew step. The make saw no default, so the rounds ran
without the skew step. r43 is that top (a worktree of b3425f4 on the
release group, ``make spm-eco``). Its tree stage kept every group within
0.106 ns of its target, as r38's did, and its routed top passed
sign-off's parasitics, slack, electrical and clocks checks (setup +0.195
ns, hold +0.063 ns). Without the skew step, the group-pin check failed in
capture at slow at the two groups whose clock muxes the step sets::

   FAIL capture/slow pins u_group1 test_clk 647 group registers from 5.530 to 5.878 ns, 389 top registers from 5.381 to 5.928 ns; farthest 0.310 ns from their mean, at most 0.300
   FAIL capture/slow pins u_group2 test_clk 647 group registers from 5.713 to 6.062 ns, 389 top registers from 5.393 to 5.928 ns; farthest 0.371 ns from their mean, at most 0.300

and passed in func at slow (0.261 ns at G1, the farthest) and at fast.
Commit c6bb5d2 makes the project's make read the default from the top's
configuration, and stop if it finds none. r42, ``make signoff`` from an
empty build folder in a clean clone, was started on b3425f4. Once the
missing step was seen it was stopped in its first ECO round, the clone was
moved to c6bb5d2, and ``make signoff`` was started again in the same
folder. It signed the group off again, and built the top again from
synthesis, because the group's step writes the group's timing views anew
(``group-views-final``) and the top's synthesis reads them.

On r42 the group signed off again (29 checks). The top's full run passed
28 checks, DRC, LVS, routing, power (156.4 mW), IR, clocks and electrical
among them, with setup +0.227 ns, and failed two::

   FAIL  slack        71 of 72 items passed, 1533 s
           fail hold/capture/fast_1p32V_m40C: -0.030892 ns (at least 0), u_spine3/g_lane[4].wdata[12]$_DFF_P_/Q to u_group3/req_wdata[140]; 17 of 17644 endpoints miss, by 0.2931 ns in all
   FAIL  record       23 of 24 items passed, 0 s
           fail wire_length_um: 6.0777e+06, recorded as 6.205e+06 (within 1.24e+05)

The group-pin check, run on the full run's extraction while the make went
on (``make clock-tree-top`` with an output folder of its own), passed in
all four sessions: farthest 0.200 ns in func and 0.238 ns in capture at
slow (G3), 0.106 and 0.137 ns at fast. The hold miss is of r38's class
(-0.013 ns, Section 6): paths from spine 3's lanes into G3's pins in
capture at fast. In capture at slow G3's own registers lie 5.639 to
5.988 ns and the top's registers at its pins 5.554 to 5.830 ns, so G3's
side is clocked late against the top's, by more than on r44 (5.535 to
5.884 against 5.652 to 5.809 ns). Round 2's capture session ended with
hold +0.080 ns on its own view (the ECO's hold margin), and its skew step
had set G3's clock mux chain on the estimate of the buffers that it
added, which Section 6 found timed short once routed; the 0.111 ns between
that view and the extraction is taken to come from there, which was not
traced net by net. r44, built by the flow that main now holds (the band
repeaters from placement on), passed hold by +0.068 ns. A stage that
repairs the last hold misses on the routed database against the
extraction, and leaves a clean database unchanged, is not yet part of the
flow.

The make ended with ``signoff: 24 passed, 2 failed``: the top's full run
(above) and flat timing, which read the same miss in capture at fast
(hold -0.065 ns at 39 endpoints, ``u_spine3/g_lane[4].wdata[4]`` into
G3's ingress; the other seven sessions passed, func and bist at fast with
hold +0.001 ns, the group's own path). Every other step passed, each with
its failing input where it has one: the group's sign-off, both power and
IR runs of the shift workload, the scan targets, the hold-buffer share,
the group-pin check at both levels, scan enable against the pulse gap,
joined IR (0.667% in func, 0.403% in shift, against 1.6%) and the
final-netlist scan shift, BIST and four-state runs.

8. A hold round on r42's routed top (r46)
=========================================

r42's miss, hold in capture at fast into G3's pins, is read by round 2's
own timer at +0.080 ns (its hold margin) and by sign-off's extraction at
-0.031 ns. r46 tries a third ECO round on r42's routed database that
repairs hold alone: the same four sessions as the other rounds (func,
capture, shift, and a last one in func that routes the nets that the
round changed), each with only the hold step and the rounds' settings
(hold margin 0.08 ns), on round 2's extraction. It was made with the flow
of commit 8809aba, whose only change is that round (target
``eco3/6_final.gds``, the sign-off configuration reading its database),
in a worktree whose build folder points at r42's. Main's flow does not
hold that round; in ``flow/spm/flow.mk`` it is one more target after round
2's, with ``spm-eco`` and the sign-off configuration's ``odb`` and ``gds``
moved to ``eco3``::

   $(SPM_TOP_RESULTS_ROOT)/eco3/6_final.gds: $(SPM_TOP_RESULTS_ROOT)/eco2/6_final.gds $(SPM_ECO_DEPS)
   	$(call spm_eco_round,$(SPM_TOP_RESULTS_ROOT)/eco2,eco3,hold,$(SPM_ECO_SETTINGS),,hold)

Round 3's timer read the extraction as sign-off does: hold -0.031 ns in
capture at fast before its capture session, the same path. The func and
shift sessions found no path under the margin and changed nothing; the
capture session put 104 hold buffers on the 104 endpoints under the margin
and ended at +0.080 ns; the last session routed the 208 nets that the
round changed, with no router violation and no antenna violation. The
round took about 20 minutes. The figures:

=============================================  ===============  ===============
Check                                          r42 (round 2)    r46 (round 3)
=============================================  ===============  ===============
sign-off, setup, worst over modes at slow      +0.227 ns        +0.227 ns
sign-off, hold, capture at fast                -0.031 ns        +0.080 ns
sign-off, hold, worst over modes at fast       -0.031 ns        +0.080 ns
flat timing, hold, capture at fast             -0.065 ns        +0.034 ns
flat timing, sessions passed                   7 of 8           8 of 8
group-pin check, sessions passed               4 of 4           4 of 4
group-pin check, farthest in capture at slow   0.238 ns (G3)    0.238 ns (G3)
=============================================  ===============  ===============

Sign-off's parasitics, slack, electrical and clocks checks passed on r46
(``signoff run signoff/spm.toml --only parasitics,slack,electrical,clocks``
with an output folder of its own); its other checks, the hold-buffer share,
joined IR and the final-netlist simulations were not run on it. The round
repairs the class of r42's miss where it arises, after round 2's last
edits are routed and extracted, and a session that finds no hold path
under the margin changes no cell, as its func and shift sessions showed. It is not in main's flow: the flow that main holds
was taken to one ``make signoff`` as it stands (Section 9).

The round's shift session also printed setup -1.006 ns (round 2's: -0.770
ns) for ``u_group3/rsp_valid[0]`` into the reorder buffer, a path that
sign-off's shift mode times at +0.289 ns. In the session's view the
capturing ``shift_clk0`` path carries fast-corner delays at slow (the
``test_clk`` input 0.039 ns against sign-off's 0.086 ns). The session
repairs hold alone, so this setup figure drives nothing; its cause in the
timer's set-up of corners was not traced.

9. One make signoff (r45)
=========================

r45 is ``make signoff`` from an empty build folder in a clean clone of
commit 276a348, whose flow holds the clock plan as the default, the skew
step in both ECO rounds and the band repeaters. It ended with
``signoff: 28 passed, 0 failed`` after 4 h 48 min. The group's databases had the same
checksums as the group of r42, and the top's databases from global placement to
the tree stage, and after detailed routing, the same as those of r43 and
r44 (``3_5_place_dp`` 040dbcd9, ``4_1_cts`` f27d3cfa, the routed and
filled ``6_1_fill`` 5b826d36); the global route's database differs in its
checksum, while its log, every figure in it, equals r44's. Both ECO
rounds read the same figures as r44's (round 2's capture session: hold
-0.148 ns before, +0.080 ns after on its own view), and the layout and
clock pictures written from r45's final database equal r44's byte for
byte. r45 therefore repeats r44, built in one command on one commit.

The group-pin check passed in all four sessions::

   PASS func/slow pins u_group3 core_clk 644 group registers from 3.501 to 3.849 ns, 383 top registers from 3.639 to 3.796 ns; farthest 0.205 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.535 to 5.884 ns, 383 top registers from 5.652 to 5.809 ns; farthest 0.197 ns from their mean, at most 0.300
   clock_tree: 4 sessions passed, 0 failed

=============================================  ===============  ===============
Figure                                         r32 (release)    r45
=============================================  ===============  ===============
farthest from the mean, func at slow           1.398 ns (G3)    0.205 ns (G3)
farthest from the mean, capture at slow        1.556 ns (G3)    0.197 ns (G3)
farthest from the mean, func at fast           0.664 ns (G3)    0.098 ns (G0)
farthest from the mean, capture at fast        0.709 ns (G3)    0.137 ns (G2)
top registers at the pins, func at slow        4.1 to 5.7 ns    3.60 to 3.80 ns
sign-off setup, worst over modes at slow       +0.089 ns        +0.273 ns
sign-off hold, worst over modes at fast        +0.051 ns        +0.068 ns
sign-off clock slew                            142.3 ps         57.8 ps
=============================================  ===============  ===============

The clock tree's insertion by tap, routed and at the tree stage, and each
mode's worst paths are in Top-Level Report Excerpts. The hold round of
Section 8 is not in the flow of r45.

10. The capture clock on rewired nets (r51, r52)
================================================

r51 (Antenna Diodes at the Group and SRAM Pins) missed the group-pin
check in capture at slow, where r50 had passed it with 0.186 ns::

   FAIL capture/slow pins u_group2 test_clk 647 group registers from 5.480 to 5.755 ns, 389 top registers from 5.448 to 5.955 ns; farthest 0.311 ns from their mean, at most 0.300
   FAIL capture/slow pins u_group3 test_clk 644 group registers from 5.821 to 6.097 ns, 383 top registers from 5.533 to 5.955 ns; farthest 0.318 ns from their mean, at most 0.300

Diagnosis, read with OpenROAD sessions on r51's databases at slow in
capture:

- The test clock reached G3's clock mux at 4.113 ns on round 2's routed
  extraction, and at 3.747 ns in round 2's own capture session, set up as
  that session sets it up on its final database (the extraction on the
  nets that still matched it, the placement estimate on the rest). The
  other muxes agreed within 0.04 ns (G0 3.870 and 3.853, G1 3.840 and
  3.800, G2 3.765 and 3.764). The skew step had put G3's mux 0.002 ns
  from its target, by the session's reading.
- The difference lies on one net: the test clock's 1,117 um wire from the
  repeater ``u_test_clock/g_group[3].u_mux/wire17951`` at (1807.7, 1100.0)
  to the first capture buffer at G3's mux, at (2924.6, 1043.3), which the
  skew step had rewired. In the session it had no wire delay and the
  buffer's input slew was 0.044 ns (buffer 0.107 ns); with the placement
  estimate alone the slew was 0.429 ns (buffer 0.245 ns); routed, the
  wire took 0.160 ns and the buffer 0.226 ns.
- ``read_spef`` replaces every parasitic of its corner, the placement
  estimate included. The ECO's set-up estimated every net and then read
  the extraction without the sections of changed nets, so every net that
  a round had added or rewired was read as bare pins, not as the estimate
  that the flow's comment named. Each round's skew step, and its design
  and hold repair, saw those nets without wire.
- The six lockup latches ``g_lockup[3].*`` at G2's pins, the top registers
  that stood at 5.89 to 5.955 ns, hang on ``group_clk[3]`` behind G3's mux,
  so they came late with it; the other top registers at G2's pins lay at
  5.448 to 5.684 ns.
- Round 1 of r51 shows the same: its capture session ended with every mux
  within 0.039 ns, and round 2 read its routed result with G1 0.380 ns
  early and G3 0.396 ns late.

Fixes (Design Specification, Section 5.6, step 5):

1. Commit f2390a5: the ECO writes the placement estimate with
   ``estimate_parasitics -spef_file`` and adds its sections to the
   extraction for every net that the extraction no longer matches, their
   resistance converted from kohm to ohm; the corner's spread applies to
   both through the file's unit. On round 2's capture database the
   session then read the four muxes at 3.871, 3.830, 3.765 and 4.169 ns,
   against 3.870, 3.840, 3.765 and 4.113 ns routed. The kit's wire values
   are read once, since the skew step sets the parasitics up again at
   every pass and the spread had compounded.
2. Commit 670d4dc: a first try of r52 on f2390a5, stopped after round 1,
   showed the skew step take G3's chain to its last buffer at 0.122 ns
   late and then remove that buffer: the mux itself then took the long
   wire, and it read 0.141 ns early, a step of 0.26 ns against the 0.10
   ns that the step assumes. A chain now keeps its first buffer and
   offers only the rest as delay to give back, so that the remainder goes
   to the core and APB muxes, and the capture session measures a third
   pass.

r52 is the top's three ECO rounds run again with commit 670d4dc on r51's
routed top (its database before the rounds), the group and its sign-off
runs left as r51 built them, followed by the top's full sign-off run and
every own check that reads the top. Its rounds read their own edits as
they came out routed:

=============================================  =======================  =======================
Test clock at the group muxes, against target  round's last pass        routed, next extraction
=============================================  =======================  =======================
r51 round 1                                    within 0.039 ns          G1 -0.380, G3 +0.396 ns
r51 round 2                                    within 0.039 ns          G3 +0.37 ns
r52 round 1                                    within 0.045 ns          G1 -0.375, G3 -0.133 ns
r52 round 2                                    within 0.046 ns          -0.045, +0.056, -0.013, -0.039 ns
=============================================  =======================  =======================

Round 1 of r52 still moved by up to 0.375 ns once routed. At G1 the test
clock's net from the phase gate ``g_phase[1]`` to its capture chain had
the same pins and cells before and after the round, and the session read
r51's extraction of it (134 fF); after the round's routing it was
extracted at 78 fF, and the gate's delay fell from 0.819 to 0.557 ns. Why
the round's routing changed that net was not traced. Round 2 read the new
extraction and routed only the 203 nets that it changed, and its routed
result stayed within 0.056 ns of target. Round 3 found no hold path under
its margin and changed no cell.

Sign-off's first run on r52, with round 3 still repairing hold alone,
found three setup misses at slow, stopped after its slack check::

   fail setup/func/slow_1p08V_125C: -0.018637 ns (at least 0), u_ingress/port_select[53]$_DFF_PN0_/Q to u_scheduler/head_read[6]$_DFFE_PN0P_/D; 1 of 17644 endpoints miss, by 0.01864 ns in all
   fail setup/capture/slow_1p08V_125C: -0.15966 ns (at least 0), apb_addr[5] to u_apb/apb_rdata[0]$_DFFE_PN0P_/D; 1 of 17644 endpoints miss, by 0.1597 ns in all

The bist mode repeated func's. No session of any round repaired setup in
capture, and r52's APB input path carried three hold delay gates (1.94
ns) where r51's carried two, with the APB registers clocked 0.15 ns later
and the port budget's reference register 0.11 ns later. r52's round 1
func session put in 371 hold buffers at 387 endpoints, against r51's 121
at 382; why the counts differ so was not traced. Commit 5932334 gives
round 3 a setup repair by sizing ahead of its hold repair in func and
capture. Run again on round 2's database, it upsized 7 cells in func
(-0.019 to +0.298 ns in its own view) and 6 in capture (-0.083 to +0.302
ns), kept hold at its 0.080 ns margin and routed 62 nets again.

Sign-off's full run on r52's final database passed (``SIGNOFF PASS spm:
30 passed``, the lock check not applicable in the clone it ran in), with 8
jobs. The group-pin check passed in all four sessions::

   PASS capture/slow pins u_group1 test_clk 647 group registers from 5.627 to 5.903 ns, 389 top registers from 5.551 to 5.759 ns; farthest 0.214 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.533 to 5.809 ns, 383 top registers from 5.588 to 5.760 ns; farthest 0.167 ns from their mean, at most 0.300
   PASS func/slow pins u_group1 core_clk 647 group registers from 3.554 to 3.830 ns, 389 top registers from 3.636 to 3.771 ns; farthest 0.159 ns from their mean, at most 0.300

=============================================  ===============  ===============
Figure                                         r51              r52
=============================================  ===============  ===============
farthest from the mean, capture at slow        0.318 ns (G3)    0.214 ns (G1)
farthest from the mean, func at slow           0.165 ns (G3)    0.159 ns (G1)
farthest from the mean, capture at fast        0.217 ns (G2)    0.157 ns (G1)
farthest from the mean, func at fast           0.087 ns         0.092 ns (G2)
sign-off setup, worst over modes at slow       +0.149 ns        +0.159 ns
sign-off setup, capture at slow                +0.187 ns        +0.303 ns
sign-off hold, worst over modes at fast        +0.080 ns        +0.080 ns
sign-off clock slew                            74.2 ps          60.6 ps
sign-off port skew, worst                      0.348 ns         0.401 ns
hold buffers, top                              2.94%            2.77%
=============================================  ===============  ===============

r52's group, its views and its sign-off runs are r51's, and its top up to
routing is r51's, whose synthesis to placement repair read the views of
the group's first ECO (Antenna Diodes at the Group and SRAM Pins). The
checks that read the group's sign-off run were given r51's run and
database by name, since the copies in r52's build folder name r51's
files. ``make signoff`` as one command has not been run on this flow.
