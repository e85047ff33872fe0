.. ============================================================================
.. band_lanes.rst  The lanes across the band at global route, runs r43 and r44
.. ============================================================================

==========================
Band Lanes at Global Route
==========================

1. The violation
================

The lane check (``make reply-lanes``, Design Specification, Section 6.8)
reads the top after global routing. For every net between a group pin and
the first logic cell it takes the span from the driver to the farthest load
and the worst slew at the slow corner in func, against the band's repeater
pitch of 1,850 um and the max transition of 2.507 ns. On r43, the top of
the flow of commit b3425f4 (the clock plan on by default), which is the
placed and routed top of r42 as well, it failed both::

   FAIL max transition  1 of 3105 lanes over 2.507 ns, worst 2.601 ns, 0 not determined
   FAIL repeater pitch  3 of 3105 lanes over 1850 um, longest 1932.4 um, 0 not determined

The longest spans and the worst slews::

     1932.4 input       0.504 net17608      wire17609/X (sg13g2_buf_8) -> wire17608/A
     1923.6 output      1.422 bist_fail[1]  u_group3/bist_fail[1] (spm_group) -> u_bist/wire17358/A
     1923.5 output      1.582 bist_fail[0]  u_group3/bist_fail[0] (spm_group) -> u_bist/wire17362/A

      2.601 output      143.3 merge_valid[22]   u_reorder/_14630_/A
      2.322 output      288.3 merge_valid[26]   u_reorder/_20416_/A
      2.208 output      302.4 merge_valid[23]   u_reorder/_13265_/A

The release build r32 and r36 failed in the same places (2.539 and 2.603
ns, 1,932 um).

2. Diagnosis
============

The repeaters that set the spans were traced through the saved stages of
r38, whose placement is r43's: ``wire17609`` and ``wire17608`` stand at
(479, 710) and (1552, 1572) um in the placed database, and nothing later
moves them. Design repair after placement (``repair_design
-max_wire_length 500``) puts repeaters along a net's Steiner route, which
crosses the groups, and the placement step that follows pulls each cell
outside its fence to the nearest point inside it. A repeater over G1 goes
to the west strip or the band, whichever is nearer, so a chain from the
west strip at the foot of G1 to the gap between G1 and G2 kept one span of
1,932 um. G3's two ``bist_fail`` outputs run 1,924 um from the group's pin
edge to the BIST controller in the hub on one wire.

The slews are those of the groups' own output drivers, which drive like
``sg13g2_buf_1``. A reply valid output drives 21 to 32 gate inputs of the
reorder merge. On the placement estimate the lane check read
``merge_valid[22]`` at 2.077 ns on r38 and global routing at 2.601 ns (1.25
times), ``merge_valid[26]`` at 1.848 against 2.322 ns (1.26 times). Design
repair with a slew margin of 25% still left ``merge_valid[22]`` at 2.282 ns
on the estimate (run r44, first trial): it does not repair these nets, and
the same read at global routing gave 2.796 ns.

3. Fix
======

Two steps at the end of placement, once every cell stands in its fence
(``flow/spm/band_repeaters.tcl``, Design Specification, Section 6.8):

1. Each group output whose loads see more than 75% of the max transition
   on the placement estimate (1.881 ns, for the 1.25 times of Section 2)
   gets an ``sg13g2_buf_8`` at the point of a fence nearest its pin, which
   drives all its loads.
2. Each signal net whose driver lies farther than the pitch from a load
   gets an ``sg13g2_buf_8`` for its far loads, at the point inside a fence
   that keeps the longer of the two new spans shortest, and the repeater
   joins that fence. Nets still over the pitch are taken again, up to four
   rounds; the step fails if one is left.

Design repair after placement holds other nets' slews 25% under the max
transition, for the same ratio.

On r44 (r43's global placement, the flow of this record from detailed
placement on) the first step buffered six group outputs and the second
eight nets::

   [INFO FLW-0387] merge_valid\[22\]: slew 2.282 ns over 1.881 ns at 32 loads, repeater u_reorder/band_rep_217974 at (2391, 1041) in band, 20 um from the pin
   [INFO FLW-0387] bist_fail\[0\]: slew 2.429 ns over 1.881 ns at 1 loads, repeater u_bist/band_rep_317975 at (3131, 1041) in band, 25 um from the pin
   [INFO FLW-0388] band repeaters: 6 beside group output pins
   [INFO FLW-0383] round 1: net17612, 1 loads over 1850 um, repeater band_rep_1117983 at (1011, 1161) in band, longer span 976 um
   [INFO FLW-0383] round 1: u_reorder/net9186, 1 loads over 1850 um, repeater u_reorder/band_rep_617978 at (1451, 1181) in band, longer span 1021 um
   [INFO FLW-0386] band repeaters: 8 inserted, no signal net spans over 1850.0 um

Five of the eight long nets are reply lanes from the merge in the band to
the reorder entries in the west strip (about 2,000 um each), which the lane
check does not see, since they start at merge cells and not at group pins.

4. Before and after
===================

Global route, lane check and the flow's timing after global routing's
repair, slow corner:

===============================  ======================  ======================
Figure                           r43 (no band step)      r44 (band step)
===============================  ======================  ======================
lanes                            3,105                   3,126
longest span                     1,932.4 um (FAIL)       1,777.2 um (PASS)
worst slew                       2.601 ns (FAIL)         2.319 ns (PASS)
global-route overflow            0                       0
wire length (global route)       7,162,070 um            7,157,692 um
setup before / after repair      -0.468 / +0.074 ns      -0.427 / +0.061 ns
tree at the group pins, func     within 0.106 ns         within 0.106 ns
===============================  ======================  ======================

The lane check's lines on r44::

   PASS max transition  0 of 3126 lanes over 2.507 ns, worst 2.319 ns, 0 not determined
   PASS repeater pitch  0 of 3126 lanes over 1850 um, longest 1777.2 um, 0 not determined

With the 14 band repeaters taken out of r44's global-routed database
(``tests/cases/bad_lanes.tcl``, ``make reply-lanes-fails``), the nets they
split lose their route guides, the check reads the lanes on the placement
estimate and fails the pitch::

   PASS max transition  0 of 3117 lanes over 2.507 ns, worst 2.429 ns, 0 not determined
   FAIL repeater pitch  3 of 3117 lanes over 1850 um, longest 1932.4 um, 0 not determined

The max transition line passes on that input, because the estimate reads
the group outputs short (Section 2); the bad input is judged on the pitch
alone.

r44 was then routed and repaired by both ECO rounds with the skew step
(``make spm-eco CLOCK_PLAN=1``, which gives the step list of commit
c6bb5d2). Sign-off's parasitics, slack, electrical and clocks checks
passed (setup +0.273 ns, hold +0.068 ns), as did the group-pin check in all
four sessions (farthest 0.205 ns in func and 0.197 ns in capture at slow)::

   figures: period_ns=8.695 setup_slack_ns=0.27331 hold_slack_ns=0.068205
   PASS func/slow pins u_group3 core_clk 644 group registers from 3.501 to 3.849 ns, 383 top registers from 3.639 to 3.796 ns; farthest 0.205 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.535 to 5.884 ns, 383 top registers from 5.652 to 5.809 ns; farthest 0.197 ns from their mean, at most 0.300
   clock_tree: 4 sessions passed, 0 failed

The sign-off command's full run on r44 (``signoff run signoff/spm.toml
-j 4``, its own output folder) passed 29 checks, DRC, LVS, antennas,
routing, power (156.4 mW) and IR among them, and failed the record, which
holds the release build's figures::

   FAIL  record       22 of 24 items passed, 0 s
           fail setup_slack_ns: 0.27331, recorded as 0.089132 (within 0.174)
           fail wire_length_um: 6.0805e+06, recorded as 6.205e+06 (within 1.24e+05)
   SIGNOFF FAIL spm (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Of the project's own checks on r44, flat timing passed in all eight
sessions (least margin hold +0.001 ns in bist at fast, the group's own
path), scan enable against the pulse gap in both corners, the hold-buffer
share (2.78%, 1,881 buffers counted over 14 passes) and the scan targets
(six chains of 1,327 to 1,328 flip-flops). The joined IR check was run
without the shift workload's power run and without an IR figure in the
folder that it reads, and failed on those missing inputs; it has not been
judged on r44. The final-netlist simulations were not run on r44.

r43, the same top without the band step and without the skew step, passed
the four sign-off checks with setup +0.195 ns and hold +0.063 ns (Top-Level
Clock Tree at the Group Pins, Section 7).

5. Not covered
==============

- The lane check reads func at the slow corner only.
- The spans are Manhattan distances between pins, not routed lengths.
- r44 is a trial: its placement starts from r43's global placement in a
  worktree. r45, one ``make signoff`` from an empty build folder on commit
  276a348, built the same top (the same databases up to detailed routing)
  and its lane check passed with the same figures (Top-Level Clock Tree at
  the Group Pins, Section 9).
