.. ============================================================================
.. design_review.rst  Faults found in the architecture and their fixes
.. ============================================================================

=============================
Dolorest-SPM Design Review
=============================

1. Result
=========

The architecture of Dolorest-SPM was reviewed before any design work by
working concrete cases through it step by step and recomputing its budgets.
Rows R1 to R10 are the faults of the first review, and rows S1 to S3 those
of a second review of the fixed architecture. Rows L1 and L2 were found in
the layout runs and changed the plan. A fault is serious when the
block fails its specification or its sign-off in the case shown, and
moderate when a figure is worse than first stated while the block still
works. Every fix is part of the Dolorest-SPM Design Specification. A run
marked planned does not exist yet.

The faults, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Port 0 streams reads while the other seven ports read one bank in two
       consecutive cycles, which causes a deadline stall of several cycles.
       Reads of port 0 served before the stall land in entries of an
       eight-entry reorder buffer that still hold unreleased reads, and
       port 0 returns wrong data.
     - serious
     - Each port has 16 reorder entries indexed by the tag *t* mod 16. Entry
       *t* was last used by read *t-16*, released in array cycle *t-2*, so a
       reply can land at any time. The top grows by about 5,000 cells.
     - bench run ``longstall``, and the cycle model
   * - R2
     - All eight ports read bank 0 every cycle, and port 7 comes last in the
       round robin. The overflow check counted one unseen request per port,
       so a fifth request reached the full queue of port 7.
     - serious
     - The check counts two unseen requests per port and stalls above
       ``QUEUE_DEPTH - 2`` waiting requests.
     - bench run ``hotbank`` with the queue-depth assertion, and the cycle
       model
   * - R3
     - Port 0 streams to one bank and another port wins its round robin now
       and then. Each loss delays the stream for good, and an overflow stall
       follows once the delay reaches the queue depth minus two, well before
       the five-cycle deadline.
     - moderate
     - No change to the design, since the two unseen requests are inherent
       to a registered port. The usable slack is stated as
       ``QUEUE_DEPTH - 2``, and the depth is chosen from the measured stall
       rate.
     - stall rate of the ``workload`` run at each depth tried
   * - R4
     - A reset synchronizer inside a scan chain is loaded with 0 during
       shift, which resets every core flip-flop and clears the chains in
       mid-load.
     - serious
     - While ``test_mode`` is high the reset wrapper passes its reset port
       and bypasses its flip-flops. The crossing check takes the
       synchronized reset in the functional modes only.
     - final-netlist shift simulation, which passes on the group's final
       netlist (r15) and on the top's netlist after its tree (r14)
   * - R5
     - BIST takes the macros when no read is outstanding at the end of a
       cycle, but the read accepted in that cycle reaches its bank four
       cycles later and meets the change of ``A_BIST_EN``. Under streaming
       traffic the start condition never holds, because the stall that
       stops traffic also stops releases.
     - serious
     - BIST raises ``stall`` first, waits until the port, spine and group
       input registers and every queue are empty, and leaves an idle cycle
       before ``A_BIST_EN``. Replies wait in the 16-entry reorder buffers.
     - bench run ``bist``
   * - R6
     - The shift-phase counter keeps counting through a capture pulse, so
       the unload starts at phase 1 and group 1 shifts before group 0 has
       taken its last bit, which loses one captured bit. After power-up the
       phase is unknown.
     - serious
     - The counter is held at zero while ``test_scan_en`` or ``test_mode``
       is low, so every burst starts at phase 0, and ``test_scan_en`` falls
       only after a phase-3 pulse.
     - load, capture and unload case of the final-netlist shift simulation,
       which passes on the same netlists as R4
   * - R7
     - In capture every top domain runs on the 10 ns ``test_clk``, so the
       11 ns APB budget and the 18 ns ``scan_out`` budget leave negative
       time, and ``scan_out`` gated by ``test_mode`` alone toggles in
       capture.
     - moderate
     - ``scan_out`` is also gated by ``test_scan_en``. In capture the APB
       ports are held to 44% of the test clock period, and each port budget
       names its modes.
     - sign-off timing in ``capture`` mode, which passes at the group
       (r15); the top is not routed yet
   * - R8
     - With the reorder buffers in the hub, a 0.30 mm band had to carry
       about 1,550 wires past the east edge of G0 and G1, against about 960
       usable Metal3 and Metal5 tracks.
     - serious
     - The band is sized from its cut count, about 900 wires there and
       1,400 at its west end, to 0.55 mm. The word address and write data
       run from the port registers straight to the group pins, and the
       scheduler sees only valid, write and bank.
     - the cut count in the Dolorest-SPM Design Specification (section 6.3);
       the top's global route still overflows at the band's west end (r12,
       r14), so this row is open
   * - R9
     - The reorder buffers, scheduler, spine and APB block came to
       360,000 to 380,000 um\ :sup:`2` before repair, 67% to 73% of a
       0.62 mm\ :sup:`2` hub, with about 2,090 wires through its 0.59 mm
       edge.
     - serious
     - The scheduler, spine and merge sit in the band, the reorder buffers
       and release registers in the west strip, and the hub keeps only the
       APB block and BIST. Each top region's utilization is stated.
     - placement of the top (r12, r14): the regions hold, but the scheduler
       packs the band's west end, where routing overflows
   * - R10
     - The outline leaves at least 0.21 mm between the two rows of groups,
       and with no cells in it that gap is a plain channel far wider than
       40 um.
     - serious
     - The band and the west strip are placement regions. Only the gaps
       between G1, G2 and G3 and between G0 and the hub are plain, at 40 um
       or less.
     - top floorplan run r10 (channels of 19.7 um set by the outline
       script); a CI check of the top's channel widths is planned
   * - S1
     - ``test_scan_en`` must switch every scan flip-flop and clock gate of
       the block within one 10 ns ``test_clk`` cycle, and no mode times
       that change because the signal is constant in each mode.
     - serious
     - The test clock generator passes no pulse for four ``test_clk`` cycles
       after each change of ``test_scan_en``. The generator itself must see
       the change within half a cycle, and takes it on its own branch of
       the pin.
     - assertions ``a_scan_enable_gap0`` to ``a_scan_enable_gap3`` of the
       generator in the bench run ``shift`` (a generator with a two-cycle
       gap fails them); the partition's flow constraints time
       ``test_scan_en`` over four cycles; ``make scan-enable-timing`` times
       the change flat from a falling edge of ``test_clk``, with half a
       cycle to the generator's gate enables and flip-flops and four cycles
       to every other scan enable (Design Specification, section 5.4)
   * - S2
     - Supply current from the north and south taps had to flow along the
       groups' own TopMetal1 straps to reach the rest of the block, and
       neither the top's nor the group's share of the IR-drop limit covered
       that drop.
     - serious
     - The top's TopMetal2 straps run north-south from the taps, and the
       groups' TopMetal1 straps run east-west beneath them. The drop is
       checked on the joined grid with the currents of both levels.
     - joined IR-drop check (``make joined-ir``) on r31, with the top fed
       at the six taps alone: 0.701% in func, 0.378% in shift
   * - S3
     - In shift the SRAM drive registers and BIST lines carry scan data, so
       the macros' enables and ``A_BIST_EN`` follow random data, operate the
       macros and break the idle-cycle rule of ``A_BIST_EN``.
     - serious
     - The SRAM wrapper forces ``A_MEN``, ``A_REN``, ``A_WEN``,
       ``A_BIST_MEN``, ``A_BIST_REN``, ``A_BIST_WEN`` and ``A_BIST_EN`` low
       while ``test_mode`` is high.
     - assertion ``a_test_mode_idle`` of the SRAM wrapper in the bench run
       ``shift``, which drives noise writes on the array ports (a wrapper
       without the gating fails it), and the final-netlist shift simulation
       (r14, r15)

   * - L1
     - Sign-off fed each rail over every TopMetal2 strap, which the grid
       made pins, while the chip feeds it at six taps. Fed at the taps
       alone, the top's 10 um straps dropped 1.11% against its 0.8%.
     - serious
     - The taps are the analysis's only sources, and the TopMetal2 straps
       are 30 um wide (60% of the layer, under the 70% density limit).
     - sign-off's IR check on r31: 0.608% in func, 0.318% in shift
   * - L2
     - The tree builder hangs a clock gate on the tree as if it were a
       register, so the top's registers at the group pins, mostly behind
       gates, were clocked up to 0.43 ns after the group's pin registers,
       against the 0.3 ns bound around the mean of both sides.
     - moderate
     - A balance step after the tree moves each such gate up the tree or
       delays it (Design Specification, Section 5.6). The
       registers behind each top register's clock pin were listed on r31
       in func at slow, and three causes were found. A spine register sits
       on a line between a port register and a group pin, where every
       point gives the placer the same wire length, so a lane's registers
       lay spread along the band (spine 3 lane 0 from x 772 to 2,671 um)
       and got the long leaf nets and repeaters; those registers are the
       late ones at G2 and G3, up to 0.9 and 1.5 ns after the mean of
       their group's pin registers. The balance aims at the
       group's maximum insertion (1.72 ns) where its pin registers' mean
       lies near the middle of its minimum and maximum (1.53 ns), which
       puts the lockup latches 0.4 to 0.6 ns late. In capture, the test
       clock reaches the group muxes through the phase gates, on paths
       that nothing balances against the core mux. Each cause now has a
       step of the clock plan (Design Specification, Sections 5.6 and 6.1):
       spine registers beside their pins at eight depths, the target at
       the middle of the group's insertion, clock repeaters at the tree
       stage, a tap of its own for each edge's main-tree registers, a
       feed of its own for each gate and lockup latch, and the test
       inputs of the clock muxes balanced (Top-Level Clock Tree at the
       Group Pins, Sections 3 and 5).
     - group-pin skew check (``make clock-tree``), open on r31 and the
       release build r32; with the clock plan (``CLOCK_PLAN=1``) on r37,
       0.357 ns in func at slow and 0.526 ns in capture at slow. Read on
       r37's routed database, the lockup latches were late mostly because
       the balance read them at the rising edge while they open on the
       falling one (0.12 to 0.23 ns later), and the estimate set the
       feeds and the test-clock paths up to 0.39 ns off; the plan now
       reads the active edge and corrects feeds and clock muxes in the ECO
       on the extraction (Top-Level Clock Tree at the Group Pins, Section
       6). On r41 the check passed in every mode and corner (0.202 ns in
       func, 0.214 ns in capture at slow) with sign-off's slack,
       electrical and clocks checks passing. The plan is now the default;
       on trial run r44 (both ECO rounds with the skew step) the check
       passed in every session (0.205 ns in func, 0.197 ns in capture at
       slow). Run r45, one ``make signoff`` from an empty build folder,
       passed it in every session (0.205 ns in func, 0.197 ns in capture
       at slow; Top-Level Clock Tree at the Group Pins, Section 9)
   * - L3
     - The lanes across the band were left to design repair, whose
       repeaters the fences pull off their Steiner routes: at global route
       a ``test_mode`` chain kept a span of 1,932 um and G3's
       ``bist_fail`` outputs 1,924 um, over the band's pitch of 1,850 um,
       and a reply valid output, driven as weakly as by
       ``sg13g2_buf_1`` into 32 gate inputs, reached 2.601 ns against the
       max transition of 2.507 ns (r43).
     - moderate
     - Placement ends with repeaters by plan: a buffer beside each group
       output whose loads see over 75% of the max transition on the
       estimate, and a repeater inside a fence on each net longer than the
       pitch (Design Specification, Section 6.8; Band Lanes at Global
       Route).
     - lane check (``make reply-lanes``) at global route on r44: longest
       span 1,777 um, worst slew 2.319 ns, both passing; it fails on r44
       with the band repeaters taken out. Run r45, one ``make signoff``
       from an empty build folder, passed it with the same figures

2. Cases that closed
====================

An uncontended read takes nine stages. Requests spread over the banks give
eight accesses per cycle with no queue above one entry, and eight ports on
one bank in one cycle cost two deadline stalls. Reads and writes to one
address in consecutive cycles are served in issue order. A group at 52% fits
its two SRAMs with little margin, and the SRAM read keeps about 1.3 ns of
slack at the slow corner with 5% on-chip variation (estimate). Hold buffers
on the SRAM inputs come to under 2% of cell area (estimate). The scan hops
from a later phase to an earlier one keep 10 ns of hold margin and the
lockup latch from group 0 to the top keeps 5 ns. Every set of pins fits its
edge.
