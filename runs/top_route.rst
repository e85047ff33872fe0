.. ============================================================================
.. top_route.rst  Top-level scan, clock tree and routing runs r12 to r31
.. ============================================================================

==========================================
Top-Level Scan, Clock Tree and Route Runs
==========================================

1. Scan and clock tree (r12)
============================

Run r12 took the top from synthesis with the new scan stage: 7,719
flip-flops became scan flip-flops before the power grid, nine of them (the
test clock generator) were tied out of the chains, and after global
placement 7,710 were stitched into six segments of 1,285. The views of the
group were those of the placed group (r05).

After placement repair the worst path was a scan hop timed on ``core_clk``
(-0.775 ns at ``u_reorder/g_port[3].g_entry[9].data[25]/SCD``). A scan data
input carries data only in shift, on the phase clocks, so these paths are
now false on the other clocks, with the reason in the constraints.

The tree builder balanced the top's registers against the groups' clock
pins, whose views give 2.03 ns of insertion, and put 188 delay buffers in.
At 100 um between buffers the register tree was about 20 ``buf_16`` deep
across the outline. After hold and setup repair the flow reported setup at
-0.517 ns (6 endpoints) and no hold violation, with 1,894 hold buffers
inserted. The worst path was the clock-gating check of a reorder release
gate::

   Startpoint: u_scheduler/head_valid[2]$_DFFE_PN0P_
   Endpoint: u_reorder/g_port[7].u_release_gate/u_cell
             (rising clock gating-check end-point clocked by core_clk)
   5.264 ^ u_scheduler/head_valid[2]$_DFFE_PN0P_/CLK
   12.611 ^ u_reorder/g_port[7].u_release_gate/u_cell/CLK
   -0.897   slack (VIOLATED)

The launching register sits 1.35 ns later on the tree than the gate's clock
pin, and the enable path from the scheduler's decision to the west strip is
7.8 ns long.

Global routing did not converge. After 20 of 30 rounds about 92,000 units
of overflow were left in about 14,500 gcells, most of them east-west at the
band's west end (x 500 to 1,000 um, y 1,000 to 1,500 um), on the
scheduler's nets and the groups' reply data (``merge_data``) into the
reorder buffers::

   violation type: Horizontal congestion
     srcs: net:merge_data\[501\] net:merge_data\[527\] ...
     comment: capacity:24 usage:35 overflow:11
     bbox = (763.2000, 1332.0000) - (770.4000, 1339.2000) on Layer -

Every net between the west strip and the rest of the top crosses the band's
529 um west end on the two east-west layers, Metal3 and Metal5, and the
scheduler sits at that end. The run was stopped there.

2. Spread placement (r13)
=========================

A global placement at a density of 0.45 with two sites of padding each side
spread the scheduler and the reorder buffers, but setup after placement
repair fell to -3.127 ns (1,309 endpoints, against -0.775 ns in r12) and
legalization stopped::

   [ERROR DPL-0017] cannot place instance u_scheduler/_22366_.

Padding in legalization crashed the detailed placer (signal 11 in
``checkPadding``). The density went back to 0.60.

3. Layer capacity (r14)
=======================

A trial global placement and route without repair, from the same netlist,
gave about 7,300 units of overflow with the adjustments of r12 and about
2,000 with 0.55 on Metal2 and 0.20 on Metal3. Run r14 keeps r12's placement
settings and gives Metal3 and Metal5 nearly all their tracks (0.10 and
0.05), Metal2 0.55 and TopMetal1 0.10, with 200 um between tree buffers.
It also reads the routed views of the group (r15).
slower than the placed views'.

After placement repair setup was -2.160 ns. Setup repair after the tree
stalled at -1.313 ns on 903 endpoints, the group 3 reply data into the
reorder buffers. With ideal clocks such a path is::

   0.694  3.244  3.269  3.269 v u_group3/rsp_data[250] (spm_group)
   0.029  0.190  2.512  5.782 v u_reorder/wire25341/X (sg13g2_buf_8)
   -0.709   slack (VIOLATED)

The group's output buffer drives 0.69 pF of wire with a 3.2 ns slew before
the first repeater, which repair placed near the reorder buffers, 3 mm
away. The tree stage was rerun with hold repair only, so that routing could
be judged.

With hold repair only, the tree stage inserted 1,100 hold buffers (1.89% of
cell area) and left no hold violation. Global routing still did not
converge: after 10 rounds 70,622 units of overflow were left in 12,870
gcells, against 85,063 in r12 at the same round. The overflow stayed at the
band's west end (41,300 units in x 500 to 1,000 um, y 1,000 to 1,500 um)
and on the edges of G1 and G0 next to it, where reply data is routed over
the groups, whose area has no east-west capacity at the top. The
scheduler's own nets were in about 80,000 of the report's entries and the
reply data in about 51,000. The run was stopped there.

4. Scheduler fence (r16)
========================

Run r16 gave the scheduler an exclusive fence of its own, 1,000 um wide,
starting about 526 um east of the band's west end (25% utilization), with
the rest of the band on both sides of it. Timing-driven global placement
then stopped in the resizer on the core reset net::

   [CRITICAL RSZ-2008] buffering pin u_core_reset/_7_/Y: wire step options empty

and was turned off for the run. The global placement of the band came out
in diamond-shaped clusters (not converged), and after 5 rounds of global
routing the overflow was 185,839 units in 18,399 gcells, most of it inside
the scheduler's new fence, on the scheduler's own nets (about 200,000
entries of the report). The run was stopped, and its changes were not
kept.

5. Placement without the timing-driven placer (r17, r18)
========================================================

A trial from the netlist of r14 routed the global placements of four
settings for five rounds each, without repair. Timing-driven global
placement at densities of 0.60, 0.40 and 0.30 left 155,926, 320,529 and
605,773 units of overflow, and the wirelength-driven placer at 0.60 left 99.
Timing-driven placement resizes and buffers inside the placer, which packed
the scheduler to 0.77 in 50 um bins against the target of 0.60 and tripled
the Metal3 demand at lower densities. In the timing-driven placement most of
the reported overflow lay on gcells over the groups, with no capacity, where
the reply data (``merge_data``) from G1 ran south to reorder entries at the
west strip's south end and the counters' nets ran over G0.

The same placement without timing-driven placement left 7,136 units after
the placement repair, and about 9,700 after the tree. Its overflow was then
in the hub, where the event counters sat packed at the hub's south end
(``u_counters/g_conflict[].u_counter``), and over G0 next to it. After the
tree and setup repair the worst path was a group 3 reply bit::

   0.765  3.632  5.360  8.451 v u_group3/rsp_data[238] (spm_group)
   0.026  0.199  2.588 11.040 v u_reorder/wire10476/X (sg13g2_buf_8)
   -0.916   slack (VIOLATED)

The group output drove 0.77 pF of wire with a 3.6 ns slew to its first
repeater, since the group's timing view gives its outputs no capacitance
limit.

Run r17 made these changes:

- Global placement is wirelength-driven (``GPL_TIMING_DRIVEN = 0``).
- The reply merge (1,280 cells of ``u_reorder`` between the groups' reply
  outputs and the entry registers) is placed in the band, as the plan has
  it, so that one lane per port crosses into the west strip instead of four.
- The event counters count in the band, and only their mailbox stays in
  the hub.
- Placement repair reads the project's constraints again, so that it does
  not work on shift-only paths into the scan data inputs, and inserts
  repeaters on wires over 500 um before setup repair.
- Setup is repaired after the tree as well as hold.
- Membership of the fences by unit is set only at the floorplan, and a
  cell outside its fence is moved into it before legalization. Repair
  buffers are inserted along a wire's route, over the groups too, and 1,051
  of them lay more than the legalizer's search window away from their
  fence, which stopped it::

     [ERROR DPL-0017] cannot place instance u_scheduler/_11826_.

- 3,262 antenna diodes are placed beside the groups' input pins and beside
  the gates that the groups drive, before global routing.

The following table compares r17 with r14.

==============================  ============  ============
Figure                          r14           r17
==============================  ============  ============
Setup after placement repair    -2.160 ns     -0.39 ns
Setup after the tree repair     -1.313 ns     -0.032 ns
Hold buffers at the tree        1,100         1,191
Overflow after 10 rounds        70,622        12,665
Overflow after 15 rounds        not reached   11,580
==============================  ============  ============

After the tree's repair the flow's worst setup path was the release gate
of port 1, and no hold path was left. The overflow of r17 lay in the band's
lowest 100 um, above the south groups' pin edges (y 1,060 to 1,140 um),
mostly vertical, on the repeaters of the reply lanes and of the write data
to the groups.

The floorplan stores the layer adjustments in the database, so a change in
the adjustments' script reached global routing only once a pre-route hook
set them again. With Metal2 at 0.30 and Metal4 at 0.10 in place of 0.55 and
0.15 the overflow fell as follows.

======  ========================  ========================
Rounds  Metal2 0.55, Metal4 0.15  Metal2 0.30, Metal4 0.10
======  ========================  ========================
5       15,280                    5,816
10      12,665                    4,286
15      11,580                    3,876
20      11,560                    3,736
======  ========================  ========================

A placement at a density of 0.45 from the same floorplan left 4,729 units
after 15 rounds and -0.117 ns of setup after the tree's repair, so the
density stayed at 0.60. After its rounds the global router dropped the
non-default rule of one root net of the clock tree and started all its
rounds again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_3_core_clk_regs

With 487 such nets, the run was stopped there. The pre-route hook now
removes the rules, the router keeps the remaining overflow after 15 rounds
and hands it to detailed routing, and repair with global-route parasitics
is left out of this first pass. The flow's incremental rounds after the
main one stopped on the kept overflow::

   [ERROR GRT-0116] Global routing finished with congestion.

so the hook passes ``-allow_congestion`` to them too. After 15 rounds
3,030 units were left (Metal2 1,036, Metal3 537, Metal4 908, Metal5 406,
TopMetal1 143), against 70,622 after 10 rounds in r14. Antenna repair at
global route found 450 violations and inserted 196 diodes, and its
incremental route, which reruns the overflow rounds over the whole top, had
not ended after 24 minutes. Antennas are now repaired after detailed
routing only.

Detailed routing of that database left 96,107 violations after its first
round (34 minutes on 8 threads)::

   [INFO DRT-0199]   Number of violations = 96107.

and was stopped in its second round, since twenty rounds at that count
could not end within the session. A global route of the same database
without the diodes left 1,874 units after 5 rounds, against 5,816 with
them: the 3,262 diodes, one on every net across a group edge, were
legalized into the first rows at the pin edges, where the overflow lies.
Diodes now go only on nets that span more than 100 um, 1,808 of them.

Run r18 repeated the global route of r17's database with these diodes. The
overflow was 2,354 units after 5 rounds, 1,657 after 10 and 1,651 after 15,
and the router kept 1,705 (Metal2 574, Metal3 250, Metal4 508, Metal5 286,
TopMetal1 87). Detailed routing from it left 85,686 violations after its
first round (23 minutes on 8 threads), against 96,107 for r17, and was
stopped in its second round. With under 2,000 units of global overflow
left, a count of that size points to a cause beside congestion, such as
pin access at the groups' edges; the router's markers by type are the
first thing to read in the next run.

6. Router markers and pin channels (r18, r19)
=============================================

One round of detailed routing of r18's global route was repeated with its
markers written out (two rounds, 31 minutes on 14 threads). After the
second round 61,120 violations were left, nearly all shorts and spacing
on Metal2 to Metal5::

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing     8801      0    364      0    874      0    711
   Short            26538      8  11111      5   5870      9   6773

Of the 20,029 merged markers in the report, about 15,500 lie in the band
between x = 800 and 1,600 um and y = 1,000 and 1,400 um, above the east half
of G1, and 4,943 in the single 200 um tile at x = 1,200, y = 1,000. The
cells there cover 68% of the area between y = 1,050 and 1,250 um (the
scheduler, the reorder buffers' merge, spines 0 and 1 and the top's
repeaters), against 24% over the whole band. The count is therefore local
congestion, not pin access.

Run r19 tried to open the groups' pin edges: the band's rows started
41.58 um from each group's pin edge instead of one halo. The placement and
tree were as good as r17's (setup -0.017 ns after the tree repair, 1,027
hold buffers), but the cells moved up into the band's middle and the global
route kept 3,555 units of overflow, against 1,705, with the vertical
overflow above G1 doubled. The rows were restored.

The congestion map of r19 shows a fully used column under every TopMetal1
strap, every 100 um. Each Metal1 rail met a strap through a stack of vias
24 columns wide, whose pads on Metal2 to Metal4 (9.72 by 0.29 to 0.44 um,
8,194 stacks) cut every upright track under the strap at each row. With
four columns (``add_pdn_connect -max_columns 4``) the pads are 1.52 um
wide, and the routing resource of Metal2 grew from 538,006 to 638,141 and
that of Metal4 from 699,504 to 827,135. A global route of r17's tree with
the new stacks (15 rounds, 4 threads) kept 142 units of overflow (Metal2
62, Metal3 9, Metal4 51, Metal5 16, TopMetal1 4) against 1,587 for the same
route with the old ones. The IR drop with the smaller stacks is judged at
sign-off.

7. First routed top (r20)
=========================

Run r20 took the top from the floorplan again with the four-column stacks.
Placement and tree were those of r17 (setup -0.032 ns after the tree's
repair, 1,191 hold buffers), and the global route kept 138 units of
overflow (Metal2 58, Metal3 8, Metal4 49, Metal5 21, TopMetal1 2)::

   Metal2          638141        188270           29.50%             0 /  3 / 58
   Metal4          827135        135990           16.44%             0 /  3 / 49

Detailed routing with twenty rounds left 60,724 violations after the first
round, 37,123 after the second and 37,187 after the third, at 12 to 16
minutes a round on 8 threads, and was stopped. The first pass therefore
ends after round 3, the fourth, without antenna repair after routing, and
its violations are counted by sign-off.

The final report stopped once on the notch's obstructions, which
initialize_floorplan marks as its own (ODB-1111); a hook now releases them
before the DEF is written. The sign-off command's layout run (placement to
timing, commit 28179c1) read the routed top as follows:

=====================  ====================================================
Check                  Result (r20)
=====================  ====================================================
routing                12,975 violations: Metal2 spacing 3,243 and shorts
                       4,875, Metal3 shorts 1,978, most beside the supply
                       via stacks at x = 912, 1,212 and 1,512 um above G1
antenna                352 nets over the ratio, worst 312 against 200
slack                  setup -3.137 ns (func, slow) from ``u_group3``
                       ``rsp_valid`` to the reorder entries, 1,032
                       endpoints; hold -2.090 ns (shift, slow) into the
                       clear synchronizer; output hold on the APB ports
clocks                 register arrival at the ports up to 2.681 ns from
                       the mean (APB read data, shift and capture)
electrical             slew up to 5.824 ns on 157 pins, 346 fF, fanout 32
power, ir              149.6 mW, 0.302% drop
others                 placement, grid, macros, equivalence, corners,
                       parasitics and the constraint checks pass
=====================  ====================================================

The full run's LVS found 311 shorts, one of them between VDD and VSS.

The project's own checks on the routed top: flat timing across both
levels (``make flat-timing``) gave setup -3.180 ns in func at slow and
hold -2.090 ns in shift and capture at slow, within 0.05 ns of the layout
run. The registers at the groups' pins lie up to 0.790 ns from their mean
in func at slow and 1.204 ns in capture (``make clock-tree-top``), since
the top's registers there arrive up to 1.256 ns after the groups'. All
25,524 driven scan enables settle within the four-cycle gap (setup
+32.533 ns, hold +3.001 ns at fast). Hold buffers are 1.64% of the cell
area (1,043 cells). The scan chains (six of 1,285 at the top), the
final-netlist shift run (1,840 captures), the BIST march on all eight
macros and the four-state reset run pass. With the scan-shift workload
the top draws 105.8 mW (each group counted at its func power of 17.23 mW)
and drops 0.094%; the joined bound is 0.396% in func and 0.154% in shift.

Two global routes of the tree with stricter layer adjustments (Metal2
0.50, Metal3 0.20, Metal4 0.15, Metal5 and TopMetal1 0.10, 15 rounds) show
how much of the band the router can really use: r20's tree kept 2,199
units, and a placement at a density of 0.50 (same netlist, setup -0.259 ns
after the tree, 1,413 hold buffers) kept 1,925. Spreading the cells alone
does not free the band above G1.

8. Routability-driven placement and the APB tree (r21)
======================================================

The global routes of r17 to r20 used low layer adjustments (Metal2 0.30,
Metal3 and Metal4 0.10, Metal5 0.05), and the detailed router could not
realise what they promised. The trials below repeat the global route of
placed databases from r20's netlist and floorplan with the kit's usual
adjustments (Metal2 0.50, Metal3 0.30, Metal4, Metal5 and TopMetal1 0.15),
for 10 rounds and without the tree.

The table lists the overflow that each placement kept.

=======================================  ==========  ==============
Placement                                Overflow    Wirelength
=======================================  ==========  ==============
r20: wirelength-driven, density 0.60     3,200       7.17 m
Density 0.45, one site of padding        2,947       7.63 m
Routability-driven, low adjustments      316         6.90 m
Routability-driven, usual adjustments    0           6.81 m
=======================================  ==========  ==============

The congestion map of r20's placement was saturated across the band's
west half, where the scheduler, spines 0 and 1, the reply merge and their
repeaters sat, and not only at the pin edges. Spreading every cell by a
lower density moved little. The placer's routability mode inflates cells
by the global router's own map (``-routability_use_grt``), here by 38% of
the band's cell area, and it spread the scheduler east over G2 with less
wire. Run r21 places that way with the usual adjustments, which the
floorplan stores and global routing uses too, and it repairs timing with
global-route parasitics and antennas at global route.

The trial after the tree (r20's tree build on the routability-driven
placement with the low adjustments) kept 482 units at the usual ones,
and its tree repair ended at -0.187 ns of setup, on a scheduler register.

Sign-off of r20 found hold -2.090 ns in shift and capture into the core
side's synchronizers and hold misses at the APB outputs. In test
operation the APB and core trees hang off the same phase gate, and the
core tree carries the groups' insertion delay while the APB tree does
not. The flow's constraints name the phase gate's output ``shift_clk0``,
which the flow's timer then carries in place of ``test_clk``, and the
scan data exception cuts ``shift_clk*`` paths to functional inputs, so
the flow never timed these paths. A hook after the tree (``apb_tree.tcl``)
measures the mean latency of both trees with the test mode held, and
puts a chain of ``sg13g2_buf_2`` at the APB tree's root whose length
leaves the smaller worst gap over the slow and fast corners. On the
trial placement 32 stages took the APB registers from 2.587 to 5.590 ns
(slow) and 2.125 to 3.415 ns (fast), against 5.535 and 3.559 ns for the
core registers.

Run r21 took the top from the floorplan with these changes (commit
651a62a). Global placement inflated the band's cells by 38% and spread the
scheduler over G2. The tree's repair ended at -0.329 ns of setup (10
endpoints, a release gate) with 1,072 hold buffers, and the APB tree took
32 stages. Global routing kept no overflow on any layer. Repair with
global-route parasitics then reported +0.042 ns of setup, and antenna
repair at global route inserted 43 diodes. The detailed router converged
in its own rounds::

   [INFO DRT-0199]   Number of violations = 30375.
   [INFO DRT-0199]   Number of violations = 7213.
   [INFO DRT-0199]   Number of violations = 6114.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 0.

and, with the antenna rounds after it, took 28 minutes on 8 threads. The
whole flow from the floorplan to the GDS took 65 minutes.

The full sign-off run of r21 passed routing (no violation), antennas, DRC,
LVS, IR drop (0.211%), power (152.7 mW), the bench on the final netlist and
the constraint checks. Slack, clocks and electrical limits stayed open.

=====================  ==================  ==================
Figure                 r20                 r21
=====================  ==================  ==================
Router violations      12,975              0
Antenna nets           352                 0
DRC markers            2,538               0
LVS                    311 shorts          pass
Setup, func, slow      -3.137 ns           -2.442 ns
Hold, shift, slow      -2.090 ns           -0.353 ns
Hold, capture, fast    (not listed)        -0.260 ns
Port skew, test modes  2.681 ns            pass
=====================  ==================  ==================

The worst setup path of r21 runs from ``u_group3`` ``rsp_valid`` through
the reply merge to a reorder entry. A merge ``nand4_1`` in the band drives
780 um of lane to the west strip, 0.26 pF in the final extraction against
0.14 pF in the placement estimate, with a slew of 5.2 ns::

   1  293.9080    5.1927    4.1246   13.4841 v u_reorder/_16006_/Y (sg13g2_nand4_1)

Nets over 300 um carried 1.3 times their estimated capacitance in the
extraction (a sample of 181 nets), and the flow repaired against the
estimate. The hold misses in capture lay between groups and top
registers clocked by different phase gates, which the flow's constraints
do not time.

9. Timing ECO (r22)
===================

The ECO (``flow/spm/eco.tcl``, ``make spm-eco``) reads the routed top with
its final extraction, scaled to 1.12 and 0.88 as sign-off scales it, and
repairs one mode a session: design rules, setup and hold in func, hold in
capture, hold in shift, and setup in func again. The flow then routes the
repaired placement again in a variant of its own. Its timer matched
sign-off before the first session (setup -2.442 ns, 414.5 ns in all).

=====================  ===============  ===============  ===============
Figure                 r21              round 1 (eco)    round 2 (eco2)
=====================  ===============  ===============  ===============
Setup, func, slow      -2.442 ns        -0.868 ns        -0.908 ns
Setup endpoints        824              71               183
Hold, worst mode       -0.353 ns        pass             -0.002 ns
Slew over the limit    70 pins          44 pins          32 pins
Fanout over 8          1 pin            8 pins           1 pin
Hold buffers inserted  1,092            376              27
=====================  ===============  ===============  ===============

The figures of round 1 come from sign-off's parasitics, slack, electrical
and clocks checks alone (``--only``); those of round 2 from its full run.
Routing, antennas, DRC and LVS stayed clean in both rounds. The second
round did not improve setup: routing the repaired placement again moves
the worst paths as much as the repair does. The remaining misses run from
the scheduler's head registers to the release gates of the reorder
buffers, a logic path of about 8 ns that sizing and buffering cannot
shorten, and from the far groups' replies through the merge. They call for
a change in structure, such as useful skew at the release gates or a
register on the far replies, rather than another round.

10. Timing ECO, round 3 (r23)
=============================

Reading r22's paths showed why round 2 had not helped. Each ECO session
read the extraction of the routed top and nothing else, so every net that
repair added or rewired carried no wire at all in its timer: repair built
fanout trees of ``sg13g2_buf_1`` over hundreds of microns (one drove
0.21 pF with a slew of 1.3 ns at sign-off) and placed a wire buffer 400 um
from the ``nand4_1`` that drives it (the 3.1 ns slews). A session now
first estimates every net from the placement, scaled to the corner's
capacitance, and then reads the extraction over it; the estimator renews
each net that repair touches (``ECO_ESTIMATE``). Sessions after the first
drop the extraction of nets whose pins have changed since
(``spef_filter.tcl``: none of 55,047 on the routed database itself, 2,037
after round 3's first session). Scaled by 1.3, for the detours of long
routed nets, the estimate read the whole design 3 ns short and repair
chased it; unscaled, it matched (-0.789 against the extraction's -0.908
ns), and round 3 uses it unscaled.

Two clock edits go first (``eco_clock.tcl``). Sign-off's clock slew of
517 ps lay on two leaf nets of spine 3's lane 0, whose registers spread
over 1,300 um below one buffer (the flow's own timer read 19 ps there,
since its extraction does not reach nets whose names hold a '/'); each got
a chain of seven ``buf_8`` repeaters that follows its sinks. And each
reorder port's release gate got a chain of 5 to 11 ``buf_2`` ahead of its
clock pin (useful skew), until its enable's setup held in the session's
timer. Repair then took the session to +0.059 ns of setup and +0.050 ns of
hold, with 2,262 hold buffers (the tool's message counts only its last
pass: 1,360), mostly on the release registers, which the skew moved later
than their data.

Round 3 (``eco3``, 63 minutes; the router ended with no violation) and
sign-off's full run:

=====================  ===================  ===================
Figure                 r22 (round 2)        r23 (round 3)
=====================  ===================  ===================
Setup, func, slow      -0.908 ns, 183 ep.   -0.526 ns, 57 ep.
Setup, total           28.97 ns             12.01 ns
Release gates, setup   -0.908 ns            +0.003 ns
Hold, worst            -0.002 ns            -0.052 ns (14 ep., fast)
Slew over the limit    32 pins              14 pins
Fanout over 8          1 pin                none
Clock slew, typical    516.7 ps, 9 pins     210.5 ps, 3 pins
Port skew              pass                 1.144 ns, 256 registers
Hold buffers (DB)      1,689                3,951
Cell area              1,073,310 um2        1,112,447 um2
Power, IR drop         153.4 mW, 0.209%     155.2 mW, 0.266%
=====================  ===================  ===================

Routing, antennas, DRC, LVS, power, IR drop, the bench on the final
netlist and the constraint checks pass in both. The remaining setup misses
run from ``u_group2`` ``rsp_valid`` through the reply merge into reorder
entries; the hold misses from reorder entries into the release registers
of port 4. The clock slew left is on the clock pin of one lockup latch
(``g_lockup[2].g_chain[5]``), not investigated.

The skew broke a bar that the session did not see: the release registers
drive the read-data ports, and sign-off holds port registers within 0.5 ns
of the clock's mean arrival. Round 3 took them 1.14 ns past it. Without
the chains they sit about 0.3 ns past the mean already, so the bar leaves
the gates some 0.1 ns of skew, against the 0.9 ns their enables need. A
round 4 bounds the chains at 0.4 ns past the register that the
constraints chose as the mean (``ECO_PORT_SKEW``); its first session's
timer read the gates at -0.50 to -0.73 ns once the chains were shortened,
and -0.224 ns after its setup repair, which sized 622 cells on those
paths. Round 4 (``eco4``, r24, 54 minutes, built by its own target and not
part of ``make signoff``) was judged by sign-off's parasitics, slack,
electrical and clocks checks alone (``--only``):

=====================  ===================  ===================
Figure                 r23 (round 3)        r24 (round 4)
=====================  ===================  ===================
Setup, func, slow      -0.526 ns, 57 ep.    -0.805 ns, 32 ep.
Setup, total           12.01 ns             9.62 ns
Worst setup path       G2 reply, entry      release gate
Hold, worst            -0.052 ns (func)     -0.018 ns (capture)
Port skew              1.144 ns             pass
Clock slew, typical    210.5 ps, 3 pins     352.6 ps, 3 pins
Slew over the limit    14 pins              20 pins
=====================  ===================  ===================

With the port skew bar kept, the release gates miss setup by 0.8 ns
again. The release enable's path (the scheduler's decision, about 8 ns of logic,
to the gates in the west strip) needs a change in structure, such as a
registered enable, rather than skew.

The project's own checks on r23: flat timing across both levels reads
setup -0.476 ns and hold -0.052 ns as sign-off does, and input hold in
capture -0.302 ns at slow (-0.405 ns on r22), where the flat mean clock
arrival moves the port budgets' reference. The group-pin skew check got
worse at G3 (0.979 ns in func at slow, 0.584 ns on r22): the repeaters of
spine 3's lane 0 delay registers that drive G3's request pins. The scan
enable's hold against the four-cycle gap reads -0.010 ns at slow, on a
spine 2 register. The hold-buffer share is 5.80% (3,951 delay cells, under
8%), and the final-netlist shift, BIST and four-state runs pass. The
log-count cross-check of hold buffers fails for a reason of the tool's:
the resizer's message counts only its last pass (2,861 reported, 3,951 in
the database).

11. Release path and rebuild (r25, r26)
=======================================

Runs r22 to r24 showed that the release clock gates' enable, the stall
register's next value, could not meet the period after routing: -0.908 ns
without useful skew, +0.003 ns with skew that broke the port skew bar, and
-0.805 ns with the skew bounded by it. Commit e4ea52b changed the RTL
(design specification, Section 2.4). The release register now loads at
every edge with a pending read of its port, stall or not, a held register
keeps the word of the last array cycle, and ``ls<p>_rdata`` shows the held
word while ``stall`` is high. The gate's enable comes from the issued-read
record alone. The bench, coverage (99.2% of lines, 99.5% of branches) and
mutants (96.7%, 100%) pass, and the bench fails on a port without the held
word and on a held register that loads in stall cycles.

Both levels were rebuilt from a clean build folder. The group's flow is
that of r15 and gives the same figures: its full sign-off run reads setup
+0.144 ns, hold +0.001 ns and 17.23 mW, and says SIGNOFF PASS once the
recorded bench figures follow the bench's shift window, which has moved
since r15 (start 3,121 to 4,611 ns). The top (run r25, made on commit
b185971) took 67 minutes from synthesis to GDS on 8 threads and routed
with no violation and no antenna net. The gates' enables now read
+2.956 ns of setup at sign-off, from ``u_scheduler/stall``::

   slack max setup  2.955723  u_reorder/g_port[7].u_release_gate/u_cell/GATE

The round 3 recipe of r23 (estimated changed nets, repeaters on long leaf
clock nets) with round 4's margins then made the first ECO round (r26, 40
minutes, with the flow of commit 8e820c1, which later commits keep for
round 1). The figures below are sign-off's parasitics, slack, electrical
and clocks checks (``--only``), worst over every mode and corner.

=====================  ======================  ======================
Figure                 r25 (routed)            r26 (round 1)
=====================  ======================  ======================
Setup, slow            -2.265 ns, 1,459 ep.    -0.587 ns, 179 ep.
Setup, total           794.4 ns                32.87 ns
Hold, worst            -0.389 ns (capture)     -0.240 ns (capture)
Port skew              pass                    pass
Clock slew, typical    535.7 ps, 23 pins       171.9 ps, 1 pin
Slew over the limit    141 pins                66 pins
Capacitance            2 pins                  1 pin
Fanout over 8          1 pin                   none
Cells, cell area       54,120, 1,074,983 um2   55,021, 1,091,991 um2
=====================  ======================  ======================

Two causes stand out in r26. Setup repair had strung 28 ``sg13g2_buf_1``
rebuffer cells in a row on a side path of the scheduler, which routing
then made critical (3 ns of the path's delay)::

   u_scheduler/_12495_/Y (sg13g2_nand3b_1)   6.725
   u_scheduler/rebuffer19376/X (sg13g2_buf_1) 6.939
   ...                                        (27 more)
   u_scheduler/rebuffer19211/X (sg13g2_buf_1) 10.094

And the tree builder had left the phase gate of shift clock 2 driving its
group's clock mux 1,451 um away alone: 398 fF on an ``sg13g2_slgcp_1``
with a slew of 2.5 ns at slow, which delays group 2's capture clock by
about 3 ns and gives the capture hold misses into G2's pins::

   u_test_clock/g_phase[2].u_gate/u_cell/GCLK  398.1403  2.5052  1.7949  3.6480

Round 2 therefore removes rebuffer chains of four cells or more after each
setup repair and repairs setup again by sizing alone (``unchain``), and
puts repeaters on long nets that a clock gate drives. The remaining clock
slew pin lies on a spine 2 lane net whose farthest sink is 798 um from its
driver, just under the repeaters' threshold of 800 um.

12. Timing ECO, round 2 (r27)
=============================

Round 2 (``eco2``, 40 minutes, commit e26220b) removed the 33 rebuffer
cells in chains of four or more that round 1 had left (and 17 that its own
setup repair strung), and put six ``sg13g2_buf_8`` on shift clock 2's
phase gate net. Its sessions' timer read +0.098 ns of setup before the
last design repair and -0.060 ns after it, and +0.034 ns of hold, before
routing. The router ended with no violation. Sign-off's full run on r27:

=====================  ======================  ======================
Figure                 r26 (round 1)           r27 (round 2)
=====================  ======================  ======================
Setup, slow            -0.587 ns, 179 ep.      -0.440 ns, 63 ep.
Setup, total           32.87 ns                11.54 ns
Hold, worst            -0.240 ns (capture)     +0.040 ns
Port skew              pass                    pass (0.234 ns at slow)
Clock slew, typical    171.9 ps, 1 pin         210.4 ps, 3 pins
Slew over the limit    66 pins                 58 pins (2.976 ns)
Capacitance, fanout    1 pin, none             pass
Cells, cell area       55,021, 1,091,991 um2   55,122, 1,095,805 um2
Hold buffers           not counted             1,977 (2.91% of area)
=====================  ======================  ======================

The full run passes lock, design, size, structure, antennas, grid,
placement, crossings, coverage, routing, equivalence, parasitics, corners,
macros, LVS, the RTL and gate-level benches, power (157.5 mW), IR drop
(0.266%), DRC, constraints, exceptions, levels, goals and mutants (96.7%).
Its record check fails on the figures that the RTL change moved (power
153.37 to 157.51 mW, 34,187 to 34,909 synthesized cells, timed endpoints
73,433 to 76,023); they were recorded again from runs of the size,
parasitics, slack, power and IR checks and of the constraint checks
(``--record``). Slack, clocks and electrical stay open:

* setup -0.440 ns at slow in func and bist, from G2's reply valid through
  the merge into reorder entries (``u_group2/rsp_valid[6]`` to
  ``u_reorder/g_port[6].g_entry[9].data[19]``), the path that r23 missed
  by 0.526 ns;
* clock slew 210.4 ps at typical on three clock pins of spine 2's lane 1
  write-data registers, on the leaf net that was 798 um long in r25 and
  escaped the repeaters' threshold of 800 um;
* slew over 2.507 ns on 58 pins of the reply lanes into the reorder
  entries, up to 2.976 ns.

Each round's last session clears every wire, and the flow routes the top
again from a new global route, so that the extraction that the next round
reads differs from the timer's view of the round by about 0.5 ns on the
worst paths (round 2: -0.060 ns before routing, -0.440 ns after). A trial
on the group's routed database showed that the router keeps the global
route's guides in the database and follows them: with 20 nets' wires
destroyed, ``detailed_route`` routed them in 282 s on 4 threads with no
violation. An ECO round that keeps the unchanged nets' guides
(``global_route -start_incremental`` and ``-end_incremental``) is the next
step, not yet run.

The project's own checks on r27: flat timing reads setup -0.465 ns in func
and bist at slow (64 endpoints, G2's reply register into the reorder
entries, as at sign-off) and passes hold in every mode and corner, input
hold included, since the port budgets now take the reference pins that the
top's sign-off run resolved (r23: input hold -0.302 ns in capture).
The hold-buffer share is 2.91%, the scan enable's timing against the
four-cycle gap passes (hold +0.350 ns at slow, -0.010 ns on r23), and the
final-netlist shift (546 outputs, 512 of them through the stall select),
BIST and four-state runs pass. The group-pin skew check fails at every
group at slow, worst at G3 (1.579 ns in func, 1.679 ns in capture), whose
spine 3 lane registers sit behind the ECO's clock repeaters (up to 5.845
ns of insertion against the group registers' 4.09 to 4.44 ns).

13. Findings
============

The top's detailed routing converged once global routing used the kit's
usual layer adjustments and global placement spread the band by the
router's own congestion map. The routed top is clean in routing, antennas,
DRC and LVS. An ECO's timer must estimate the nets that repair adds: read
against the extraction alone, repair works blind on them. The release
gates' enable could not be closed by skew within the port skew bar, and
the RTL change of e4ea52b removed the path: the gates now have 3 ns to
spare and hold closes in every mode. Setup repair strings rebuffer chains
that routing then makes critical, and must be cleaned after it. What
remains is the reply merge from the far groups into the reorder entries,
and an ECO round that reroutes the whole top moves it by about 0.5 ns; a
round that keeps the unchanged nets' global route is the next step.

14. ECO round with kept routing (r28)
=====================================

Round 3 on r27 (``eco3``, trial on the flow of commit 8d08bfe before it
was committed) kept the routing of every net that the round did not change.
Each session starts an incremental global route before it repairs, so that
the router follows its edits, and ends it once the cells are legal, which
saves the new nets' guides with the database. The last session compares
each net with a snapshot taken when the round began, destroys the wires of
the 356 nets that changed and routes them in detail along their guides.
The first try marked the changed nets for one global route in the last
session alone, and 169 nets that earlier sessions had created got no guide
(the router knows only nets that it has seen created), so the session
stopped on unrouted nets. The second stopped on ``remove_buffers`` inside
an incremental route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

since removing a buffer asks the router to merge two routes. Setup repair
after the first step therefore sizes and swaps pins only (``size``) and
removes no buffer. The round took 20 minutes, with 7 minutes of detailed
routing and one antenna repair. Sign-off's parasitics, slack, electrical
and clocks checks then read:

=====================  ======================  ======================
Figure                 r27 (round 2)           r28 (round 3, kept)
=====================  ======================  ======================
Setup, slow            -0.440 ns, 63 ep.       -0.270 ns, 12 ep.
Worst setup path       G2 reply into reorder   ingress port select
                                               into scheduler tag
ECO timer before       -0.060 ns               -0.253 ns
routing
Slew over the limit    58 pins (2.976 ns)      60 pins (2.965 ns)
=====================  ======================  ======================

The round's own timer and sign-off now agree within 20 ps, where a round
that routed the whole top again moved by 0.38 ns. The reply path is
closed. What remains sits behind cells that have no larger size in the
kit (``sg13g2_o21ai_1`` with 122 fF at 1.83 ns of slew, ``sg13g2_nand4_1``
with 102 fF) on long wires, which sizing alone cannot mend, and the same
kind of cell behind the slew misses. Design repair had reported each of
those nets as repaired (22 nets, 2 buffers): it finds the violation on the
extraction but plans its repeaters on the placement estimate, which lies
short of the routed wire. Later rounds give it a 40% slew margin.

15. Drop from the six taps
==========================

Sign-off had fed each rail over all of its TopMetal2 straps, which the grid
makes pins, while the chip feeds it at six taps. With the taps as the only
sources (``power.sources``), r27 dropped 1.114% on VSS and 1.075% on VDD,
against the top's share of 0.8%, worst in the band's west half::

   fail drop/VSS: 1.1138 % (at most 0.8), 13.4 mV at antenna_group_373 (1013.52, 1039.5)

The same layout with its TopMetal2 straps widened from 10 to 30 um by a
script dropped 0.724%. Commit 814e702 draws the straps 30 um wide and
names the taps in the sign-off configuration.

16. Clock tree balanced at the group pins (r29)
===============================================

The registers of the top that face a group's pins sat up to 0.43 ns from
the group pin's arrival plus the group's insertion in r25's tree, by the
report of the built tree (``make spm-clock-report``, placement
parasitics): spine 0's lane gates hung on the main tree as if they were
registers, so that the gate and its three-level subtree came on top. Three
findings shaped the clock stage of r29:

* ``-balance_levels`` is obsolete in this version of the tree builder
  (CTS-0132) and changed nothing.
* The post-CTS step read the constraints again, which create the clocks
  again as ideal, and repaired setup and hold on ideal clocks. It now
  propagates the built tree first.
* A balance step moves each gate above the pin registers, and each lockup
  latch, to the level of the main tree whose input arrives nearest the
  wanted time, or delays it by ``sg13g2_buf_2`` (0.109 ns each) where it is
  early. Latencies are those of ``core_clk`` alone: with the flow's
  constraints the shift clocks reach the same pins, and a first try that
  read the worst arrival of any clock added over 1,000 delay buffers.

Leaf clusters are now held within 100 um. The built tree of r29:

========  ==========  =============================  ==========================
Group     Pin (ns)    Top pin registers (ns)         Worst from target (ns)
========  ==========  =============================  ==========================
G0        2.799       4.354 to 4.760                 0.241 (r25: 0.428)
G1        2.827       4.354 to 4.589                 0.194 (r25: 0.232)
G2        2.786       4.326 to 4.604                 0.180 (r25: 0.218)
G3        2.770       4.354 to 4.690                 0.200 (r25: 0.332)
========  ==========  =============================  ==========================

The step moved 18 branches up the tree and added 49 delay buffers. Spine 0's
lanes 2 to 4 stay 0.15 to 0.24 ns late. The step found no better level
for them, and why was not traced.

17. Rebuilt top and two kept-routing ECO rounds (r29 to r31)
============================================================

The top was built again from the floorplan with the 30 um straps, the
balanced tree and leaf clusters of 100 um (r29, commit 8d08bfe's flow,
synthesis reused), then repaired by two ECO rounds that keep their routing
(r30, r31). Detailed routing of r29 converged in 23 minutes on 8 threads
(r25: 39), with no global-route overflow. Round 1 (``eco``, 40 minutes)
repaired setup with buffers in its first session and by sizing after. Its
last session ended on a script error after the database was written,
because ``eco.tcl`` was edited while the session ran (openroad reads the
script as it goes), and the round's last steps were run by hand with the
same commands. Round 2 (``eco2``, 21 minutes, commit 9f26767) put
repeaters on the long clock nets that the tree stage had left and repaired
design rules before sizing. The figures are sign-off's, worst over every
mode and corner: r29 and r30 from the parasitics, slack, electrical and
clocks checks, r31 from the full run.

=====================  ======================  ======================  ======================
Figure                 r29 (routed)            r30 (round 1)           r31 (round 2)
=====================  ======================  ======================  ======================
Setup, slow            -2.025 ns, 1,377 ep.    -0.402 ns, 52 ep.       passes
Hold, worst            -0.393 ns (capture)     +0.055 ns               passes
Clock slew, typical    558.1 ps, 17 pins       531.6 ps, 17 pins       passes
Slew over the limit    144 pins (4.531 ns)     2 pins                  none
Capacitance            1 pin (416 fF)          1 pin (409 fF)          none
Cells, cell area       53,888, 1,068,789 um2   54,924, 1,085,915 um2   54,984, 1,087,426 um2
=====================  ======================  ======================  ======================

Round 1's timer read -0.079 ns before its last design repair and -0.241 ns
after, and sign-off -0.402 ns: design repair had hung single-drive fanout
buffers on G1's reply valid after sizing, which no later step revisited::

   u_group1/rsp_valid[6] (spm_group)   21  296.7 fF  3.575 ns
   fanout19859/X (sg13g2_buf_1)         8   60.5 fF  0.403 ns
   fanout19858/X (sg13g2_buf_1)         7   46.1 fF  0.427 ns

Round 2 therefore repairs design rules before sizing in its last session.
The tree stage had left shift clock 2's phase gate driving its group's
clock mux 1,451 um away alone (409 fF) and two lane leaf nets on each of
spine 3's lanes 0 and 1 over 1,200 um long, which round 2 split with 3 to
6 repeaters each.

The project's own checks on r31 pass but one: flat timing in every mode
and corner (setup +0.089 ns and hold +0.001 ns in func, at slow and fast),
the hold-buffer share (2.87%, 1,934 buffers, counted pass by pass), the
scan enable against the four-cycle gap, the targets, the final-netlist
shift, BIST and four-state runs, and the shift workload's drop (0.318%
from the taps). The registers at the group pins still miss the 0.3 ns
bound::

   FAIL func/slow pins u_group3 core_clk 644 group registers from 4.039 to 4.387 ns,
        383 top registers from 4.135 to 5.701 ns; farthest 1.398 ns from their mean
   FAIL capture/slow pins u_group3 test_clk 644 group registers from 5.332 to 5.680 ns,
        383 top registers from 5.678 to 7.243 ns; farthest 1.556 ns from their mean

In func the misses come from round 2's clock repeaters on spine 2 and 3
lanes, which the balance step at the tree never saw, and from spine 0's
lanes 2 to 4, which it could not move. In capture the test clock reaches
the top's registers at the pins up to 1.5 ns after the groups' pin
registers, which was not traced further, and the balance step reads
``core_clk`` alone. The attempts so far are the stock tree with the ECO's repeaters
(r27: 1.579 ns) and the balanced tree with round 2's repeaters (r31:
1.398 ns). The next one is to build the repeaters of long clock nets in
the tree stage ahead of the balance step, and to balance the capture clock
at the muxes.
