..
   ============================================================================
   scan.rst  Scan description for chip integration
   ============================================================================

=====================================
Dolorest-SPM scan description
=====================================

1. Overview
===========

Dolorest-SPM has six scan chains, each with one input port ``scan_in[k]``
and one output port ``scan_out[k]``. Every flip-flop of the design is a scan
flip-flop (``sg13g2_sdfrbpq_1``) on one of these chains, except the nine
flip-flops of the test clock generator ``u_test_clock``, which make the
shift and capture pulses. The chains shift on four staggered phases of
``test_clk``, one phase per bank group, so that no more than a quarter of
the flip-flops switch on any one edge.

The clocks, modes and the generator are described in the design
specification, section 5. This document gives what a tester program needs:
the chain order, the chain lengths, the phases and latches along each chain,
and the shift and capture protocol.

2. Chain order
==============

Chain *k* runs through the levels in the following order. Each bank group
holds six chains of its own, stitched by location after global placement,
and the top holds six segments, stitched the same way. The RTL connects the
levels, and each group boundary has a lockup latch (``sg13g2_dllrq_1``)
clocked by the launching group's clock.

====  ==========================  =========================  ===============
Step  Element                     Clock in shift             Bits
====  ==========================  =========================  ===============
1     ``scan_in[k]``              sampled on phase 3
2     ``u_group3`` chain *k*      phase 3                    718 or 719
3     lockup latch                ``group_clk[3]``, low      0
4     ``u_group2`` chain *k*      phase 2                    718 or 719
5     lockup latch                ``group_clk[2]``, low      0
6     ``u_group1`` chain *k*      phase 1                    718 or 719
7     lockup latch                ``group_clk[1]``, low      0
8     ``u_group0`` chain *k*      phase 0                    718 or 719
9     lockup latch                ``group_clk[0]``, low      0
10    top segment *k*             phase 0                    1,327 or 1,328
11    output gate, ``scan_out``   ``test_mode`` and
                                  ``test_scan_en``
====  ==========================  =========================  ===============

A latch is transparent while its clock is low. It adds no bit, and holds the
last bit of its group through that group's shift pulse.

3. Chain lengths
================

The lengths below are those of run r25 (top) and run r11 (group), read from
the chain files that the flows write, ``scan_chains.txt`` in each level's
results. Chain 0 of each group has one flip-flop more than the others,
since 4,309 flip-flops do not divide by six, and the top's 7,966 flip-flops
leave segments 2 and 5 one shorter than the rest.

=====  =======  =======  =======  =======  ===========  ==========
Chain  Group 3  Group 2  Group 1  Group 0  Top segment  Total bits
=====  =======  =======  =======  =======  ===========  ==========
0      719      719      719      719      1,328        4,204
1      718      718      718      718      1,328        4,200
2      718      718      718      718      1,327        4,199
3      718      718      718      718      1,328        4,200
4      718      718      718      718      1,328        4,200
5      718      718      718      718      1,327        4,199
=====  =======  =======  =======  =======  ===========  ==========

The first bit shifted in ends in the top segment's last flip-flop, next to
the output gate. One load or unload takes 4,204 shifts of four ``test_clk``
cycles, 168.2 us at the 10 ns ``test_clk`` period. Chains 1 to 5 are padded
with four or five leading don't-care bits to the length of chain 0.

4. Shift and capture protocol
=============================

4.1 Static signals
------------------

``test_mode`` is high for the whole test. ``rst_n`` and ``presetn`` are held
high, and reach the flip-flops directly, since the reset synchronizers are
bypassed in test mode. The load/store and APB inputs are don't-care and are
held at 0. ``clk`` and ``pclk`` may stop; in test mode the clock muxes pass
only the test clock.

4.2 Sequence
------------

1. Raise ``test_mode`` and ``test_scan_en`` with ``test_clk`` low.
2. Apply four ``test_clk`` cycles. The generator passes no pulse in them.
3. Shift. Each ``test_clk`` cycle pulses one phase, in the order 0, 1, 2, 3,
   and one shift is four cycles. Change ``scan_in`` while ``test_clk`` is low
   in the cycle after a phase-3 pulse; group 3 samples it on the next
   phase-3 pulse. ``scan_out`` changes after each phase-0 pulse and is
   strobed before the next one.
4. After the last phase-3 pulse, lower ``test_scan_en`` with ``test_clk``
   low, and apply four cycles with no pulse.
5. Capture. Every ``test_clk`` pulse now clocks every flip-flop of both
   levels. One capture pulse is usual.
6. Raise ``test_scan_en`` with ``test_clk`` low, apply four cycles with no
   pulse, and unload as in step 3, loading the next pattern at the same
   time.

``scan_out`` is forced low whenever ``test_mode`` or ``test_scan_en`` is
low.

Each ``ls<p>_rdata`` bit shows the port's held register while ``stall`` is
high and its release register otherwise, so a pattern observes one of the
two at the pins. The stall register's flip-flop
(``u_scheduler/stall``) holds the complement of ``stall``, because the kit
has no flip-flop with an asynchronous set.

4.3 Timing
----------

Within one level, a shift path runs from one phase pulse to the same phase
four ``test_clk`` cycles later (40 ns). Between groups, the capturing group
pulses one cycle before the launching group, which gives 10 ns of hold
margin and 30 ns for setup. From group 0 to the top segment both ends are on
phase 0, and the lockup latch gives the hop half a ``test_clk`` period of
hold margin. ``test_scan_en`` has four ``test_clk`` cycles to settle at
every scan enable after each change.

5. Flip-flops outside the chains
================================

=======================================  =====  =====================================
Instance                                 Count  Reason
=======================================  =====  =====================================
``u_test_clock`` phase, gap and sample   9      make the shift and capture pulses;
flip-flops                                      their scan enable and scan data are
                                                tied low
=======================================  =====  =====================================

No chain segment ends on the first stage of a synchronizer: the flow keeps
each synchronizer's second stage right after its first stage.
