.. ============================================================================
.. antennas.rst  Antenna diodes at the group's pins and SRAMs, r51
.. ============================================================================

=========================================
Antenna Diodes at the Group and SRAM Pins
=========================================

1. The metal that no check saw
==============================

A net that crosses the edge of a group or an SRAM is routed partly at each
level. The flow's antenna repair and the sign-off command's antenna check
read the LEF of the block below, and the group's abstract gives no gate
area and no metal, so neither level sees the other's wire on the gates that
it charges. The group's pins are Metal4 shapes on its north edge. A group
net that reaches its pin from Metal5 leaves the pin's Metal4, and the top's
Metal4 on it, joined to no diffusion until Metal5, so the gates behind the
pin collect both levels' metal up to Metal4.

The kit's antenna deck hides this too, since it counts a net's drivers and
diodes on every layer once they are joined at any layer. The project's
antenna check (``make antenna-check``) runs the deck with two edits, made
at run time on a copy: a driver or diode protects a gate only on the
layers from the one that joins it upwards, and the limit without a diode
(200) applies throughout. A ratio up to 220 is accepted under this reading,
and every marker is listed. The check runs on both levels' final GDS, with
the SRAMs and the groups in, and fails on an inverter whose input carries
a bare Metal1 plate (``make antenna-check-fails``: 14 markers over 220 on
its two gates). The r50 layouts were not run through it.

2. Change
=========

- Before global routing the group's flow puts an ``sg13g2_antennanp``
  beside every SRAM input, every gate that an SRAM output drives and every
  signal port but ``clk`` (commit ff8947b, ``flow/spm_group/diodes.tcl``):
  372 diodes at the SRAMs and 657 at the ports on r51. Each diode records
  the pin that it serves, so that a second pass adds none.
- The top keeps its diodes beside the group inputs and beside the gates
  that the groups drive on nets over 100 um (Top-Level Routing).
- The group's ECO repairs hold after its sizing step (commit 4daa8f1). With
  the diodes the routed group missed hold at the SRAM inputs at fast::

     u_bank0.u_sram.u_macro/A_DIN[6]     1.09    1.08   -0.01 (VIOLATED)
     u_bank0.u_sram.u_macro/A_ADDR[7]    1.04    1.04    0.00 (VIOLATED)

  and 23 delay cells at a margin of 0.05 ns brought the worst hold to
  +0.052 ns in the ECO's own timing. Six of them lie on input port paths
  (``bist_check``, ``bist_clear``, ``bist_wen``, ``req_addr[3]``,
  ``req_wdata[135]`` and ``req_wdata[137]``), whose setup requirement in
  the group's views moved by about 0.7 ns at slow, within the group's port
  budgets.

3. Port diodes on the group alone
=================================

The port diodes were tried on r51's routed group before its ECO, with a
Metal4 plate of 300 x 0.3 um added to each of the 385 input pins to stand
for the top's wire. The following table gives the strict check on the
three layouts.

==========================================  ======================  ======================
Layout                                      Gates over 220          Markers at 220 or below
==========================================  ======================  ======================
group as routed                             0                       8 (one gate pair, 200.1)
with the plates                             0                       8 (the same)
with the plates, all 1,220 diodes removed   720 (726 on Metal4)     76
==========================================  ======================  ======================

The gate pair at 200.1 is the input of the output buffer ``output4824``,
on a group-internal net of about 320 um from a flip-flop that joins it on
Metal5.

4. Run r51
==========

r51 is the build of commits ff8947b to 4daa8f1 from an empty build folder,
run step by step. The group's ECO ran twice, first without the hold step
and then with it. The final views were written 0.4 s before the top's detailed
placement started, so the top's synthesis, floorplan, global placement and
placement repair read the first views, and its detailed placement and
later stages the final ones. At slow these differ from the first ones by under 1 ps on 618 of
the 660 pins, by up to 0.105 ns on ten more (``req_wdata[106]`` the
largest), and by 0.61 to 0.73 ns on the six pins above.

The strict check took 4 minutes on the group's GDS and 21 to 22 minutes on
the top's. Its results are listed in the following table.

==========================================  ==================  ==========================
Layout                                      Gates over 220      Markers at 220 or below
==========================================  ==================  ==========================
group, final (ECO)                          0                   8 (200.1, as in Section 3)
top before its ECO rounds                   5                   8 (the same gate pair)
top after its second ECO round              0                   8 (the same gate pair)
top, final (third ECO round)                0                   20 (the same, and a top
                                                                gate pair at 201.7)
==========================================  ==================  ==========================

The top before its ECO rounds is not a deliverable, but its five gates show
what the diodes do not cover. Two are the scan input of
``u_spine1/g_lane[0].write`` at 356.4 from Metal2 upwards, whose net joins
its driving flip-flop only above Metal2, and three are the input of the
buffer ``u_apb/wire17807`` at 240.3 from Metal5 upwards, whose five repair
diodes the router joined to it only above Metal5. Both nets are the top's
own. Neither gate is over the limit in the later layouts, and how the ECO
rounds changed their nets was not traced, so such a net can come back in
another build (Section 5). The top's flow places 1,964 diodes at the
groups' nets on r51. The final top's gate pair at 201.7, from Metal2
upwards at (3502.7, 1109.3) um, was not traced.

5. Hold round on the top
========================

Sign-off's full run of r51's top after two ECO rounds failed one check,
hold in capture::

   fail hold/capture/typ_1p20V_25C: -0.046179 ns (at least 0), u_spine3/g_lane[4].wdata[4]$_DFF_P_/Q to u_group3/req_wdata[132]; 15 of 17644 endpoints miss, by 0.3362 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.12108 ns (at least 0), u_spine3/g_lane[4].wdata[4]$_DFF_P_/Q to u_group3/req_wdata[132]; 131 of 17644 endpoints miss, by 6.119 ns in all

Round 2's capture session had ended at +0.080 ns in its own timing. The
miss is of the class of r42's (Top-Level Clock Tree at the Group Pins,
Section 8): launch in a spine, capture at G3's pins behind its clock mux,
read at its hold margin by round 2 and below zero by sign-off's
extraction. Its cause was not traced further. The hold round of r46, which
repairs hold alone on round 2's extraction, is now round 3 of the flow
(commit 74ffd5d), and the sign-off configuration reads its database.

Round 3 read the same miss as sign-off before its capture session (-0.121
ns at fast). The func session changed nothing, the capture session put 81
hold buffers on the endpoints under its margin of 0.08 ns and ended at
+0.080 ns, the shift session added one, and the last session routed the
468 nets that the round changed, with no router violation; the router's
antenna repair added 15 diodes. Sign-off's full run on round 3's database
passed every check (SIGNOFF PASS spm: 31 passed), with the figures of the
following table.

=============================================  ===============  ===============
Check                                          round 2          round 3 (final)
=============================================  ===============  ===============
sign-off, hold, capture at fast                -0.121 ns        +0.080 ns
sign-off, hold, capture at typical             -0.046 ns        +0.108 ns
sign-off, hold, worst over modes at fast       -0.121 ns        +0.080 ns
sign-off, setup, worst over modes at slow      passed           +0.149 ns
sign-off checks failed                         slack            none
=============================================  ===============  ===============

Round 2's full run was stopped once its slack check had failed, so its
later checks did not run; its setup figure was not kept.

6. Own checks
=============

Every own check of ``make signoff`` was run on r51's final databases and
sign-off runs, each with its bad input, and passed but one. The group-pin
clock check fails in capture at slow::

   FAIL capture/slow pins u_group2 test_clk 647 group registers from 5.480 to 5.755 ns, 389 top registers from 5.448 to 5.955 ns; farthest 0.311 ns from their mean, at most 0.300
   FAIL capture/slow pins u_group3 test_clk 644 group registers from 5.821 to 6.097 ns, 383 top registers from 5.533 to 5.955 ns; farthest 0.318 ns from their mean, at most 0.300

r50 passed this session with 0.186 ns. G3's group registers are clocked
0.3 ns later than the other groups' in capture, behind the same clock mux
as round 2's hold misses; the cause was not traced, and the item stands in
``signoff/pending``. The hold-share check's bad input held the group to 1%,
which r51's group (0.96%) meets, so it now holds it to 0.5% (commit
244ab74).

7. Open
=======

- The group-pin clock check in capture at slow (Section 6).

- The flow's antenna repair uses the kit's reading, which counts a driver
  or diode on every layer once it is joined at any layer. A top net whose
  driver or repair diodes join it only above a long lower-layer wire can
  pass the flow and break the strict reading, as two nets of r51's top did
  before its ECO rounds. Only the check on the final GDS finds them.
- The check passes with a gate pair at 200.1 inside the group and one at
  201.7 in the top, over the limit of 200 and within the 220 that this
  reading accepts.
- The block's own pins carry no diodes (Integration Notes, Section 3.1).
- The sign-off command's antenna check reads the abstracts and passes the
  layouts whatever this check finds.
