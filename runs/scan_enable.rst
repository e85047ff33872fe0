.. ============================================================================
.. scan_enable.rst  Scan enable into the test clock generator, r47 to r50
.. ============================================================================

=========================================
Scan Enable into the Test Clock Generator
=========================================

1. The untimed path
===================

The tester changes ``test_scan_en`` at a falling edge of ``test_clk``
(Scan Description, section 8.2). The change masks the phase gates' enables
at once (``scan_en_change`` in ``spm_test_clock``), and ``scan_en_sample``,
``gap_count``, ``phase_count`` and ``pulse_enable`` take it at the next
rising edge, 5 ns later. A later arrival passes one more phase-0 pulse
after the last load shift, or a second capture pulse. Up to r45 nothing
timed this bound:

- every sign-off mode holds ``test_scan_en`` by case analysis;
- the scan-enable check gave every endpoint, the generator's included, the
  four-cycle gap (35 ns from the falling edge);
- the flow constraints launched the pin 3.0 ns after the rising edge,
  counted from the mean arrival of ``test_clk`` at the registers;
- the final-netlist simulations have no delays.

On r45 the check reported +29.323 ns at slow in its 35 ns window, and no
report gave the arrival at the generator.

2. Change
=========

Commit 661a6a4 times the pin from the falling edge at the pins with a
2.0 ns input budget, now stated in the Integration Notes (section 6), in
the flow constraints and in the scan-enable check. The check keeps the
half cycle, with no multicycle, for every endpoint inside ``u_test_clock``
and requires the nine flip-flops and the four phase gates among them;
every other scan enable keeps the four-cycle gap.

3. Trial placements
===================

r47 and r48 are top placements of commit 661a6a4's constraints with the
group's placed views (``make group-views``), timed at slow with ideal
clocks and placement parasitics. The generator lies about 1.5 mm from the
pin, at (450, 1180) um, since it is placed with the clock muxes in the
west strip. In r47 the generator's pins hung on the port's net beside
the tree's first buffer, and the port buffer, an ``sg13g2_buf_1``, drove
the 1.5 mm wire::

   7.01 ^ test_scan_en (in)
   8.22 ^ input6275/X (sg13g2_buf_1)              slew 1.80 ns
   9.37 ^ u_test_clock/_35_/Y (sg13g2_xnor2_1)
  10.01 ^ u_test_clock/pulse_enable[2]$_DFF_P_/D  slack -0.72 ns

r48 splits the port's net at the pin into the generator's branch and the
tree's (``flow/spm/scan_enable_branch.tcl``), so that design repair
buffers each on its own. The generator's branch became a chain of three
repeaters along the wire, and the same endpoint met with +0.21 ns, the
worst generator endpoint (``phase_count[1]``) with +0.15 ns.

4. Build r49
============

r49 is the build of this change. The group's stages were built by commit
07d2dbe in a clean clone (4 threads), whose group inputs equal those of
661a6a4, and the top's from an empty folder by 661a6a4 (8 threads, both
ECO rounds). Every step of ``make signoff`` then ran on that build, one by
one and several side by side, at commits b801518 and 51c80f1, which add
report scripts and mend the band lane check (below). All 28 steps passed:
SIGNOFF PASS ``spm_group`` (30 passed) and ``spm`` (31 passed), both with
the lock in place.

The port's net at the pin drives the generator's own ``sg13g2_buf_8``
(``u_test_clock/scan_enable_generator5883``) and the tree's first buffer.
Design repair kept the first and put three repeaters on the 1.5 mm route
to the generator. The scan-enable check on the final netlists, at slow::

   7.035 ^ test_scan_en (in)
   7.167 ^ u_test_clock/scan_enable_generator5883/X (sg13g2_buf_8)
   7.745 ^ u_test_clock/wire17642/X (sg13g2_buf_8)
   8.921 ^ u_test_clock/pulse_enable[2]$_DFF_P_/D          slack 1.002 ns
   PASS scan_enable/slow generator_endpoints 13 endpoints in u_test_clock, every flip-flop and phase gate
   PASS scan_enable/slow generator_setup worst 1.002 ns at u_test_clock/pulse_enable[2]$_DFF_P_/D, half a cycle, arrival 3.921 ns after the falling edge
   FAIL scan_enable/slow generator_setup worst -3.998 ns ...  (bad input: the change 7.0 ns after the falling edge)

The figures before and after are listed in the following table, at slow
unless marked.

=============================================  ===================  ===================
Figure                                         r45                  r49
=============================================  ===================  ===================
generator endpoints, half cycle                not timed            +1.002 ns (fast
                                                                    +2.093 ns)
other scan enables, four cycles                +29.323 ns           +27.218 ns
scan enable hold, other enables                +1.116 ns            +1.005 ns
top setup, sign-off                            +0.273 ns            +0.257 ns
top hold, sign-off (fast)                      +0.068 ns            +0.069 ns
group-pin registers, farthest (func)           0.205 ns             0.202 ns
top IR drop, func                              0.575%               0.577%
hold buffers, top                              1,881 (2.78%)        1,935 (2.86%)
=============================================  ===================  ===================

The four-cycle figure of r49 counts from the 2.0 ns budget after the
falling edge, where r45 counted from the edge itself.

The band lane check stopped on r49's global route with STA-2201: the port
``test_scan_en`` now drives two buffers, and ``get_cells`` of a port's pin
returns every instance on its net. Commit 51c80f1 ends a lane at a port,
which gives the same lanes as before (3,123 lanes, longest 1,779.5 um,
worst slew 2.312 ns, both passing).

Not run on r49: ``make signoff`` as one command, ``signoff run --release``
and ``make handoff``.

5. Run r50
==========

r50 is ``make signoff`` as one command from an empty build folder in a
clean clone of commit 0d778c8. Its flow, constraints and checks equal
those of 51c80f1 but for the log file of the BIST check's bad input
(39f59a4); the other commits between them change documents and records.
It ended after 20,343 s (5 h 39 min) with::

   signoff: 28 passed, 0 failed

The sign-off command's verdicts, from the same log::

   SIGNOFF PASS spm_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spm: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL spm_group-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL spm-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The two PARTIAL verdicts are the shift-workload power runs, which run only
the power and IR checks by design (``make power-shift-group`` and ``make
power-shift-top``); both passed them.

Every database of r50 equals r49's byte for byte (md5 of the group's and
the top's routed and final databases and netlists), and every figure that
``make handoff-figures`` prints from the build equals r49's (294
figures), so the figures of Section 4 stand for r50.

Not run on r50: ``signoff run --release`` and ``make handoff``.
