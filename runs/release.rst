.. ============================================================================
.. release.rst  Release 1.0 build (run r32)
.. ============================================================================

=====================
Release 1.0 build
=====================

Run r32 is the release build of commit 9a137c8, tagged ``v1.0``. A clean
clone of the commit, with an empty build folder, ran ``make signoff`` to
its end, then ``signoff run --release`` at both levels and ``make handoff``.
The lines below are copied from their output.

1. make signoff
===============

One command built the group (synthesis to its ECO and routed views) and the
top (synthesis to its two kept-routing ECO rounds), ran the sign-off
command in full at each level and its scan-shift power runs, and then the
project's checks. It took 15,846 s, the group on 4 threads and the top on
8. The lock is not applicable in the clone, which has no lock to compare.

::

    SIGNOFF PASS spm_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS spm: 30 passed; not applicable: lock, frozen, rebuilt, faults
    clock_tree: 0 sessions passed, 4 failed
    signoff: step clock-tree failed
    signoff: 25 passed, 1 failed

The failed step is the group-pin skew check, with the figures of r31:

::

    FAIL func/slow pins u_group3 core_clk 644 group registers from 4.039 to 4.387 ns,
         383 top registers from 4.135 to 5.701 ns; farthest 1.398 ns from their mean, at most 0.300
    FAIL capture/slow pins u_group3 test_clk 644 group registers from 5.332 to 5.680 ns,
         383 top registers from 5.678 to 7.243 ns; farthest 1.556 ns from their mean, at most 0.300

The top's sign-off figures equal r31's in every entry of the report but a
simulation's run time: setup +0.089 ns (func and bist, slow), hold +0.051
ns (fast), clock slew 142.3 ps, 154.9 mW, IR drop 0.608% from the taps,
57,300 placed cells and 1,100,033 um2 of cell area with fill and diodes.
The group's equal r25's: setup +0.144 ns, hold +0.001 ns, 17.2 mW, IR drop
0.093%. Each own check that passed gave r31's figures again: hold share
2.87% (1,934 buffers) at the top and 1.22% (347) in the group, the joined
drop bound, flat timing in every mode and corner, the scan-enable gap, the
final-netlist shift, BIST and four-state reset runs, and every check's
failure on its bad input.

2. signoff run --release
========================

::

    SIGNOFF PASS spm_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    PASS  drc          3 of 3 items passed, 792 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS spm: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's release run took 13 minutes on 8 jobs. Its figures equal those
of the top's run inside ``make signoff``. The lock is not applicable in
the clone, as above. The pending list holds only the project's
own row ``clock_skew``, a check that the sign-off command does not make,
and the release run passed with it in place.

3. make handoff
===============

::

    handoff: 47 files in build/handoff, listed in MANIFEST.csv

Every row of the manifest names commit 9a137c8 and a sign-off run whose
verdict is PASS.
