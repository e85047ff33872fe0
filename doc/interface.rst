.. ============================================================================
.. interface.rst  Ports, registers and ordering rules of spm
.. ============================================================================

==========================================
Dolorest-SPM Interface Specification
==========================================

1. Overview
===========

Dolorest-SPM (block ``spm``) is the data scratchpad of a reconfigurable
baseband array. It serves eight load/store ports from eight banks of
512 x 32 bits, 4,096 words in all, at 115 MHz. This document states what is
seen at the block's ports and registers, fully enough to build a reference
model and a self-checking testbench. The internal structure is described in
the design specification. Pin positions, clock sources, port budgets and the
views for chip integration are given in the Dolorest-SPM Integration Notes.

Time is counted in rising edges of ``clk``. Cycle *n* is the interval between
rising edges *n* and *n+1*. A register "holds X in cycle *n*" when it is
loaded at edge *n*.

2. Ports
========

2.1 Core clock, reset and load/store ports
------------------------------------------

The core-domain ports are listed in the following table. ``<p>`` is the
port number, 0 to 7. All inputs are sampled and all outputs change at the
rising edge of ``clk``.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Function
=====================  =====  ======  ==============================================
``clk``                in     1       core clock, 115 MHz
``rst_n``              in     1       core reset, active low, asynchronous assert
``ls<p>_valid``        in     1       request valid
``ls<p>_write``        in     1       1 for a write, 0 for a read
``ls<p>_addr``         in     12      word address
``ls<p>_wdata``        in     32      write data
``ls<p>_rdata``        out    32      read data
``stall``              out    1       the block accepts and releases nothing this cycle
=====================  =====  ======  ==============================================

2.2 APB port
------------

The register port follows AMBA APB with wait states and error response
(APB3). It runs on its own clock, asynchronous to ``clk``.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Function
=====================  =====  ======  ==============================================
``pclk``               in     1       APB clock, at most 40 MHz
``presetn``            in     1       APB reset, active low, asynchronous assert
``apb_sel``            in     1       PSEL
``apb_enable``         in     1       PENABLE
``apb_write``          in     1       PWRITE
``apb_addr``           in     12      PADDR, byte address, bits 1:0 ignored
``apb_wdata``          in     32      PWDATA
``apb_rdata``          out    32      PRDATA, valid in the cycle with ``apb_ready``
``apb_ready``          out    1       PREADY
``apb_slverr``         out    1       PSLVERR, valid in the cycle with ``apb_ready``
=====================  =====  ======  ==============================================

2.3 Test ports
--------------

The test ports are listed in the following table. In functional operation
``test_mode`` and ``test_scan_en`` are held low, and ``scan_out`` is then
constant low.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Function
=====================  =====  ======  ==============================================
``test_clk``           in     1       test clock, 100 MHz
``test_mode``          in     1       selects the test clocks and bypasses reset synchronizers
``test_scan_en``       in     1       shift when high, capture when low
``scan_in``            in     6       scan chain inputs
``scan_out``           out    6       scan chain outputs, low unless ``test_mode`` and ``test_scan_en``
=====================  =====  ======  ==============================================

3. Load/store operation
=======================

3.1 Array cycles and stall
--------------------------

``stall`` is driven directly by a register. A cycle in which ``stall`` is low
is an array cycle. Array cycles are numbered from the end of the last core
reset, starting at 0, and the array cycle number *mod 16* is called the
request's tag.

In an array cycle, every port with ``ls<p>_valid`` high issues one request,
which the block accepts. In a cycle with ``stall`` high, every load/store
input is ignored, whatever its value, and ``ls<p>_rdata`` holds its value.

A word address maps to bank ``addr[2:0]`` and to word ``addr[11:3]`` of that
bank, so that consecutive addresses fall in consecutive banks.

3.2 Read latency
----------------

A read issued in array cycle *t* is released in array cycle *t+14*:
``ls<p>_rdata`` holds the read word in that cycle. ``ls<p>_rdata`` changes
only in an array cycle that releases a read of port *p*, and holds its value
in every other cycle. Stall cycles are not counted, so the latency is exactly
14 array cycles whatever the conflicts. A write returns nothing.

3.3 Bank service order
----------------------

Each bank serves at most one access per cycle, in stall cycles too. Each
request waits in a conflict queue of its port and bank until it is served.
The block has ``QUEUE_DEPTH`` entries per port and bank (5 in this release).
A bank serves its oldest waiting request first, by issue cycle. Requests to
one bank that were issued in the same array cycle are served in round-robin
order of their ports, starting after the port that the bank served last
(port 7 is followed by port 0, and after reset the bank starts at port 0).

The block serves at most one read of each port per cycle. Where two banks
would both serve a read of the same port in one cycle, the read issued
earlier is served, and the other bank serves nothing in that cycle.
Writes are not limited in this way.

A request is seen by the scheduler in the cycle after its issue, so a request
issued in array cycle *t* is served at the earliest in cycle *t+1*. This is
called its first service cycle.

3.4 Stall rule
--------------

``stall`` is high in cycle *n* in the following cases and in no other:

* the core domain is in reset, or was in reset in cycle *n-1*
  (``stall`` is the output of a register that resets to 1),
* the BIST controller owns the macros or is taking them over (Section 5),
* overflow: after the service decisions of cycle *n-1*, some port has more
  than ``QUEUE_DEPTH - 2`` requests waiting for one bank (more than 3 in this
  release). The two requests per port that the decision could not see, the
  one accepted in cycle *n-1* and the one that cycle *n* would accept, then
  still fit,
* deadline: after the service decisions of cycle *n-1*, a read or write
  issued in array cycle *t* is still waiting, and cycle *n* would be array
  cycle *t+7* or later. The last service cycle of a request issued in array
  cycle *t* is therefore the cycle that is array cycle *t+6*, or the stall
  cycles that follow it.

A request waits from the cycle after its issue, in which the scheduler sees
it, until the cycle in which it is served. A request seen and served in the
same cycle does not wait, and the request accepted in cycle *n-1* is not
counted for cycle *n*.

Usable conflict slack is therefore ``QUEUE_DEPTH - 2`` requests per port and
bank, and five cycles of slack after the first service cycle.

3.5 Conflicts and ordering
--------------------------

The outcomes where requests meet on one address or resource are given in the
following table. "Earlier" and "later" refer to array cycles of issue.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
several ports, one bank, same array cycle        all are served, in round-robin order (3.3);
                                                 stalls follow the rule of 3.4
read and write, one address, same array cycle,   served in the round-robin order of 3.3: the read
different ports                                  returns the old word if it is served first, else
                                                 the written word
two writes, one address, same array cycle,       served in the round-robin order of 3.3: the word
different ports                                  afterwards is the one written last
read then write, one address, later array cycle  the read returns the old word
write then read, one address, later array cycle  the read returns the written word
any two requests of one port to one bank         served in issue order
request in the cycle ``stall`` rises             ignored (the stall cycle accepts nothing)
request in the cycle ``stall`` falls             accepted; it is an array cycle
read released during a stall                     not released; it waits to its array cycle
===============================================  ==================================================

A write is performed whole (all 32 bits). A read of a word that was never
written after reset or BIST returns an undefined value for a macro never
written since power-up, and zero after a BIST run (Section 5).

3.6 Throughput
--------------

When the requests of every array cycle go to eight different banks, every
request is served in its first service cycle, no stall is raised, and the
block performs eight accesses per cycle.

4. Resets
=========

``rst_n`` resets the core domain, including the four bank groups, and
``presetn`` resets the APB domain. Each reset is asserted asynchronously and
released through a two-stage synchronizer of its own domain. A reset of one
domain alone has the following effects.

========================  ==========================================================
Event                     Effect
========================  ==========================================================
``rst_n`` low             ``stall`` is high, ``ls<p>_rdata`` are zero, every request
                          in flight is dropped, the counters are cleared, a BIST run
                          is aborted and its result cleared. The APB domain goes on.
                          A write accepted within the last 10 array cycles before
                          the reset may or may not have reached its macro, and every
                          earlier write has.
``rst_n`` released        ``stall`` falls at the second rising ``clk`` edge after
                          the first edge that samples ``rst_n`` high. That first
                          cycle with ``stall`` low is array cycle 0 and accepts a
                          request.
``presetn`` low           ``apb_ready`` is low and no APB transfer completes.
                          ``CONTROL`` is cleared. Core traffic goes on unchanged, and
                          a BIST run in progress completes.
``presetn`` released      the first transfer may start in the fourth ``pclk`` cycle
                          after ``presetn`` rises.
========================  ==========================================================

The contents of the macros are not cleared by a reset.

While ``test_mode`` is high, the reset synchronizers are bypassed and
``rst_n`` and ``presetn`` act directly, so that scan shift never resets the
chains. The tester holds both high in test mode.

5. BIST
=======

A rising edge of ``CONTROL.BIST_RUN``, seen in the core domain, starts a BIST
run. The run proceeds as follows.

1. ``stall`` rises within five cycles and stays high to the end of the run.
   Requests accepted before it rises are served normally.
2. The block waits until every accepted request has been served, then four
   more cycles, so that no access is left in the group pipelines.
3. After one idle cycle the macros' BIST enables are raised.
4. March C- runs on all eight macros at once: ascending write 0; ascending
   read 0 and write 1; ascending read 1 and write 0; descending read 0 and
   write 1; descending read 1 and write 0; ascending read 0. "0" is the word
   0x00000000 and "1" the word 0xFFFFFFFF.
5. The BIST enables fall, one idle cycle follows, and ``stall`` falls.

Reads that were served before the run wait in the reorder buffers and are
released on time in array cycles after it, with their data as served. After a
run every word of every macro reads zero. ``BIST_RESULT`` holds one fail flag
per macro, and ``STATUS.BIST_DONE`` is set. ``stall`` is high for 5,140 core
cycles in a run that starts with no request waiting, and longer by the
cycles that the banks take to serve the requests that are waiting. A rising
edge of ``BIST_RUN`` during a run is ignored. A ``BIST_RUN`` that is high when
``stall`` falls after a core reset starts no run, whether it was set before
or during the reset. A rise of ``BIST_RUN`` that reaches the core domain
within three core cycles before ``stall`` falls at the end of a run, or a
``BIST_RUN`` that ``presetn`` clears before it reaches the core domain, may or
may not start a run. ``BIST_RESULT`` and
``STATUS.BIST_FAIL`` keep the result of the last completed run while a new
run is in progress. The APB accesses of a run are listed in the Dolorest-SPM
Integration Notes, section 9.

6. Registers
============

6.1 Access rules
----------------

Registers are 32 bits wide at word addresses. A transfer to an APB-domain
register completes in its access phase with no wait state. A transfer to a
core-domain register (the counters and ``BIST_RESULT``) crosses to the core
clock and back with a four-phase handshake, and completes with four to six
wait states.
A transfer to a core-domain register while the core domain is in reset
completes with ``apb_slverr`` high and ``apb_rdata`` zero. A write to a
read-only register or any access to an unmapped address completes at once
with ``apb_slverr`` high and changes nothing, and a read then returns zero.

A write to ``CONTROL`` takes effect at the ``pclk`` edge that completes the
transfer, and reaches the core domain within four core cycles after the next
``pclk`` edge.

6.2 Register map
----------------

The registers are listed in the following table.

========  ================  ======  ======  ==================================================
Offset    Name              Access  Domain  Function
========  ================  ======  ======  ==================================================
0x000     ``STATUS``        RO      APB     status bits (6.3)
0x004     ``CONTROL``       RW      APB     control bits (6.4)
0x008     ``BIST_RESULT``   RO      core    bit *b*: macro of bank *b* failed the last run
0x00C     ``STALL_COUNT``   RO      core    cycles with ``stall`` high since reset or clear
0x010     ``CONFLICT0``     RO      core    conflict cycles of bank 0
...       ...               ...     ...     ...
0x02C     ``CONFLICT7``     RO      core    conflict cycles of bank 7
========  ================  ======  ======  ==================================================

``STALL_COUNT`` counts every core cycle out of reset in which ``stall`` is
high, so it reads 1 after a core reset (the cycle before ``stall`` falls). ``CONFLICT<b>`` counts every core cycle in which bank *b* still has a
waiting request after that cycle's service decision. The counters are 32
bits, wrap at 2^32, are cleared by a core reset, and are held at zero while
``CONTROL.CLEAR`` is set. A read returns the value that the counter held in a
core cycle of the transfer's access phase.

6.3 STATUS
----------

The bits of ``STATUS`` are listed in the following table. Each is
synchronized into the APB domain and lags its change in the core by up to
three ``pclk`` cycles. ``CORE_READY`` rises at the ``clk`` edge at which
``stall`` falls after a core reset. ``BIST_BUSY`` rises one core cycle before
``stall`` rises for a run. At the end of a run, ``BIST_DONE`` and
``BIST_FAIL`` change two core cycles before ``stall`` falls, and ``BIST_BUSY``
falls one core cycle before it.

=====  ==============  ==========================================================
Bit    Name            Function
=====  ==============  ==========================================================
0      ``CORE_READY``  the core domain is out of reset
1      ``BIST_BUSY``   a BIST run is in progress
2      ``BIST_DONE``   a run has ended since the last core reset
3      ``BIST_FAIL``   some macro failed the last run
4      ``STALL``       ``stall`` is high
31:5   reserved        read as zero
=====  ==============  ==========================================================

6.4 CONTROL
-----------

The bits of ``CONTROL`` are listed in the following table.

=====  ==============  ==========================================================
Bit    Name            Function
=====  ==============  ==========================================================
0      ``BIST_RUN``    a rising edge starts a BIST run; software clears it
1      ``CLEAR``       while set, every counter is held at zero
31:2   reserved        written as zero, read as zero
=====  ==============  ==========================================================

7. Test operation
=================

With ``test_mode`` high, each flip-flop is clocked from ``test_clk``. The
test clock generator counts ``test_clk`` modulo 4 and passes pulse *i* of
every four to shift phase *i*. Bank group *g* shifts on phase *g*, and the
top's own flip-flops on phase 0, so the four phases are 10 ns apart and each
is a 25 MHz clock. With ``test_scan_en`` low, every ``test_clk`` pulse
reaches every flip-flop (capture).

The generator passes no pulse for four ``test_clk`` cycles after each change
of ``test_scan_en``, so that the enable can settle at every flip-flop, and its
phase counter is held at zero while ``test_scan_en`` or ``test_mode`` is low.
Every shift burst therefore starts with phase 0. The tester must lower
``test_scan_en`` only after a phase-3 pulse, and raise it after the last
capture pulse. ``scan_in`` is sampled on each phase pulse of the chain's
first segment, and ``scan_out`` changes after the phase-0 pulse.

While ``test_mode`` is high, the macros' memory enables and BIST enables are
held low, so that scan data never operates a macro. The chains, their lengths
and the shift protocol are described in the Dolorest-SPM Scan Description.
