.. ============================================================================
.. scan.rst  Scan chains, phases and tester protocol of spm
.. ============================================================================

==============================
Dolorest-SPM Scan Description
==============================

1. Chains
=========

Dolorest-SPM is full scan. Every flip-flop is a scan flip-flop of the kit
(``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbpq_2`` where the flow upsized it)
on one of six chains, except the nine flip-flops of the test clock
generator ``u_test_clock``, which make the shift and capture pulses. Each
chain runs from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. The
chains hold 25,202 flip-flops in all, 4,309 in each bank group and 7,966 at
the top level.

The chains shift on four staggered phases of ``test_clk``. Group *g* shifts
on phase *g*, and the top level's own flip-flops on phase 0. Phase 0
therefore clocks 12,275 flip-flops (49%) and each other phase 4,309 (17%).
In capture every flip-flop takes every ``test_clk`` pulse. The clocks and
the generator are described in the Dolorest-SPM Design Specification,
section 5.

The figures in this description are read from the final databases of
both levels in run r52, and from that run's sign-off and simulations. The
chain files that each level's flow writes (``scan_chains.txt`` in the
level's results) list every flip-flop of every segment in shift order,
the one nearest ``scan_in`` first. Each chain, traced in the final
databases through every buffer and delay cell on its scan path, holds the
same flip-flops in the same order as its chain file.

2. Chain order
==============

Chain *k* passes the elements in the following table, in shift order.
Each group holds six chains of its own, and the top level holds six
segments. The flows stitch the chains inside each level, and the RTL
connects the levels through a lockup latch at every group boundary.

====  ===============================  =====================  ===============
Step  Element                          Clock in shift         Bits
====  ===============================  =====================  ===============
1     ``scan_in[k]``                   sampled on phase 3
2     ``u_group3`` chain *k*           phase 3                718 or 719
3     lockup latch                     phase 3, open low      0
4     ``u_group2`` chain *k*           phase 2                718 or 719
5     lockup latch                     phase 2, open low      0
6     ``u_group1`` chain *k*           phase 1                718 or 719
7     lockup latch                     phase 1, open low      0
8     ``u_group0`` chain *k*           phase 0                718 or 719
9     lockup latch                     phase 0, open low      0
10    top segment *k*                  phase 0                1,327 or 1,328
11    output gate, ``scan_out[k]``     ``test_mode`` and
                                       ``test_scan_en``
====  ===============================  =====================  ===============

Each hop between groups goes from a later phase to an earlier one, so the
capturing group samples 10 ns before the launching group shifts. A lockup
latch is transparent while its clock is low. It adds no bit and holds the
launching group's last bit through that group's own pulse. The scan paths
hold only buffers and delay cells, and the output gate does not invert, so
every bit keeps its polarity from ``scan_in`` to ``scan_out``.

3. Chain lengths
================

The lengths of every segment and chain are given in the following table.
Chain 0 of each group has one flip-flop more than the others, since 4,309
flip-flops do not divide by six, and the top level's 7,966 leave segments 2
and 5 one shorter than the rest.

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

All six chains shift together, so a load or unload takes 4,204 shifts of
four ``test_clk`` cycles, 168.16 us at 10 ns. Chains 1 to 5 take four or
five leading don't-care bits to the length of chain 0. The first bit
shifted in ends in the last flip-flop of the top segment, next to the
output gate.

4. Segments
===========

4.1 Group chains
----------------

The group's chains are ordered from a first placement of the group and are
the same in all four copies. Their ends are listed in the following table,
with instance names as in the group's netlist.

=====  ====  =========================================================  =========================================================
Chain  Bits  First flip-flop                                            Last flip-flop
=====  ====  =========================================================  =========================================================
0      719   ``u_bank1.g_port[5].u_queue.g_entry[1].data[9]$_DFF_P_``   ``u_bank1.g_port[5].u_queue.g_entry[3].data[4]$_DFF_P_``
1      718   ``u_ingress.g_lane[5].wdata[17]$_DFF_P_``                  ``u_ingress.g_lane[5].wdata[25]$_DFF_P_``
2      718   ``u_bank1.g_port[5].u_queue.g_entry[3].data[27]$_DFF_P_``  ``u_bank0.g_port[0].u_queue.g_entry[0].data[32]$_DFF_P_``
3      718   ``u_ingress.g_lane[0].wdata[16]$_DFF_P_``                  ``u_ingress.g_lane[1].bank$_DFF_P_``
4      718   ``u_ingress.g_lane[1].wdata[1]$_DFF_P_``                   ``u_ingress.g_lane[1].addr[2]$_DFF_P_``
5      718   ``u_bank0.g_port[1].u_queue.g_entry[1].data[37]$_DFF_P_``  ``u_ingress.g_lane[1].addr[8]$_DFF_P_``
=====  ====  =========================================================  =========================================================

Inside the group, ``scan_in[k]`` reaches its first flip-flop through an input
buffer, on four chains followed by a delay cell for hold. The last
flip-flop reaches ``scan_out[k]`` through one or two buffers.

4.2 Top segments
----------------

The top level's flip-flops are ordered region by region (west strip, band,
hub) and cut into six segments of equal length. Each synchronizer's second
stage follows its first stage, so no segment ends on a first stage. The
segments are listed in the following table.

=======  =====  ====================================================  ====================================================  ==============================
Segment  Bits   First flip-flop                                       Last flip-flop                                        Regions, in shift order
=======  =====  ====================================================  ====================================================  ==============================
0        1,328  ``u_reorder/g_port[7].g_entry[6].data[8]$_DFF_P_``    ``u_reorder/g_port[5].g_entry[14].data[14]$_DFF_P_``  west strip
1        1,328  ``u_reorder/g_port[5].g_entry[11].data[14]$_DFF_P_``  ``u_reorder/g_port[3].g_entry[7].data[24]$_DFF_P_``   west strip
2        1,327  ``u_reorder/g_port[3].g_entry[3].data[24]$_DFF_P_``   ``u_reorder/g_port[1].g_entry[7].data[29]$_DFF_P_``   west strip
3        1,328  ``u_reorder/g_port[1].g_entry[3].data[29]$_DFF_P_``   ``u_spine2/g_lane[7].wdata[9]$_DFF_P_``               west strip (1,143), band (185)
4        1,328  ``u_spine2/g_lane[7].wdata[1]$_DFF_P_``               ``u_scheduler/head_port[24]$_DFFE_PN0P_``             band
5        1,327  ``u_scheduler/candidate[177]$_DFF_PN0_``              ``u_counters/core_ready$_DFF_PN0_``                   band (1,162), hub (165)
=======  =====  ====================================================  ====================================================  ==============================

The core and APB domains of the top level both shift on phase 0, so a
segment may cross between them without a latch. ``scan_in[k]`` reaches
group 3 through nine or ten buffers along the band.

5. Lockup latches
=================

Each lockup latch is an ``sg13g2_dllrq_1`` named
``g_lockup[g].g_chain[k].u_lockup/u_cell``, with ``GATE_N`` on the clock of
group *g* (``u_test_clock/g_group[g].u_mux``), ``D`` from
``u_group<g>/scan_out[k]`` and ``RESET_B`` tied high. The latches behind
groups 3, 2 and 1 drive ``scan_in[k]`` of the next group, and those behind
group 0 drive the first flip-flop of top segment *k*. Their places are
listed in the following table, as the lower left corner of each cell in um.

=====  ==================  ==================  ==================  ==================
Chain  Behind group 3      Behind group 2      Behind group 1      Behind group 0
=====  ==================  ==================  ==================  ==================
0      (3121.44, 1039.50)  (1027.20, 1043.28)  (1023.84, 1209.60)  (1010.88, 1542.24)
1      (2572.80, 1043.28)  (1003.68, 1039.50)  (1017.60, 1190.70)  (965.76, 1557.36)
2      (3053.76, 1039.50)  (1632.96, 1035.72)  (1030.56, 1186.92)  (995.04, 1527.12)
3      (3137.76, 1039.50)  (1041.60, 1043.28)  (1032.96, 1190.70)  (986.88, 1534.68)
4      (2289.12, 1039.50)  (1969.92, 1047.06)  (1035.84, 1213.38)  (998.88, 1549.80)
5      (3087.84, 1047.06)  (2048.16, 1039.50)  (1038.72, 1194.48)  (952.32, 1546.02)
=====  ==================  ==================  ==================  ==================

All 24 lie in the band. The hop from group 0 to the top segment has both
ends on phase 0, and its latch gives it half a ``test_clk`` period (5 ns)
of hold margin. The other hops have 10 ns of hold margin and 30 ns for
setup.

6. Output gate
==============

``scan_out[k]`` is the last bit of top segment *k* ANDed with
``test_mode`` and ``test_scan_en``, so it is low in every mode but
``shift``. In the final netlist one ``sg13g2_nand2_2`` (``_08_``) combines
``test_mode`` and ``test_scan_en`` for all six chains. Each chain's end
passes an inverter and buffers to an ``sg13g2_nor2_1`` with that NAND, and
an ``sg13g2_buf_1`` drives the pin. The gates of the chains are listed in
the following table.

=====  ========  ====================================================
Chain  NOR gate  Last flip-flop of the chain
=====  ========  ====================================================
0      ``_15_``  ``u_reorder/g_port[5].g_entry[14].data[14]$_DFF_P_``
1      ``_13_``  ``u_reorder/g_port[3].g_entry[7].data[24]$_DFF_P_``
2      ``_11_``  ``u_reorder/g_port[1].g_entry[7].data[29]$_DFF_P_``
3      ``_09_``  ``u_spine2/g_lane[7].wdata[9]$_DFF_P_``
4      ``_19_``  ``u_scheduler/head_port[24]$_DFFE_PN0P_``
5      ``_17_``  ``u_counters/core_ready$_DFF_PN0_``
=====  ========  ====================================================

7. Clocking in test mode
========================

With ``test_mode`` high, a clock multiplexer per group and one for each
top-level domain select the gated test clock of their phase. The clock of
each part is listed in the following table.

==========================  ==================================  =============  ==============
Part                        Multiplexer                         Shift          Capture
==========================  ==================================  =============  ==============
``u_group<g>``, latches     ``u_test_clock/g_group[g].u_mux``   phase *g*      ``test_clk``
behind it
top core domain             ``u_test_clock/u_core_mux``         phase 0        ``test_clk``
top APB domain              ``u_test_clock/u_apb_mux``          phase 0        ``test_clk``
``u_test_clock``            none                                ``test_clk``   ``test_clk``
==========================  ==================================  =============  ==============

The generator counts ``test_clk`` modulo 4 and enables the clock gate
``u_test_clock/g_phase[i].u_gate`` of phase *i* for pulse *i* of every
four, so phase *i* rises at *10 i* ns in every 40 ns shift. The phase
counter is held at zero while ``test_scan_en`` or ``test_mode`` is low, so
every shift burst starts with phase 0. After every change of
``test_scan_en`` the generator passes no pulse for four ``test_clk``
cycles, so that the enable settles at every scan flip-flop and clock gate.
In capture every gate passes every pulse.

The SRAMs' memory and BIST enables are held low while ``test_mode`` is
high, so no pattern operates a macro. The macros' read data is therefore
not controlled in test mode, and a pattern tool must treat ``A_DOUT`` as
unknown at the read registers.

8. Tester protocol
==================

8.1 Pin settings
----------------

The pins are held as the following table lists in each part of a pattern.
All values are at the block's pins, and the chip adds its own delays.

=================================  ================  ================  ================
Pin                                Gap               Shift             Capture
=================================  ================  ================  ================
``test_mode``                      1                 1                 1
``test_scan_en``                   1 before a shift  1                 0
                                   burst, 0 before
                                   capture
``rst_n``, ``presetn``             1                 1                 1
``clk``, ``pclk``                  0                 0                 0
``test_clk``                       4 cycles          4 cycles a shift  1 cycle a
                                                                       capture pulse
``scan_in``                        don't care        a new bit every   don't care
                                                     shift
``scan_out``                       strobed at the    strobed every     0
                                   end of a gap      shift
                                   before a shift
load/store and APB inputs          held              held              pattern data
=================================  ================  ================  ================

In capture the load/store and APB ports are timed against ``test_clk`` with
the budgets of the Dolorest-SPM Integration Notes, section 6, and may carry
pattern data where the chip gives access to them. Each ``ls<p>_rdata`` bit
shows the port's held register while ``stall`` is high and its release
register otherwise, so a pattern observes one of the two at the pins. The
stall register's flip-flop (``u_scheduler/stall$_DFF_PN1_``) holds the
complement of ``stall``, because the kit has no flip-flop with an
asynchronous set, and an inverter drives the pin.

8.2 Sequence
------------

A pattern runs as follows. Every change of ``test_mode`` and
``test_scan_en`` is made at a falling edge of ``test_clk``.

1. With ``test_mode`` low, apply at least one ``test_clk`` cycle. The
   generator's flip-flops have no reset and take a known state at its
   rising edge.
2. Raise ``test_mode`` and ``test_scan_en`` together. The next four
   ``test_clk`` cycles form a gap with no pulse.
3. Shift. Each shift is four ``test_clk`` cycles, one pulse per phase in
   the order 0, 1, 2, 3, with ``scan_in`` and ``scan_out`` timed as in
   Section 8.3. A full load takes 4,204 shifts.
4. After the phase-3 pulse of the last shift, lower ``test_scan_en`` at the
   falling edge that ends it. Four cycles with no pulse follow.
5. Capture. Every later ``test_clk`` pulse clocks every flip-flop of both
   levels. One capture pulse is usual.
6. Raise ``test_scan_en`` at the falling edge after the last capture pulse.
   Four cycles with no pulse follow, and the unload of this pattern, which
   is the load of the next, starts with phase 0.
7. After the last unload, lower ``test_scan_en`` and ``test_mode``, and
   reset the block with ``rst_n`` and ``presetn`` before functional use.

A pattern with one capture pulse thus takes 16,825 ``test_clk`` cycles
(168.25 us) from the first shift of its load to the first shift of the
next. ``test_scan_en`` must never fall between a phase-0 and a phase-3
pulse, since the groups would then hold different numbers of shifts.

8.3 Shift waveform
------------------

The events of one shift at the block's pins are listed in the following
table, with times from the rising edge of its phase-0 pulse. ``test_clk``
is return-to-zero with a 50% duty cycle.

==========  =================  ==============================================================
Time (ns)   Pin                Event
==========  =================  ==============================================================
0           ``test_clk``       rises: phase 0 (top segments, group 0, its latches close)
5           ``test_clk``       falls
5           ``scan_in[5:0]``   the bit of this shift is applied
10          ``test_clk``       rises: phase 1 (group 1)
20          ``test_clk``       rises: phase 2 (group 2)
30          ``test_clk``       rises: phase 3 (group 3, which samples ``scan_in``)
37.5        ``scan_out[5:0]``  strobed
40                             next shift
==========  =================  ==============================================================

``scan_out`` changes after each phase-0 pulse, so the strobe of a shift
sees the bit that its own phase-0 pulse moved out. The bit at the end of
each chain is on ``scan_out`` as soon as ``test_scan_en`` is high, and its
strobe falls at 37.5 ns of the gap, 2.5 ns before the first phase-0 pulse.

The scan ports are timed with budgets of 18 ns against the mean arrival of
their phase at the block's registers: ``scan_in`` against phase 3 and
``scan_out`` against phase 0. With the mean arrivals of run r52 (phase 3
at 5.621 ns slow and 2.459 ns fast, phase 0 at 5.785 ns slow and 2.524 ns
fast), the budgets allow the windows in the following table. The times
chosen above lie inside both.

================  =========================================  =================
Pin               Window, in the time of the table above     Chosen
================  =========================================  =================
``scan_in``       may change from -4.3 ns to 10.4 ns         5 ns
``scan_out``      valid from 27.8 ns to 42.5 ns              37.5 ns
================  =========================================  =================

8.4 Timing
----------

In the ``shift`` sign-off of run r52 the worst setup slack is
0.669 ns at slow and the worst hold slack 0.080 ns at fast, over
every path of the mode. ``scan_out`` meets its budget with 17.583 ns
to spare at slow.

No mode times a change of ``test_scan_en``, since every mode holds it
constant. The scan-enable check (``make scan-enable-timing``) times it flat
on both final netlists with the ``capture`` constraints, the pin changing
at a falling edge of ``test_clk`` within its 2.0 ns budget (Section 8.2).
The test clock generator's phase-gate enables and flip-flops must see the
change before the next rising edge, half a cycle later, and every other
scan enable and clock-gate test enable within the four-cycle gap. The
flow's own constraints time the pin from the same edge with the same
budget, and give every endpoint the half cycle. The results of run r52
are listed in the following table.

============================================  ============  ============
Endpoints                                     Slow          Fast
============================================  ============  ============
generator, setup in half a cycle              +1.208 ns     +2.154 ns
other scan enables, setup in four cycles      +27.007 ns    +31.052 ns
generator, hold                               +4.918 ns     +4.846 ns
other scan enables, hold                      +1.183 ns     +3.165 ns
============================================  ============  ============

The generator's endpoints are the enables of the four phase gates and its
nine flip-flops (Section 9).

9. Flip-flops outside the chains
================================

The flip-flops outside the chains are listed in the following table. Each
has its scan enable and scan data tied low by its own ``sg13g2_tielo``, so
it takes its functional data in every mode. No flip-flop of the bank group
is outside its chains.

=====================================================  =====  ==========================================
Instances in ``u_test_clock``                          Count  Function
=====================================================  =====  ==========================================
``scan_en_sample``                                     1      last value of ``test_scan_en``
``gap_count[0..1]``                                    2      four-cycle gap after a change of
                                                              ``test_scan_en``
``phase_count[0..1]``                                  2      shift phase
``pulse_enable[0..3]``                                 4      enables of the four phase gates
=====================================================  =====  ==========================================

10. Verification
================

The final netlists of both levels in run r52 were simulated without timing
through a load, a capture and an unload with staggered phases, and through a flush of every chain. Every chain returned
each bit after exactly its length of 4,204, 4,200, 4,199, 4,200, 4,200 and
4,199 shifts, behind four lockup latches. All 1,840 captures that the
simulation can predict were unloaded as expected, 546 outputs showed their
loaded register (512 of them through the ``stall`` select), and
``scan_out`` stayed low throughout capture. The group alone passed the same
check with 376 predicted captures and 266 outputs.
