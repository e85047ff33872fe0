.. ============================================================================
.. spec.rst  Design specification of spm
.. ============================================================================

==================================
Dolorest-SPM Design Specification
==================================

1. Design
=========

Dolorest-SPM (block ``spm``) is the data scratchpad of a reconfigurable
baseband array, built in IHP SG13G2 for 115 MHz. It serves eight statically
scheduled load/store ports from eight banks, each a 512 x 32 single-port SRAM
(RM_IHPSG13_1P_512x32_c2_bm_bist). It also contains an APB register block, a
March C- BIST controller on the macros' BIST ports, and full scan with four
staggered shift clocks. What is seen at the ports and registers is stated in
the Dolorest-SPM Interface Specification. This document describes how the
block is built to meet it.

The block has two levels. The partition ``spm_group`` holds two banks with
their conflict queues and a reply crossbar. It is hardened once and placed
four times as ``u_group0`` to ``u_group3``, and group *g* holds banks *2g*
and *2g+1*. The top level ``spm`` holds the port registers, the bank
scheduler, the spine toward the groups, the reorder buffers, the APB block,
the BIST controller and the test clock generator.

A word address maps to bank ``addr[2:0]`` and bank word ``addr[11:3]``, so
that consecutive addresses fall in different banks.

The design parameters are held in ``spm_pkg`` and are listed in the following
table.

===================  =====  =================================================
Parameter            Value  Meaning
===================  =====  =================================================
``PORTS``            8      load/store ports
``BANKS``            8      banks, two per group
``GROUPS``           4      placed copies of ``spm_group``
``QUEUE_DEPTH``      5      entries per conflict queue (3 to 5 accepted)
``TAG_BITS``         4      request tag, array cycle mod 16
``ADDR_BITS``        12     word address at the ports
``WORD_BITS``        9      word address within a bank
``DATA_BITS``        32     data word
``CHAINS``           6      scan chains per level
``REORDER_ENTRIES``  16     reorder-buffer entries per port
===================  =====  =================================================

2. Operation
============

2.1 Array cycles and stall
--------------------------

``stall`` is the output of a register in the scheduler. A cycle with
``stall`` low is an array cycle, and the array counts time in array cycles
alone. While ``stall`` is high the banks go on serving their queues, so a
stall lets them catch up while the array's time stands still. The stall rule,
the service order and the outcome of every conflict are given in the
interface specification (Dolorest-SPM Interface Specification, sections 3.3
to 3.5) and are not repeated here.

The scheduler evaluates the rule in cycle *n-1* from its state after that
cycle's service decisions, and loads the result into the stall register at
edge *n*. Because the port register delays every request by one cycle, two
requests per port are missing from that state, the one accepted in cycle
*n-1* and the one that cycle *n* would accept. The overflow threshold of
``QUEUE_DEPTH - 2`` leaves room for both. ``stall`` is also held high while
the core domain is in reset and while the BIST controller owns the macros.

2.2 Pipeline
------------

An uncontended read passes nine stages, one cycle each, as listed in the
following table. The cycle column counts from the issue cycle *t* when no
stall intervenes.

=================  ======  ===============  ==========================================
Stage              Cycle   Place            Action
=================  ======  ===============  ==========================================
port               t+1     top, west strip  request registered at the pins and tagged
                                            with *t* mod 16, then seen and served by
                                            the scheduler in the same cycle
spine              t+2     top, band        request lane and access command registered
                                            at the group's pin edge
group input        t+3     group            both registered at the group's pins
queue              t+4     group            request queued or bypassed, head popped,
                                            SRAM drive register loaded
SRAM read          t+5     group            macro clock edge, ``A_DOUT`` valid 6.45 ns
                                            later at the slow corner
read register      t+6     group            ``A_DOUT`` registered beside the macro
reply register     t+7     group            reply crossbar output registered at the
                                            group's pins
reorder write      t+8     top, west strip  reply written to entry *t* mod 16 of the
                                            port's reorder buffer
release            t+14    top, west strip  entry loaded into the port's release
                                            register, which drives ``ls<p>_rdata``
=================  ======  ===============  ==========================================

A request can be served from array cycle *t+1* up to array cycle *t+6* and
the stall cycles that follow it, so the pipeline leaves five cycles of
conflict slack. Any stage added
later comes out of this slack. The queue slack that traffic can use before an
overflow stall is smaller, ``QUEUE_DEPTH - 2`` requests per port and bank,
because of the two requests that the overflow test cannot yet see.

2.3 Bank scheduling
-------------------

The scheduler arbitrates all eight banks from one exact copy of their waiting
state, so that stall, queue occupancy and reorder-buffer use are decided in
one place. For each bank it holds a bitmap of waiting requests by port and
age in array cycles (ages 0 to 6), and the next request that the bank will
serve (port, age and read flag) in registers, because a bank's service order
is fixed once its requests are known. The stall tests are prepared from the
state before the decision, and the decision only selects between them. The
ingress decodes the bank ahead of the port register, so the scheduler sees
one select bit per port and bank. The groups hold the queue storage and pop
the entry that the scheduler names.

A bank serves at most one request per cycle. It takes its oldest waiting
request by issue cycle, and among requests of one issue cycle it takes the
ports in round-robin order, starting after the port that it served last.
Requests to one bank are therefore served in issue order, and only requests
of one issue cycle are reordered. Writes are queued and served like reads and
return no reply.

The scheduler serves at most one read of each port per cycle in the whole
block. Where two banks would serve reads of one port, the read issued earlier
is served and the other bank serves nothing in that cycle rather than serve
out of age order. Each group then sends at most one reply per port and cycle,
and the merge at the top ORs the four groups' reply lanes, each masked by
its own valid, since an idle reply register keeps its last word.

2.4 Reorder buffer
------------------

Each port has 16 reorder entries indexed by the tag *t* mod 16. Entry *t* was
last used by read *t-16*, which was released in array cycle *t-2*, before
read *t* was issued. A reply can therefore be written whenever it arrives,
including after a long stall, and no service rule waits for a free entry. The
release register of port *p* is loaded from entry *t* mod 16 at the edge that
begins array cycle *t+14*, when request *t* of port *p* was a read.

The release register does not wait for the scheduler's stall decision. It is
loaded at every edge at which a read of its port is pending, also at an edge
that begins a stall cycle. The pending read and its tag stay the same through
the stall, so the edge that begins the array cycle loads the same entry again.
A held register of 32 bits per port keeps the word of the last array cycle,
and ``ls<p>_rdata`` is the held word while ``stall`` is high and the release
register's word otherwise. The clock gate of the release register then takes
its enable from the issued-read record alone. Its earlier enable, the stall
register's next value, ran about 8 ns from the scheduler to the west strip
and missed setup by 0.8 to 0.9 ns after routing, with or without useful skew
within the port skew limit (runs r22 to r24). The
issued-read record in the ingress is a shift register of 14 stages per port,
advanced in array cycles. The
deadline stall places every reorder write at least one edge before its
release edge.

Eight entries per port, the first estimate, are overwritten under a long
stall (Dolorest-SPM Design Review, R1), so each port has 16.

3. Units
========

3.1 Top level
-------------

The top-level instances are listed in the following table. The places are
the floorplan regions of Section 6.

==================  ====================  ==================  ===============================================
Instance            Module                Place               Function
==================  ====================  ==================  ===============================================
``u_ingress``       ``spm_ingress``       west strip          port registers, array-cycle counter, tags,
                                                              issued-read record
``u_scheduler``     ``spm_scheduler``     band, west end      waiting state, round robin, one read per port,
                                                              stall register, access commands, read-tag
                                                              pipeline, per-bank waiting flags
``u_spine0..3``     ``spm_spine``         band, at group      request lanes of the group's banks and the two
                                          *g*'s pin edge      banks' access commands
``u_reorder``       ``spm_reorder``       west strip, merge   merge of the four groups' reply lanes, 8 ports
                                          in the band         by 16 entries of 32 bits, release and held
                                                              registers
``u_counters``      ``spm_counters``      band, mailbox in    ``STALL_COUNT``, ``CONFLICT0..7``,
                                          the hub             ``BIST_RESULT``, mailbox core side
``u_apb``           ``spm_apb``           hub                 APB slave, ``STATUS``, ``CONTROL``, mailbox
                                                              APB side
``u_bist``          ``spm_bist_ctrl``     hub                 takeover, March C- sequencer, result collection
``u_test_clock``    ``spm_test_clock``    west strip          phase counter, gap counter, phase clock gates,
                                                              clock muxes
``u_core_reset``    ``spm_reset_sync``    west strip, at      core reset synchronizer
                                          ``rst_n``
``u_apb_reset``     ``spm_reset_sync``    hub, at             APB reset synchronizer
                                          ``presetn``
``u_group0..3``     ``spm_group``         groups              two banks each
==================  ====================  ==================  ===============================================

The SRAM, clock gates, clock muxes, lockup latches and synchronizers sit
behind the wrappers listed in the following table.

====================  =====================================  =============================================
Wrapper               Cell                                   Use
====================  =====================================  =============================================
``spm_sram``          ``RM_IHPSG13_1P_512x32_c2_bm_bist``    one bank's macro (Section 4)
``spm_clock_gate``    ``sg13g2_slgcp_1``                     clock gate, ``SCE`` on ``test_scan_en``
``spm_clock_mux``     ``sg13g2_mux2_2``                      clock mux with a static select
``spm_lockup``        ``sg13g2_dllrq_1``                     lockup latch, ``GATE_N`` on the launching
                                                             clock, ``RESET_B`` tied high
``spm_sync``          flip-flops                             two-stage synchronizer of one bit
``spm_reset_sync``    flip-flops                             asynchronous assert, two-stage synchronous
                                                             release, raw reset port while ``test_mode``
                                                             is high
====================  =====================================  =============================================

3.2 Bank group
--------------

The units of ``spm_group`` are listed in the following table.

=======================  ======  ==============================================================
Module                   Count   Function
=======================  ======  ==============================================================
``spm_group_ingress``    1       pin registers for request lanes, access commands, BIST commands
``spm_bank``             2       eight conflict queues, pop and bypass, SRAM drive register,
                                 SRAM wrapper, read register
``spm_queue``            16      FIFO of ``QUEUE_DEPTH`` entries of 42 bits (word address 9,
                                 data 32, write 1), with the queue-depth assertion
``spm_reply_xbar``       1       two banks to eight port lanes, reply registers
``spm_bist_collar``      1       BIST data background, compare, sticky fail flag per bank
=======================  ======  ==============================================================

The ports of ``spm_group`` are listed in the following table. Every input is
registered at the group's pins, and every output comes straight from a
register. Lane *p* of a bus occupies bits ``[9p+8:9p]`` of ``req_addr`` and
``[32p+31:32p]`` of ``req_wdata`` and ``rsp_data``.

==================  ===  =====  ==============================================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================================
``clk``             in   1      group clock, ``core_clk``, ``shift_clk`` or ``test_clk`` by mode
``rst_n``           in   1      core reset, synchronized at the top and released on a clock edge
``req_valid``       in   8      lane *p* holds a request for a bank of this group
``req_write``       in   8      lane *p* is a write
``req_bank``        in   8      bank within the group (0 for bank *2g*, 1 for bank *2g+1*)
``req_addr``        in   72     word address ``addr[11:3]`` of lane *p*
``req_wdata``       in   256    write data of lane *p*
``srv_valid``       in   2      bank *j* of the group serves this cycle
``srv_port``        in   6      port served by bank *j*, bits ``[3j+2:3j]``
``rsp_valid``       out  8      reply lane *p* holds read data
``rsp_data``        out  256    read data of lane *p*
``bist_enable``     in   1      level for the macros' ``A_BIST_EN``
``bist_men``        in   1      BIST memory enable
``bist_wen``        in   1      BIST write enable
``bist_ren``        in   1      BIST read enable
``bist_addr``       in   9      BIST word address
``bist_pattern``    in   1      data background of this access (0 for 0x00000000, 1 for
                                0xFFFFFFFF), used as write data and as expected read data
``bist_check``      in   1      this BIST read is compared
``bist_clear``      in   1      clears the sticky fail flags
``bist_fail``       out  2      sticky fail flag per bank of the group
``test_mode``       in   1      test mode
``test_scan_en``    in   1      scan enable
``scan_in``         in   6      chain inputs
``scan_out``        out  6      chain outputs, tied low in the RTL and stitched by the flow
==================  ===  =====  ==============================================================

3.3 Pipeline timing
-------------------

The register stages of one request are given by edge in the following table.
Cycle *n* lies between rising edges *n* and *n+1*, and a register holds a
value in cycle *n* when it is loaded at edge *n*. The request is issued in
array cycle *t*, which is real cycle *m*, and *k* is the cycle in which the
scheduler decides to serve it (at the earliest *m+1*).

==============  ====================  ==================================================================
Edge            Register              Contents
==============  ====================  ==================================================================
*m+1*           port register         the request and its tag, seen by the scheduler in the same cycle
*k+1*           spine register        the request lanes of the port register of cycle *k* (this group's
                                      banks only) and the access commands decided in cycle *k*
*k+2*           group input register  the same lanes and commands at the group's pins
*k+3*           queue and SRAM drive  queue of (bank, port) written unless its lane is the one served,
                register              served head popped, or the incoming lane taken when the served
                                      queue is empty (bypass), drive register loaded (address, data,
                                      enables, port, read flag)
*k+4*           macro                 macro clock edge, ``A_DOUT`` valid during cycle *k+4*
*k+5*           read register         data, port and read flag beside the macro
*k+6*           reply register        ``rsp_valid`` and ``rsp_data`` per lane, with the top's read-tag
                                      pipeline presenting (valid, tag) per port in the same cycle
*k+7*           reorder entry         entry [*p*][tag] written at the top
release edge    release register      the edge that begins array cycle *t+14*, shown on ``ls<p>_rdata``
==============  ====================  ==================================================================

An uncontended read is served in cycle *m+1* and written into the reorder
buffer at edge *m+8*.

3.4 BIST command timing
-----------------------

The BIST controller drives the ``bist_`` lines from registers, and an access
moves through the group as listed in the following table. ``bist_pattern``
and ``bist_check`` travel with their access.

===========  ==============================================================
Edge         Stage
===========  ==============================================================
+1           group ingress register
+2           macro drive register
+3           macro clock edge
+4           read register
+5           compare and sticky fail register
===========  ==============================================================

The controller samples ``bist_fail`` into ``BIST_RESULT`` only after the
last read of the run has passed the compare stage.

4. Memories
===========

4.1 Macro
---------

Each bank is one RM_IHPSG13_1P_512x32_c2_bm_bist, behind ``spm_sram``. The
macro's figures used in this design are listed in the following table.

================================  ==============================================
Figure                            Value
================================  ==============================================
words x bits                      512 x 32
size                              416.64 x 191.34 um (79,720 um\ :sup:`2`)
signal pins                       one long edge, Metal2
supply pins                       Metal4 stripes parallel to the short sides
blocked layers                    Metal1 to Metal4
clock to output, slow corner      6.45 ns
================================  ==============================================

``A_MEN``, ``A_REN`` and ``A_WEN`` are asserted only in a cycle with a real
access, and are low in every other cycle, because memory power follows the
access count. In the design case of Comparison of a RT and Behavioral Level
Design Entry Regarding Power (section 5.2), removing unneeded memory accesses
cut the power of the RAM and ROM by about 95%. ``A_BM`` is all ones,
``A_DLY`` is tied to 1, and ``A_REN`` and ``A_WEN`` are never asserted
together.

4.2 Read path
-------------

The SRAM read into the read register is the longest path of the design. Its
budget at the slow corner is given in the following table.

=====================================================  ==========
Item                                                   Time
=====================================================  ==========
``core_clk`` period                                    8.695 ns
macro clock to ``A_DOUT``                              6.45 ns
5% on-chip variation on the clock to output            0.32 ns
setup uncertainty                                      0.261 ns
left for wire, clock skew and read-register setup      1.66 ns
=====================================================  ==========

The read register is therefore placed against the macro's output pins. With
its setup and the skew between the macro's clock pin and its own, about
1.3 ns of slack is expected (estimate, until the group's first routed
timing).

4.3 BIST port and test mode
---------------------------

BIST drives ``A_BIST_*`` from the group's BIST collar. ``A_BIST_CLK`` takes
the same clock as ``A_CLK``. The macro allows no read or write in the cycle
before or after a change of ``A_BIST_EN``, so ``bist_enable`` changes only
with an idle cycle on each side (Section 8.2).

While ``test_mode`` is high, ``spm_sram`` forces ``A_MEN``, ``A_REN``,
``A_WEN``, ``A_BIST_MEN``, ``A_BIST_REN``, ``A_BIST_WEN`` and ``A_BIST_EN``
low. In shift the drive registers and the BIST lines carry scan data, and
without this gating that data would operate the macros and toggle
``A_BIST_EN`` against the rule above.

5. Clocks, modes and scan
=========================

5.1 Clocks
----------

The clocks are listed in the following table. Setup uncertainty is 3% of each
period, and hold uncertainty is 0.05 ns for every clock.

======================  =====================  ========  ===========  ====================
Clock                   Source                 Period    Setup        Modes
                                                         uncertainty
======================  =====================  ========  ===========  ====================
``core_clk``            port ``clk``           8.695 ns  0.261 ns     all
``apb_clk``             port ``pclk``          25 ns     0.75 ns      all
``test_clk``            port ``test_clk``      10 ns     0.30 ns      all
``shift_clk0..3``       phase gates on         40 ns     1.20 ns      ``shift``
                        ``test_clk``
======================  =====================  ========  ===========  ====================

A clock mux per group and one for each top domain select ``core_clk`` or
``apb_clk`` while ``test_mode`` is low and the test clock of their phase while
it is high. Each group therefore has one clock port, and the group's
constraints name its clock ``core_clk`` in ``func`` and ``bist``,
``shift_clk`` in ``shift`` and ``test_clk`` in ``capture``.

``apb_clk`` and ``core_clk`` are asynchronous. The ``CONTROL`` bits reach the
core domain and the ``STATUS`` bits the APB domain through ``spm_sync``. An
access to a core-domain register crosses through a four-phase handshake
between ``u_apb`` and ``u_counters``.

5.2 Modes
---------

The modes are listed in the following table.

=============  =============  ==================  ==================================================
Mode           ``test_mode``  ``test_scan_en``    Clocks that reach flip-flops
=============  =============  ==================  ==================================================
``func``       0              0                   ``core_clk``, ``apb_clk``, ``test_clk`` (generator
                                                  only)
``shift``      1              1                   ``shift_clk0`` to ``shift_clk3``, ``test_clk``
                                                  (generator only)
``capture``    1              0                   ``test_clk``
``bist``       0              0                   as ``func``, with the BIST enable register held at
                                                  1 by case analysis
=============  =============  ==================  ==================================================

In ``capture`` the APB ports are held to 44% of the ``test_clk`` period
(4.4 ns), the share that their 11 ns budget is of the APB period.

5.3 Shift phases
----------------

The test clock generator counts ``test_clk`` modulo 4 and enables one clock
gate per phase. Pulse *n* of a shift burst reaches phase *n* mod 4, so each
phase is a 25 MHz clock and the phases are 10 ns apart. Group *g* shifts on
phase *g*, and the top's own flip-flops shift on phase 0. In capture every
gate passes ``test_clk``, so all flip-flops capture on the same edge. A gate's
enable changes only while ``test_clk`` is low, so a change between shift and
capture produces no glitch. The generator's own flip-flops are not scanned.

The phase counter is held at zero while ``test_scan_en`` or ``test_mode`` is
low, so every shift burst starts with phase 0. The tester lowers
``test_scan_en`` only after a phase-3 pulse and raises it after the last
capture pulse. A load, capture and unload runs as follows:

1. ``test_mode`` and ``test_scan_en`` rise, with ``rst_n`` and ``presetn``
   held high.
2. Four ``test_clk`` cycles pass with no pulse.
3. Shift pulses follow in phase order 0, 1, 2, 3. ``scan_in`` is sampled on
   phase 3, by group 3, and ``scan_out`` changes after each phase-0 pulse.
4. After the last phase-3 pulse ``test_scan_en`` falls, and four
   ``test_clk`` cycles pass with no pulse.
5. Each following ``test_clk`` pulse is a capture pulse for every flip-flop.
6. ``test_scan_en`` rises, four cycles pass with no pulse, and the unload
   starts with phase 0.

5.4 Scan enable settling
------------------------

``test_scan_en`` drives the scan enable of every scan flip-flop and the test
enable of every clock gate, 25,788 pins over the whole outline in run r52,
and the test clock generator. It is constant within each mode,
so no sign-off mode times its change. The tester changes it at a falling
edge of ``test_clk``, at most 2.0 ns after the edge at the block's pins
(Dolorest-SPM Integration Notes, section 6).

The generator must see the change before the next rising edge, 5 ns after
the falling one. The change itself masks the phase gates' enables, and
``scan_en_sample``, ``gap_count``, ``phase_count`` and ``pulse_enable`` take
the new value at that edge. A later change would pass one more phase-0
pulse after the last phase-3 pulse of a load, or a second capture pulse
after the last capture pulse, while the other scan enables switch. The
generator, placed in the west strip about 1.5 mm from the pin, keeps its
own branch: after global placement the flow splits the port's net at the
pin into a strong buffer that drives the generator's pins alone and a
buffer for every other load, from which design repair builds the tree. The
two are named ``scan_enable_generator`` and ``scan_enable_tree``, with a
number that the tool appends. The
generator's path is thus its own buffer, the repeaters that design repair
puts along the route, and its own gates.
The tree cannot be relied on to settle within one 10 ns cycle, so the
generator passes no pulse for four ``test_clk`` cycles (40 ns) after each
change.

The parts of the path and where each is timed are listed in the following
table. The slacks are those of the scan-enable check on run r52, which
times both final netlists flat with the ``capture`` constraints and the pin
free. The ECO rounds read the mode files, which hold the pin constant, so
only the flow's repair before them and this check see the change.

=====================================  ==============================  ===============================  ==========================
Endpoints                              Flow constraints                Check, required                  Slack, slow / fast
=====================================  ==============================  ===============================  ==========================
generator's gate enables and           from the falling edge, 2.0 ns   next rising edge, no multicycle  +1.208 / +2.154 ns
flip-flops                             budget, no multicycle
every other scan enable and clock      the same half cycle             four cycles after the change     +27.007 / +31.052 ns
gate test enable                                                       (35 ns from the falling edge)
hold at every endpoint                 change at the falling edge      the edge before the change       +1.183 / +3.165 ns
=====================================  ==============================  ===============================  ==========================

5.5 Chains and lockup latches
-----------------------------

Each group has six balanced chains, and the top has six of its own. Top chain
*k* runs from ``scan_in[k]`` through chain *k* of group 3, group 2, group 1
and group 0, then through the top's own segment *k*, to ``scan_out[k]``. The
flow stitches the chains inside each level, and the RTL connects the levels.

Each hop between groups goes from a later phase to an earlier one, so the
capturing group samples 10 ns before the launching group shifts, and the hop
has 10 ns of hold margin and 30 ns for setup. A lockup latch clocked by the
launching group's clock sits at every group boundary, including the
same-phase hop from group 0 to the top's segment. The latch is transparent
while its clock is low, so it holds the old bit through the launching pulse
and gives that hop half a ``test_clk`` period (5 ns) of hold margin.

``scan_out[k]`` is the last bit of segment *k* ANDed with ``test_mode`` and
``test_scan_en``, so it is constant low in every mode but ``shift``. The
chain lengths are set by the flow and stated in the scan description. With
about 3,600 scan flip-flops per group and 8,400 at the top, a chain is about
3,800 bits long, and one load takes about 150 us (estimates).

5.6 Clock tree
--------------

``clk`` enters on the west edge, passes the core clock mux in the west
strip, and reaches every register through one tree of ``sg13g2_buf_16``
buffers at most 200 um apart, with leaf clusters of at most eight sinks, since
the kit's Liberty limits every output to a fanout of eight, and of at most
100 um across. The subtrees behind some spine lane gates still came out with
leaf nets over 1,200 um long (run r29), which the second ECO round splits
with repeaters. Each group's clock pin is a sink of the same tree. The tree builder
places it earlier than the top's registers by the group's own insertion,
which the group's timing view gives as its maximum clock tree path
(1.72 ns at slow). A group's registers therefore see the edge when the top's
registers do.

The registers on both sides of a group's pins are held within 0.3 ns of
their mean at slow, the bound that sign-off sets for port registers, because
each group's port budgets count from the mean clock arrival and the top's
constraints assume the same. The group's own pin registers spread 0.35 ns
(run r25), about their mean, which leaves about 0.13 ns on either side of
the group's mean for the top's registers at its pins. These are mostly
behind clock gates (spine lanes, reorder entries, release and held
registers) or are lockup latches, and the tree builder hangs a gate on the
tree as if it were a register, so that the gate and its own subtree come on
top. After the tree is built, each such gate and latch is moved to the level
of the main tree, or delayed by buffers, that brings its registers nearest
the group pin's arrival plus the group's insertion. The following table
gives the budget at slow.

================================================================  ==========
Item                                                              Value
================================================================  ==========
group insertion, clock pin to pin registers (view)                1.72 ns
spread of a group's pin registers about their mean (r25)          0.35 ns
bound on every pin register about the mean of both sides          0.30 ns
left for the top's registers about the group's mean               0.13 ns
setup uncertainty of ``core_clk``                                 0.261 ns
on-chip variation, 5% of the clock path that launch and capture   about 0.3 ns
do not share (reply path, about 3 ns on each side)
================================================================  ==========

The clock plan, on by default (``make signoff CLOCK_PLAN=0`` turns it off
and builds the stock balance), changes the target and adds five steps. The group's own pin registers spread 0.35 ns (run r25) and
their mean lies near the middle of the group's minimum and maximum clock
tree paths (1.34 and 1.72 ns at slow), not at the maximum, so the plan's
target for the top's registers at a group's pins is the group pin's
arrival plus that middle (1.53 ns). Its steps:

1. Placement puts each spine register that drives a group pin beside the
   pin, at one of eight depths (Section 6.1), so that the registers at a
   group's pins lie along its edge and not spread over the band.
2. Clock nets whose farthest sink lies over 700 um from the driver get
   repeaters: a chain 400 um apart where a gate or a mux drives them, and
   branch buffers over clusters of sinks where a tree buffer does.
3. Each clock gate and lockup latch above registers at the group pins gets
   a feed of its own: a repeater beside the nearest net of its own clock
   tree that arrives early enough and has room under the fanout limit,
   repeaters 400 um apart up to the gate or latch, and delay buffers beside
   it, as many as the latency measured at its registers asks for. The
   registers at a group's pins that hang on the main tree itself (the
   spine's valid and service registers and the BIST's) get a small tree of
   their own along the edge: leaf buffers over clusters at most 150 um
   across, one tap buffer per 1,000 um of edge, fed in the same way. Once
   placed, every delay chain is measured twice more and loses or gains
   buffers at its own step.
4. In capture the test clock reaches the group muxes and the core mux on
   different paths; their test inputs are delayed so that each group mux's
   test arrival, less the core mux's, equals the same difference of the
   functional arrivals, and the chains are corrected once placed. The APB
   tree's delay chain is then set so that the APB port registers see the
   test clock at the mean of the core's port registers.
5. The second ECO round, on the first round's extraction, measures every
   feed of step 3 again at its registers and the clock muxes' test inputs
   again against the core mux, and corrects them on the routed database
   (``flow/spm/eco_skew.tcl``): a feed loses or gains delay buffers at its
   end, a late feed with none left moves its first repeater to an earlier
   net of the tree above its source (within 200 um), and each group mux's
   test input loses or gains capture buffers, keeping at least one, since
   the chain stands at the mux and its first buffer takes the test clock's
   long wire; where a group mux is later than the rest of its chain can
   give back, the test inputs of the core mux and the APB mux are delayed
   together. New buffers are placed before each pass
   measures. Each pass, and each session of a round, reads the extraction
   on the nets that still match it and the placement estimate's own
   parasitics on every net that the round added or rewired, so that a
   chain rewired at the far end of a long wire reads that wire's delay
   and slew. The round's later sessions repair hold in capture and shift
   after these edits, and its last session routes only the nets that the
   round changed.
6. A third ECO round, on the second round's extraction, repairs setup by
   sizing alone and then hold, in func and in capture, and hold in shift,
   since the second round reads its own edits on the placement estimate
   and no earlier session repairs setup in capture.

Every register's and latch's clock pin is read at the edge that it acts
on, as the group-pin check reads it: a lockup latch opens on the falling
edge at ``GATE_N``, which reached the latches of run r37 0.12 to 0.23 ns after the
rising edge through their feeds, so that latches balanced on the rising
edge stood that much late.

In run r37 the plan brought the farthest register at the group pins from
1.398 to 0.357 ns in func at slow (G2) and from 1.556 to 0.526 ns in
capture at slow (G1), passing at fast, with the insertion down from 4.0 to
5.7 ns to 3.4 to 4.1 ns. With the active edge and the ECO skew step, run
r41 passed the group-pin check in both modes at both corners (farthest
0.202 ns in func and 0.214 ns in capture at slow, the top's registers at
the pins at 3.7 to 3.9 ns), and sign-off's slack, electrical and clocks
checks passed on it (Top-Level Clock Tree at the Group Pins, Sections 5
and 6). The flow runs the skew step in both ECO rounds. Run r45, one
``make signoff`` from an empty build folder with the plan as the default,
passed the check in all four sessions: farthest 0.205 ns in func and 0.197
ns in capture at slow, 0.098 and 0.137 ns at fast, with the top's registers
at the pins at 3.60 to 3.80 ns in func at slow (Top-Level Clock Tree at
the Group Pins, Section 9).

The reply path is launched in a group and captured in the west strip, and
the two clock paths part at the core clock mux, about 1.4 ns into the
tree. Every nanosecond of tree after that point costs about 0.1 ns of setup
on such paths, so the tree is kept shallow rather than padded. The flow's
report of the built tree lists each tap (clock gate, mux or root) with the
spread of the registers below it, and each group's pin registers against
their target.

6. Floorplan
============

6.1 Outline and regions
-----------------------

The outline is an L. Its bounding box is *W* x *H* with *W* = 1.4 *H*, and
the notch at the northeast corner, which holds the array's configuration
controller, is a fifth of the box. The groups are placed one over three, as
in the following sketch (north up).

::

    +------+--------------+-+----+ . . . . . . . . . . . . .   2.65
    | west |   G0         | |    |                          .
    | strip|   (MX)       | |hub |          notch           .
    |      |              | |    |                          .
    |      +--------------+-+----+--------------------------+  1.60
    |      |                  spine band                    |
    |      +--------------+-+--------------+-+--------------+  1.05
    |      |   G1         | |   G2         | |   G3         |
    |      |   (R0)       | |   (R0)       | |   (R0)       |
    |      |              | |              | |              |
    +------+--------------+-+--------------+-+--------------+  0
    0      0.48        1.53 1.57        2.62 2.66        3.71 mm

Every top region is a placement region, and each unit is placed on the
buses it serves. The regions are listed in the following table, with
coordinates in mm from the southwest corner. The cell areas are estimates
from the register counts that the units of Section 3 imply, at
63.5 um\ :sup:`2` per scan flip-flop (``sg13g2_sdfrbpq_1``),
12 um\ :sup:`2` for an average other cell and 13% for repair and hold
buffers.

==============  ====================  ==========  ================================  ============  ===========
Region          Extent                Area        Contents                          Cell area     Utilization
                                                                                    (estimate)    (estimate)
==============  ====================  ==========  ================================  ============  ===========
west strip      x 0 to 0.48,          1.27 mm2    array pins, ``u_ingress``,        0.41 mm2      32%
                y 0 to 2.65                       ``u_reorder``, ``u_test_clock``,
                                                  ``u_core_reset``
spine band      x 0.48 to 3.71,       1.78 mm2    ``u_scheduler`` and               0.31 mm2      17%
                y 1.05 to 1.60                    ``u_counters`` at the west end,
                                                  ``u_spine0..3``
hub             x 1.57 to 1.84,       0.28 mm2    ``u_apb``, ``u_bist``,            0.03 mm2      10%
                y 1.60 to 2.65                    ``u_apb_reset``
G0              x 0.48 to 1.53,       1.10 mm2    ``u_group0``, MX                  see 6.2       52%
                y 1.60 to 2.65
G1, G2, G3      y 0 to 1.05           1.10 mm2    ``u_group1..3``, R0               see 6.2       52%
                                      each
notch           x 1.84 to 3.71,       1.97 mm2    outside the block                 none          none
                y 1.60 to 2.65
==============  ====================  ==========  ================================  ============  ===========

The word address and write data run from the port registers in the west
strip straight along the band to the spine registers, and the scheduler sees
only valid, write and bank. A spine register's data nets have two pins on
each side, so the placer finds every point between its port register and
its group pin equally good, and left one lane's registers spread along the
band (spine 3 lane 0 from x 772 to 2,671 um, run r29). In the clock plan
(Section 5.6), after global placement, each spine register that drives a
group pin is therefore moved
beside that pin, inside the band with its tie cell, and each lane gate
beside the mean of the registers it clocks, so that the registers at a
group's pins lie along its edge (Section 5.6). The registers of one edge
stand at eight depths 25 um apart, taken in turn along the edge: in the
band's first rows alone, all of their data ran along the same few rows and
global routing kept 343 to 389 units of overflow there (runs r34 and r35,
none with the depths, run r36). The hub sits north of the band between G0 and
the notch, with the APB pins on the notch edges beside it. G3, beneath the
notch, has the longest path, about 2.7 mm from the port registers to the
middle of its pin edge.

6.2 Group core
--------------

A group's core is sized for 52% utilization, counting cells and macros. The
estimate is built in the following table. The flip-flop count follows from
the port list and the queues (Section 10.2), and the cell count is the
planned 15,000.

=====================================  ==========  =============  =================
Item                                   Count       Area each      Area
=====================================  ==========  =============  =================
scan flip-flops                        3,620       63.5 um2       230,000 um2
other cells                            11,380      12 um2         137,000 um2
repair and hold buffers                13% of                     48,000 um2
                                       cells
SRAM macros                            2           79,720 um2     159,440 um2
sum                                                               573,000 um2
core at 52%                                                       1.10 mm2
=====================================  ==========  =============  =================

The buffer share allows the 8% ceiling on hold buffers and 5% for timing
repair. All figures but the macros' are estimates. The core is therefore
1.05 x 1.05 mm. The SRAM strip needs 2 x 416.64 = 833 um of the 1,050 um
edge and 191 um of its depth, and the logic takes the remaining depth of
about 0.83 mm between the strip and the pin edge. The size is set again from
the first synthesis, and the outline is locked at RTL freeze.

At the first synthesis (depth 5) the flow sized the group core to
1,024.8 x 1,005.5 um from the synthesized cell area, with 51.9% utilization
at placement. Its width is set from the outline relation of Section 6.4,
which needs a group about as wide as it is tall, and its height from the
area.

6.3 Band width
--------------

The band is sized from the wires that cross it. The crossing counts at
its two busiest cuts, x = 1.53 mm and x = 0.48 mm, are listed in the
following table.

================================  ======  ==========================================================
Cut                               Wires   Contents
================================  ======  ==========================================================
east edge of G0 and G1            930     request broadcast (8 x 46 = 368), access commands of G2
                                          and G3 (16), replies of G2 and G3 (2 x 264), clocks,
                                          reset, test and scan (about 20)
west end                          1,420   request broadcast (368), replies of all four groups
                                          (4 x 264 = 1,056)
================================  ======  ==========================================================

The band's wires run east to west on Metal3 and Metal5 alone. The flow's
routing tracks on both layers are 0.48 um apart, which gives 2 x 2,083 =
4,167 tracks per mm of band width. The kit's global-route adjustment of 5%
leaves 3,958. The through wires are held to 70% of these, because the band's
own logic and the group pins need the rest. The west end then needs
1,420 / (0.7 x 3,958) = 0.51 mm. The band is 0.55 mm wide, which puts the
through wires at 65% of the usable tracks at the west end and 43% at the
east edge of G0 and G1.

6.4 Box
-------

The box follows from the group and band sizes. Its height is two group rows
and the band, 1.05 + 0.55 + 1.05 = 2.65 mm, and its width is 1.4 x 2.65 =
3.71 mm. The south row holds the west strip, three groups and two channels
of 40 um, which leaves 3.71 - 3 x 1.05 - 2 x 0.04 = 0.48 mm for the west
strip. A fifth of the 9.83 mm\ :sup:`2` box is 1.97 mm\ :sup:`2`, so at
the height of the north row the notch is 1.87 mm wide. The hub takes the
remaining 0.27 mm of the north row. The box of about 3.7 x 2.65 mm rests on
the estimates of Sections 6.2 and 6.3.

The flow computes the box from the group's abstract and the band's measured
cut (1,511 nets at its west end, 529 um of band). With the first group
size of Section 6.2 the box is 3,640.8 x 2,600.6 um, the notch 1,848.5 x
1,024.4 um (20.0% of the box), the west strip 474 um and the hub 242 um wide.
The channels between groups are 20.16 um (run r27).

6.5 Groups and channels
-----------------------

Every group's pin edge faces the band. G1 to G3 are placed R0 with their
pins on the north edge, and G0 is mirrored (MX) so that its pins face south.
Inside a group the two SRAMs form a strip along the edge away from the pins,
mirrored so that their pins face the logic. The logic lies between the strip
and the pin edge, so no bus crosses the strip, whose Metal1 to Metal4 are
blocked.

The band and the west strip are placement regions and are not channels. The
plain channels are the gaps between G1, G2 and G3 and between G0 and the hub.
Each is at most 40 um wide, and the floorplan above sets them at that limit.

6.6 Pins
--------

The pins of the block and of a group are listed by edge in the following
table.

===================================  =====  ==============================  =====================================
Pins                                 Count  Edge                            Order and layer
===================================  =====  ==============================  =====================================
``ls<p>_*`` (78 per port)            624    west                            port 0 at the north, Metal3 and
                                                                            Metal5
``clk``, ``rst_n``, ``stall``        3      west                            middle of the edge
APB                                  83     notch edges, beside the hub     Metal3, Metal5 and Metal4
``test_*``, ``scan_*``               15     south edge of the west strip    Metal4
group pins                           658    group's pin edge, facing the    Metal4 and Metal2, 2,500 tracks
                                            band                            per layer on a 1,050 um edge
===================================  =====  ==============================  =====================================

6.7 Routing layers
------------------

Groups route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. The top routes signals up to TopMetal1 and uses TopMetal2 for
power only.

6.8 Band repeaters
------------------

Lanes that cross the band are repeated at a pitch set by Metal5 at the slow
corner. The flow's wire values for Metal5 are 0.684 ohm/um and 0.0857
fF/um. With the slow Liberty's tables, and each stage's input slew taken
from the stage before, ``sg13g2_buf_8`` gives the lowest delay per length
at a spacing of 1,850 um (193 ps/mm, 0.20 ns of slew at the receiver), and
``sg13g2_buf_4`` at 2,480 um (278 ps/mm). The optimum is flat: 1,000 um
and 3,000 um cost 212 and 206 ps/mm with ``sg13g2_buf_8``. Metal4, with
twice the capacitance per length in the flow's values, gives 1,130 um. The
band's pitch is the shorter Metal5 figure, 1,850 um.

A stage of ``sg13g2_buf_4`` or ``sg13g2_buf_8`` reaches the Liberty's max
transition of 2.507 ns only beyond 7,400 um of Metal5, which is longer than
the box. The slew limit therefore binds only behind the group's own output
drivers, whose drive is that of ``sg13g2_buf_1``. An ``rsp_valid`` output
that drives the reorder merge directly (about 40 gate inputs) uses its
budget within 150 to 300 um.

The check ``make spm-reply-lanes`` reads the top after global routing. For
every net between a group pin and the first logic cell it reports the
longest span without a repeater and the worst slew at the slow corner in
func, and it fails on a span over the pitch or a slew over the max
transition. Its results on two global-routed tops are listed in the
following table.

=================  =====  ============================  ==========================  ========================
Run                Lanes  Longest span                  Worst slew                  Result
=================  =====  ============================  ==========================  ========================
r32 (release)      3,328  1,932 um (``test_mode``)      2.539 ns (``rsp_valid``)    3 spans, 2 slews over
r36 (clock plan)   3,103  1,932 um (``test_mode``)      2.603 ns (``rsp_valid``)    3 spans, 2 slews over
r43 (clock plan)   3,105  1,932 um (``test_mode``)      2.601 ns (``rsp_valid``)    3 spans, 1 slew over
r44 (band step)    3,126  1,777 um (``scan_in``)        2.319 ns (``rsp_valid``)    pass
=================  =====  ============================  ==========================  ========================

The reply data and request lanes stay under 510 um a span in both runs
(440 um for requests in r36, where the spine registers stand beside the
group pins). The spans over the pitch are a repeater chain on
``test_mode`` and the two ``bist_fail`` lanes of G3, which run from the
group pin to the BIST controller. The slews over the limit are the
``rsp_valid`` lanes of two reorder merge inputs. The ECO's design repair
brought them under the limit before sign-off (r31).

Design repair puts its repeaters along Steiner routes over the groups, and
the fences then pull them to the nearest fence edge; it leaves the nets
that the groups' weak outputs drive alone (Band Lanes at Global Route,
Section 2). So placement ends with two steps of its own, once every cell
stands in its fence:

1. A group output whose loads see more than 75% of the max transition on
   the placement estimate gets an ``sg13g2_buf_8`` at the point of a fence
   nearest its pin, driving all its loads. The share covers the 1.25 times
   by which global routing read these lanes slower than the estimate (r38).
2. A signal net whose driver lies farther than the pitch from a load gets
   an ``sg13g2_buf_8`` for its far loads at the point inside a fence that
   keeps the longer of the two new spans shortest, up to four rounds; the
   step fails if a net is left over the pitch.

Design repair after placement holds the other nets' slews 25% under the
max transition for the same reason. On r44 the two steps set 6 and 8
repeaters, and the lane check passes at global route (table above). The
check is a step of ``make signoff`` (``make reply-lanes``), with the top
stripped of its band repeaters as the input that it must fail on.

6.9 Antenna diodes
------------------

A net that crosses the edge of a group or an SRAM is routed partly at each
level, and neither level's router sees the other's metal or gates. The
antenna rule is therefore met by diodes placed before global routing.

- In the group, every SRAM input and every gate that an SRAM output drives
  gets an ``sg13g2_antennanp`` beside it, and so does every signal port but
  ``clk``. A port's diode joins the top's Metal4 at the pin to a diffusion
  inside the group, for the gates behind a group input and for the top's
  gates behind a group output.
- In the top, every group input and every gate that a group output drives
  gets a diode beside it where the net spans more than 100 um.

Both final GDS are checked with the kit's antenna deck in a strict reading
(Section 9.4).

7. Power grid
=============

Each rail (``VDD``, ``VSS``) enters the block at six TopMetal2 taps, three on
the north edge and three on the south edge. The top's TopMetal2 straps run
north-south from the taps over the whole outline, 30 um wide at a pitch of
100 um for each rail, so that the two rails cover 60% of TopMetal2 against
the kit's density limit of 70%. The drop is judged with the taps as the only
sources: with 10 um straps the top dropped 1.11%, against its share of 0.8%
(run r27). The groups' TopMetal1
straps run east-west beneath them, so every group strap crosses every
TopMetal2 strap above its group and is fed through TopVia2 at each crossing.
Current from a tap therefore reaches every group from above through
TopMetal2 alone, and never passes through one group's TopMetal1 on its way to
another part of the block. Over the top's own regions the TopMetal2 straps are
joined to the Metal1 rails by stacked vias.

A group's grid consists of the Metal1 rails, Metal5 straps over the logic and
the TopMetal1 straps. The Metal5 straps run north-south so that they cross
both the rails and the TopMetal1 straps. The SRAMs' Metal4 supply pins also
run north-south, and the TopMetal1 straps join them through stacked vias
where they cross. TopMetal1, TopMetal2 and Metal5 all run here across the
preferred direction that the kit's technology LEF gives them, so the grid
scripts set each strap's direction and do not take the default.

The static IR-drop limit and its division between the levels are given in
the following table. Static drop scales with current, so the limit at the
measured power is the limit at 1.25 times that power divided by 1.25.

====================================================================  ======
Limit                                                                 Value
====================================================================  ======
static drop per rail at 1.25 x the heavier workload's power           2%
the same at the measured power                                        1.6%
top share, from the taps to the groups' straps and the top's cells    0.8%
group share, from its TopMetal1 straps to every cell and macro        0.8%
====================================================================  ======

The drops of the two levels add, so the drop is checked on the joined grid.
The top's run draws each group's current from its own run at the group's
TopMetal1 straps together with the top's own current. The sum of the top's
drop at a group's straps and that group's own drop is held to 1.6%. Both
workloads are run at both levels, the random-traffic run in ``func`` and the
random shift run in ``shift``.

8. Reset and mode changes
=========================

8.1 Resets
----------

``rst_n`` resets the core domain and the groups, and ``presetn`` resets the
APB domain. Each is asserted asynchronously and released through
``spm_reset_sync`` in its own domain. The groups take the synchronized core
reset. The stall register resets to 1, so ``stall`` is high through a core
reset. What each reset alone does at the ports is
stated in the interface specification (Dolorest-SPM Interface Specification,
section 4).

While ``test_mode`` is high, ``spm_reset_sync`` passes its reset port and
bypasses its flip-flops. A scanned synchronizer would otherwise reset every
core flip-flop when scan data clears its last stage. The clock-domain
crossing check therefore takes the synchronized resets in ``func`` and
``bist`` and the raw reset ports in the test modes.

8.2 BIST takeover
-----------------

A rising edge of ``CONTROL.BIST_RUN``, synchronized into the core domain,
starts a run, which proceeds as follows.

1. The controller requests a stall, and ``stall`` rises at the next edge.
2. The controller waits until the scheduler reports no waiting request and
   the port register is empty.
3. It waits four more cycles, until the spine, group input and drive
   registers have passed their last access to the macros.
4. After one idle cycle it raises ``bist_enable``.
5. March C- runs on all eight macros at once.
6. ``bist_enable`` falls, one idle cycle follows, and ``stall`` falls.

``bist_enable`` travels through the group with the BIST accesses, so both
idle cycles hold at the macros' pins.

Replies served before the run wait in the reorder buffers, where 16 entries
per port hold every outstanding read, and are released on time in the array
cycles after it.

8.3 Test mode
-------------

``test_mode`` selects the test clocks through the clock muxes, bypasses the
reset synchronizers and forces the macros' enables low (Section 4.3). The
tester holds ``rst_n`` and ``presetn`` high while ``test_mode`` is high.

9. Verification
===============

9.1 Protocol models
-------------------

The protocol of Sections 2.1 to 2.4 is model-checked in two Murphi models
before its RTL, at the smallest size at which requests collide. The message
model covers requests, stall and replies, and treats a message that a state
does not expect as an error. The cycle model steps the scheduler, the queues
and the reorder buffer cycle by cycle, with all their tables and only the
stalls and bypasses stated here. Both check ownership of queue and
reorder-buffer entries, data, issue order and deadlock. ``make model`` runs
them with rumur outside CI, and each counterexample becomes a testbench case.

The sizes checked and the results of the last run are listed in the following
table.

=====================================  ===========  =========  ================================
Model                                  States       Time       Result
=====================================  ===========  =========  ================================
message model                          563,025      23 s       passes, stall always falls again
message model, 2 reorder entries       52,385       1 s        fails as expected (entry reused)
cycle model                            3,200,399    187 s      passes, stall always falls again
cycle model, 8 reorder entries (R1)    1,681,185    52 s       fails as expected (overwrite)
cycle model, one unseen request (R2)   1,069,753    40 s       fails as expected (overflow)
=====================================  ===========  =========  ================================

Both models have two ports and two banks. The cycle model runs at a queue
depth of 3, because depth 4 did not finish within ten minutes. The message
model scales time down (latency 4, six reorder entries, last service at age
1, reply two cycles after service, depth 3) but keeps the relation that the
latency equals the last service age plus one plus the reply delay. Data values
are checked in the message model alone. BIST, resets in mid-traffic and the
eight-port cases of the design review are not modelled and are covered by
the testbench.

The models fixed the following rules, which the RTL follows.

1. The word released in array cycle *r* is the reorder entry as it stands in
   cycle *r-1*. A reply written at the release edge is too late, so
   the reply is written at service plus 7 and the last service comes in the
   cycle before array cycle *t+7*, which leaves no spare cycle.
2. Ages count array cycles only. The deadline test for cycle *n* uses the age
   that the request would have in cycle *n*, and only queue heads need to be
   tested, because each queue is in issue order.
3. A request waits from the cycle after its issue until the cycle that serves
   it. A request seen and served in one cycle never enters a queue.
4. The round-robin pointer moves on every service and points at port 7 after
   reset, so that port 0 comes first.
5. A bank that loses under the one-read-per-port rule serves nothing in that
   cycle and keeps its pointer.
6. A queue pops before it is written in the same cycle.
7. Two writes to one word in one array cycle are served in round-robin order,
   and the word written last stays.

A port's requests to different banks can be served out of issue order, which
is not visible at the ports, because each bank keeps issue order on its own
words.

9.2 Testbench runs
------------------

The self-checking top-level testbench is written from the interface
specification and compares every reply with its own reference model. Its
runs are listed in the following table. The groups are tested where they
stand, in the top's testbench.

==============  ====================================================  =================================================
Run             Stimulus                                              Checks and figures
==============  ====================================================  =================================================
``spread``      each array cycle's eight requests to eight            no stall, ``FIGURE spread_accesses_per_cycle``
                different banks                                       over a window of steady traffic, at least 8
``workload``    all ports streaming mixed reads and writes of         every reply, stall rate, activity for the
                random data to every bank                             ``func`` power run
``hotbank``     all eight ports on one bank for many cycles           queue-depth assertion, round-robin order,
                                                                      deadline stalls
``longstall``   port 0 streaming reads while ports 1 to 7 hold one    reorder-entry ownership, every reply of port 0
                bank                                                  in order
``resets``      ``rst_n`` alone and ``presetn`` alone, each in        each reset's effects, an access in the first
                mid-traffic, and a core reset with full queues at     array cycle after each
                each of the eight banks
``apb``         every register, unmapped and read-only accesses,      register values, ``apb_slverr``, counters,
                access during a core reset, ``CLEAR``, then every     exact ``STALL_COUNT`` and ``CONFLICT0`` past
                port on bank 0 for about 78,000 cycles                the carry into their upper 16 bits
``bist``        BIST started in mid-traffic, a run aborted by a       every reply before and after, ``BIST_RESULT``,
                core reset, a run with 100 capture pulses in its      ``BIST_RESULT`` of all ones and
                second March element, then a clean run                ``STATUS.BIST_FAIL`` after the disturbed run and
                                                                      kept during the next, both clear after it,
                                                                      stall length of each complete run
``takeover``    BIST from an idle array, then BIST while every port   every reply and read-back, ``STATUS`` busy,
                holds one bank with full queues                       done and stall, ``BIST_RESULT`` kept, stall
                                                                      length of each run
``shift``       APB transfers in capture, then shift bursts,          ``CONTROL``, ``STATUS``, counters held at zero
                capture and unload with random data                   by ``CLEAR`` and ``BIST_RESULT`` over
                                                                      ``test_clk``, four-cycle gap assertion, phase
                                                                      order, ``scan_out`` gating, macro enables low
``directed``    the protocol models' counterexamples, the design      every reply, stall count of eight requests to
                review's cases and single-cycle conflicts on one      one bank in one array cycle
                address
``random``      randomly changing mixes of the traffic above          every reply, counters
==============  ====================================================  =================================================

A complete BIST run must hold ``stall`` for exactly 5,140 core cycles plus
the cycles in which accepted requests are still waiting (Interface
Specification, Section 5). The run with capture pulses is partly timed on
``test_clk`` and is only held to 5,120 to 6,000 cycles.

The ``bist`` run cannot make one macro fail from the block's ports, so its
disturbed run switches to capture in mid-march. The macros' enables are then
held low (Section 4.3) while the march goes on, so the writes of those 100
cycles are lost and every macro must fail. The lockup latches carry no data
in the RTL, where the chains are not yet stitched, and are checked by the
scan shift simulation of the final netlist (Section 9.4).

The ``workload`` run's power window starts after reset and the first
traffic, since a window that includes reset and initialization overstates
memory power (Comparison of a RT and Behavioral Level Design Entry Regarding
Power, section 4.2). The ``shift`` run gives the activity for the ``shift``
power run.

9.3 Sign-off
------------

The installed ``signoff`` command signs off each level through
``signoff/spm_group.toml`` and ``signoff/spm.toml``, each of which includes
its locked limits. The group is run first, because the top's check of its
levels needs the group's passing run. CI runs ``make ci``, which runs
``signoff run --only lock,design,bench`` on both configurations,
``signoff run --early`` on each level, the flow of ``spm_group`` through
global placement and the floorplan check below. ``make signoff`` rebuilds both
levels to GDS and runs the command and the project's own checks.

9.4 Own checks
--------------

The checks that the project adds to the command are listed in the following
table.

==================  ============  ==================  ==================================================
Check               Level         Run by              Scope
==================  ============  ==================  ==================================================
scan shift          each level    ``make signoff``    final netlist, every chain loaded, captured and
                                                      unloaded with staggered phases
BIST march          top           ``make signoff``    final netlists, March C- on all eight macros over
                                                      APB
reset four-state    top           ``make signoff``    Icarus, no control output unknown after reset
flat timing         both          ``make signoff``    both final netlists with their parasitics, every
                                                      mode, slow and fast, port budgets from the
                                                      reference pins of the top's sign-off run
scan enable         both          ``make signoff``    ``test_scan_en`` from a falling edge of
                                                      ``test_clk``, flat: half a cycle to the test
                                                      clock generator, four cycles to every other
                                                      scan enable
hold buffers        each level    ``make signoff``    hold-buffer area under 8% of cell area
clock tree          each level    ``make signoff``    insertion delay and skew, registers at the group
                                                      pins within 0.3 ns of their mean
targets             each level    ``make signoff``    group utilization, six balanced chains traced in
                                                      the layout, no chain ending on a first stage
floorplan           group         ``make ci``         utilization, keep-outs, pin sides, macro
                                                      orientation, routing layers, supply pins
joined IR drop      both          ``make signoff``    sum of the two levels' drops (Section 7)
antennas            each level    ``make signoff``    final GDS with the SRAMs and groups in, the kit's
                                                      antenna deck with a driver or diode counted only
                                                      from the layer that joins it, no ratio over 220
==================  ============  ==================  ==================================================

Each check has a bad input on which it must fail, run by a target of the
same name ending in ``-fails``.

10. Budgets
===========

10.1 Queue depth
----------------

Queue depth is the sizing parameter of the design. It is 5, chosen from 3 to
5 at the first synthesis as the depth whose partition comes nearest the
estimate of 15,000 cells (Run Record, queue depth trial). It sets the stall rate and the group's
size, not the peak throughput. The effect of each accepted depth is given in
the following table.

=======  ===============================  =====================
Depth    Usable slack per port and bank   Queue bits per group
=======  ===============================  =====================
3        1                                2,016
4        2                                2,688
5        3                                3,360
=======  ===============================  =====================

At depth 5 the ``workload`` run measures a stall rate of 0.146.

10.2 Size
---------

The planned sizes and the counts of the first synthesis are given in the
following table. The flow's synthesis keeps buffers that the floorplan
removes, and the plain count is from Yosys with the slow Liberty and the
groups and SRAMs as black boxes.

==========================  ================  ==============  ==============
Level                       First estimate    Flow synthesis  Plain Yosys
==========================  ================  ==============  ==============
``spm_group``, depth 5      15,000            12,488          9,821
``spm`` top logic           19,000            34,477          20,702
==========================  ================  ==============  ==============

The planned size of a group is therefore about 12,500 cells and of the top
about 34,500 before placement. At placement every flip-flop without a reset
gets its own tie cell (about 4,300 in a group and 5,900 at the top), and
repair adds buffers, so the placed counts are higher (Run Record).

Most of a group is its 2 x 8 x 5 queue entries of 42 bits, 3,360 of its
4,307 flip-flops. The estimate below was made for depth 4. The rest are the input pin registers (376), the reply
registers (264), the queue pointers (about 110), the SRAM drive registers
(2 x 48), the read registers (2 x 36) and the BIST collar (about 16). The top
was first estimated at 14,000 cells with eight reorder entries per port. With
16 entries it holds 4,096 reorder-buffer bits, which adds about 5,000 cells,
so its planned size is about 19,000 cells and the block about
4 x 15,000 + 19,000 = 79,000 placed cells.

10.3 Group boundary timing
--------------------------

Both ends of every path across the group boundary are registers at the pins.
The budget across the boundary is given in the following table.

================  ==========  ==========================  ==========================
Clock             Period      Outside the group (60%)     Inside the group (40%)
================  ==========  ==========================  ==========================
``core_clk``      8.695 ns    5.217 ns                    3.478 ns
``test_clk``      10 ns       6.0 ns                      4.0 ns
``shift_clk``     40 ns       24 ns                       16 ns
================  ==========  ==========================  ==========================

The outside share carries the band's wires, up to about 2.7 mm to G3, and the
inside share carries only a register and a short wire to the pin. Neither
side may take less than 40% of the period.

10.4 Worst path
---------------

The worst path of the design is the SRAM read into the read register, with
the budget of Section 4.2.

10.5 RTL freeze
---------------

The RTL is frozen at commit e4ea52b. The bank group's RTL is that of the
first freeze, commit 022a03c, from which runs r11 to r24 were made. Commit
e4ea52b changed the release of the read-data ports (Section 2.4), because
the release clock gates' enable missed setup after routing in every run
from r22 to r24, and the runs from r25 on are made from it. The measured
areas at the freeze are given in the following table.

===========================  ====================================  ===============
Figure                       Value                                 Run
===========================  ====================================  ===============
group outline                1,030.56 x 1,013.04 um (1.044 mm2)    r11, r15
group standard cells         465,265 um2, 51.89% of the core with  r15
                             the two SRAMs (60.63% with the tree
                             and repair cells)
top standard cells, placed   936,987 um2 in 49,911 cells           r25
die outline                  L in a 3,640.8 x 2,600.6 um box,      r14
                             notch 20%, 7.575 mm2
===========================  ====================================  ===============

The die outline follows from the group outline at 52% utilization and the
band's cut, as Section 6 describes. A further RTL change would end the
freeze and be recorded here.

