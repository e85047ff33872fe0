.. ============================================================================
.. integration.rst  Integration notes of spm for the chip
.. ============================================================================

===============================
Dolorest-SPM Integration Notes
===============================

1. Block
========

Dolorest-SPM (block ``spm``) is the data scratchpad of the reconfigurable
baseband array, built in IHP SG13G2 for 115 MHz. It is a hard block with an
L-shaped outline. The array's configuration controller sits in the notch at
the northeast corner, which is outside the block. The block holds four
placed copies of the partition ``spm_group``, each with two SRAM macros. Its
ports, registers and ordering rules are stated in the Dolorest-SPM
Interface Specification, and its structure in the Dolorest-SPM Design
Specification.

The figures in these notes are read from run r52: its final databases of
both levels, its sign-off runs and the project's checks on them. Run r52
rebuilt the top's timing ECO on the routed top of run r51 and took the
group, its views and its sign-off runs from r51. The sign-off verdict is
PASS for ``spm`` and for ``spm_group``, and every check of the project
passes on r52, but ``make signoff`` has not been run as one command on
this flow, so the design is not yet signed off. At the slow
corner the group-pin clock check puts the farthest group pin register
0.159 ns from the mean of both sides in ``func`` (``u_group1``,
``core_clk``) and 0.214 ns in capture (``u_group1``, ``test_clk``), with
none of the four groups and clocks over 0.3 ns in either mode. Section 11
lists the models that some figures rest on.

2. Outline
==========

The outline is the L that the following sketch shows, with north up and
coordinates in um from the southwest corner. The bounding box is
3,640.80 x 2,600.64 um (aspect 1.400). The notch is 1,848.48 x 1,024.38 um,
20.0% of the box, which leaves 7.575 mm\ :sup:`2` for the block.

::

    2600.64 +-------+---------------+------+
            | west  | G0 (MX)       | hub  |
            | strip |               |      |            notch
            |       |               |      |       (outside the block)
    1576.26 |       +---------------+------+--------------------------+
            |       |                 band                            |
    1035.72 |       +-----------------+-------------------+-----------+
            |       | G1 (R0)         | G2 (R0)           | G3 (R0)   |
            |       |                 |                   |           |
          0 +-------+-----------------+-------------------+-----------+
            0    497.28          1548.00             2598.72     3640.80

The corners of the die and of the core are listed in the following table,
counterclockwise from the southwest corner. The core is inset 11.52 um
(24 sites) from every vertical edge and 11.34 um (three rows) from every
horizontal edge, the notch faces included.

========  ======================  ======================
Corner    Die (um)                Core (um)
========  ======================  ======================
1         (0, 0)                  (11.52, 11.34)
2         (3640.80, 0)            (3629.28, 11.34)
3         (3640.80, 1576.26)      (3629.28, 1564.92)
4         (1792.32, 1576.26)      (1780.80, 1564.92)
5         (1792.32, 2600.64)      (1780.80, 2589.30)
6         (0, 2600.64)            (11.52, 2589.30)
========  ======================  ======================

The notch is the rectangle from (1792.32, 1576.26) to (3640.80, 2600.64).
No instance of the block lies in it, and the block's layout database
obstructs every layer there. The chip owns the notch on every layer.

The partitions and the placement regions of the top level are listed in the
following table. Each group's pin edge faces the band. The channels between
G1, G2 and G3 are 20.16 um wide.

==============  ===========  ======================================
Area            Orientation  Extent (um)
==============  ===========  ======================================
``u_group0``    MX           x 497.28 to 1527.84, y 1576.26 to 2589.30
``u_group1``    R0           x 497.28 to 1527.84, y 11.34 to 1024.38
``u_group2``    R0           x 1548.00 to 2578.56, y 11.34 to 1024.38
``u_group3``    R0           x 2598.72 to 3629.28, y 11.34 to 1024.38
west strip      none         x 11.52 to 485.94, y 11.34 to 2589.30
band            none         x 485.94 to 3629.28, y 1035.72 to 1564.92
hub             none         x 1539.18 to 1780.80, y 1564.92 to 2589.30
==============  ===========  ======================================

3. Pins
=======

3.1 Signal pins
---------------

The block has 725 signal pins, each a rectangle at the die edge that
reaches 1 um into the block. Pins on a vertical edge are Metal3 shapes of
1.0 x 0.3 um, and pins on a horizontal edge are Metal4 shapes of
0.3 x 1.0 um. The pins of each edge are spread evenly and snapped to the
layer's track grid, so neighbouring pins are one of two pitches apart. The
pin groups are listed by edge in the following table. A range runs from the
first pin of the group to its last, and the bits of a bus run in the order
given.

==============================  =====  ==================  =========  ==========================  ============
Pins                            Count  Edge                Layer      Range (um)                  Pitch (um)
==============================  =====  ==================  =========  ==========================  ============
``ls0`` to ``ls3``, then        627    west, x = 0         Metal3     y 2589.30 down to 11.34     3.78 or 4.20
``clk``, ``rst_n``, ``stall``,
then ``ls4`` to ``ls7``
``pclk``, ``presetn``,          49     notch west face,    Metal3     y 2589.30 down to 1587.60   20.58 or 21.00
``apb_sel``, ``apb_enable``,           x = 1792.32
``apb_write``, ``apb_addr``,
``apb_wdata``
``apb_ready``, ``apb_slverr``,  34     notch south face,   Metal4     x 1803.84 to 2492.64        20.64 or 21.12
``apb_rdata``                          y = 1576.26
``test_clk``, ``test_mode``,    15     south, y = 0        Metal4     x 31.68 to 466.08           30.72 or 31.20
``test_scan_en``, ``scan_in``,
``scan_out``
==============================  =====  ==================  =========  ==========================  ============

Each load/store port takes 78 consecutive pins of the west edge, from north
to south in the order ``ls<p>_valid``, ``ls<p>_write``, ``ls<p>_addr[0]``
to ``[11]``, ``ls<p>_wdata[0]`` to ``[31]`` and ``ls<p>_rdata[0]`` to
``[31]``. The pin centres of every port are listed in the following table.

======  ===========  ===========  =====================  =====================  =====================
Port    ``valid``    ``write``    ``addr[0..11]``        ``wdata[0..31]``       ``rdata[0..31]``
======  ===========  ===========  =====================  =====================  =====================
0       2589.30      2585.10      2580.90 to 2535.96     2531.76 to 2404.08     2399.88 to 2272.20
1       2268.00      2263.80      2260.02 to 2214.66     2210.46 to 2082.78     2078.58 to 1950.90
2       1946.70      1942.92      1938.72 to 1893.36     1889.16 to 1761.48     1757.28 to 1629.60
3       1625.82      1621.62      1617.42 to 1572.06     1567.86 to 1440.18     1436.40 to 1308.72
4       1291.92      1288.14      1283.94 to 1238.58     1234.38 to 1106.70     1102.50 to 974.82
5       971.04       966.84       962.64 to 917.28       913.08 to 785.40       781.62 to 653.94
6       649.74       645.54       641.34 to 595.98       592.20 to 464.52       460.32 to 332.64
7       328.44       324.24       320.04 to 275.10       270.90 to 143.22       139.02 to 11.34
======  ===========  ===========  =====================  =====================  =====================

The single pins between the ports and on the notch and south edges are
placed as the following table lists. All values are pin centres in um.

==================  ===================  ==================  ===================
Pin                 Position             Pin                 Position
==================  ===================  ==================  ===================
``clk``             y 1304.52            ``apb_ready``       x 1803.84
``rst_n``           y 1300.32            ``apb_slverr``      x 1824.48
``stall``           y 1296.12            ``apb_rdata[0]``    x 1845.60
``pclk``            y 2589.30            ``apb_rdata[31]``   x 2492.64
``presetn``         y 2568.30            ``test_clk``        x 31.68
``apb_sel``         y 2547.72            ``test_mode``       x 62.40
``apb_enable``      y 2526.72            ``test_scan_en``    x 93.60
``apb_write``       y 2505.72            ``scan_in[0..5]``   x 124.80 to 279.84
``apb_addr[0]``     y 2485.14            ``scan_out[0..5]``  x 310.56 to 466.08
``apb_addr[11]``    y 2255.40
``apb_wdata[0]``    y 2234.40
``apb_wdata[31]``   y 1587.60
==================  ===================  ==================  ===================

The block's own pins carry no antenna diodes and its LEF gives no antenna
figures. The wire that the chip routes to a pin therefore adds to the gates
behind it, which the block's checks do not see, so a chip's antenna check
must include the block's GDS or put a diode beside each input pin.

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are carried by the block's TopMetal2 straps, which run
north to south, 30 um wide. Each rail has 36 straps at a pitch of 100 um,
and the two rails alternate every 50 um. The strap centres are at
x = 61.52 + 100 *n* um for ``VSS`` and x = 111.52 + 100 *n* um for ``VDD``,
*n* = 0 to 35. The straps west of x = 1792.32 (18 of ``VSS``, 17 of
``VDD``) run from the south edge to the north edge, and the rest run from
the south edge to the notch's south face. Every strap is a pin shape over
its whole length, and a 2 um pin shape marks its end on the south edge and,
for the full-height straps, on the north edge.
Under the notch the pin shape ends 1.64 um short of the notch face, and the
strap is closed up to the face by plain metal. Five ``VSS`` and four ``VDD``
TopMetal1 straps of the west strip also end as pin shapes on the north and
south edges, between x = 56.52 and 466.52 um.

The specification plans six chip-grid taps per rail, three on the north
edge and three on the south edge, each on the strap nearest the centre of
the unit that it feeds. The flow places them as the following table lists.

======  ======  ==================  ==================  ===============================
Rail    Edge    Strap centre (um)   Edge y (um)         Nearest unit
======  ======  ==================  ==================  ===============================
VDD     north   x 211.52            2600.64             west strip
VDD     north   x 1011.52           2600.64             G0
VDD     north   x 3111.52           1576.26 (notch)     G3
VDD     south   x 211.52            0                   west strip
VDD     south   x 2111.52           0                   G2
VDD     south   x 3111.52           0                   G3
VSS     north   x 261.52            2600.64             west strip
VSS     north   x 1061.52           2600.64             G0
VSS     north   x 3161.52           1576.26 (notch)     G3
VSS     south   x 261.52            0                   west strip
VSS     south   x 2061.52           0                   G2
VSS     south   x 3161.52           0                   G3
======  ======  ==================  ==================  ===============================

4. Supply and IR drop
=====================

The block runs from one supply, 1.2 V nominal, with no power domain or
switch. At the typical corner it draws 156.3 mW with the random-traffic
workload (130 mA per rail) and 107.3 mW with random scan shift (run r52).

The specification limits the static drop of each rail to 2% at 1.25 times
the power of the heavier workload, which is 1.6% at the measured power. It
shares this equally between the top level and a group, and the two drops
add. The measured drops and what remains of the limit are given in the
following table.

==============================================  =================  =================
Figure                                          Random traffic     Random shift
==============================================  =================  =================
block power, typical corner                     156.3 mW           107.3 mW
top-level drop from the six taps                0.576% (VSS)       0.315% (VSS)
group drop, worse rail                          0.092% (VSS)       0.059% (VSS)
joined drop, sum of the two                     0.668%             0.374%
limit at the measured power                     1.6%               1.6%
left of the limit                               0.932% (11.2 mV)   1.226% (14.7 mV)
==============================================  =================  =================

The share that is left is the room for the chip grid in front of the taps,
where the chip sets its own budget from its pads. The sign-off analysis
feeds each rail at the six taps alone, as ideal sources, so the drop along
the straps from the taps is in the top-level figure. Two conditions bound
the figures. First, the power is that of the typical corner and of
activity from simulation without cell delays, so glitch power is left out.
Second, the top-level runs count each group with the 17.23 mW of its own
random-traffic run, also in the shift workload, where a group alone draws
18.31 mW.

5. Clocks
=========

The block takes three clocks. The following table lists them with what the
block expects of each source. The setup uncertainty is 3% of the period and
is the block's whole allowance for the source's jitter. Every clock is
constrained with a 50% duty cycle and is modelled as driven by
``sg13g2_buf_8``.

===============  ============  ==============  ===========  ===========  =========================================
Clock            Port          Period          Setup        Hold         Source
                                               uncertainty  uncertainty
===============  ============  ==============  ===========  ===========  =========================================
``core_clk``     ``clk``       8.695 ns        0.261 ns     0.05 ns      free-running in functional operation,
                               (115 MHz)                                 held low while ``test_mode`` is high
``apb_clk``      ``pclk``      25.0 ns         0.75 ns      0.05 ns      asynchronous to ``clk``, held low while
                               (40 MHz)                                  ``test_mode`` is high
``test_clk``     ``test_clk``  10.0 ns         0.30 ns      0.05 ns      from the tester; may stop in functional
                               (100 MHz)                                 operation, where it reaches only the test
                                                                         clock generator
===============  ============  ==============  ===========  ===========  =========================================

``clk`` and ``pclk`` are asynchronous, and every crossing between them is
synchronized inside the block. ``test_clk`` never clocks a flip-flop of the
core or APB domain while ``test_mode`` is low, and ``clk`` and ``pclk``
never do while it is high. In ``shift`` the test clock generator divides
``test_clk`` into four phase clocks of 40 ns, ``shift_clk0`` to
``shift_clk3``, a quarter period apart (Dolorest-SPM Scan Description,
section 7).

The port budgets of Section 6 are set against the mean arrival of each
clock at the block's registers. The mean arrivals of run r52 are listed in
the following table. A chip that clocks its own registers on these
interfaces with the same insertion delay meets the budgets as written.

====================  ==========  ==========  ==========  ==========
Clock                 Mode        Slow        Typical     Fast
====================  ==========  ==========  ==========  ==========
``core_clk``          ``func``    3.765 ns    2.429 ns    1.676 ns
``apb_clk``           ``func``    3.540 ns    2.182 ns    1.448 ns
``test_clk``          ``func``    0.638 ns    0.416 ns    0.290 ns
``test_clk``          capture     5.779 ns    3.682 ns    2.521 ns
``shift_clk0``        ``shift``   5.785 ns    3.686 ns    2.524 ns
``shift_clk1``        ``shift``   5.682 ns    3.600 ns    2.403 ns
``shift_clk2``        ``shift``   5.604 ns    3.527 ns    2.346 ns
``shift_clk3``        ``shift``   5.621 ns    3.621 ns    2.459 ns
====================  ==========  ==========  ==========  ==========

The registers at the ports lie close to these means. At the slow corner the
farthest port register is 0.202 ns from the mean of ``core_clk`` (921
registers), 0.003 ns from that of ``apb_clk`` (41) and 0.401 ns from that
of ``test_clk`` in capture (962), against a sign-off bar of 0.5 ns (0.75 ns
for ``apb_clk``).

6. Port timing
==============

The budgets at the ports are listed by mode in the following table. An
input budget is the latest arrival at the pin after the clock edge, and an
output budget is the time before the next edge that the chip needs for its
own path. Both are measured from the clock's mean arrival at the block's
registers (Section 5). Every minimum is 0 ns, so an input may change at
that edge and an output does not change before it.

=================================================  ====================  ===============  ==========
Ports                                              Modes                 Clock            Budget
=================================================  ====================  ===============  ==========
``ls<p>_valid``, ``_write``, ``_addr``,            ``func``, ``bist``    ``core_clk``     3.5 ns in
``_wdata``; ``ls<p>_rdata``                                                               and out
``stall``                                          ``func``, ``bist``    ``core_clk``     4.8 ns out
``apb_sel``, ``apb_enable``, ``apb_write``,        ``func``, ``bist``    ``apb_clk``      11.0 ns in
``apb_addr``, ``apb_wdata``; ``apb_rdata``,                                               and out
``apb_ready``, ``apb_slverr``
``scan_in``                                        ``func``, ``bist``    ``core_clk``     3.5 ns in
load/store ports, ``stall``, ``scan_in``           capture               ``test_clk``     as in
                                                                                          ``func``
APB ports                                          capture               ``test_clk``     4.4 ns in
                                                                                          and out
load/store ports, ``stall``, APB ports             ``shift``             ``shift_clk0``   as in
                                                                                          ``func``
``scan_in``                                        ``shift``             ``shift_clk3``   18.0 ns in
``scan_out``                                       ``shift``             ``shift_clk0``   18.0 ns out
``test_scan_en``                                   its changes (Section  ``test_clk``,    2.0 ns in
                                                   8)                    falling edge at
                                                                         the pins
=================================================  ====================  ===============  ==========

In capture the APB ports keep the share of the period that 11 ns is of the
APB period (44%). The inputs are modelled as driven by ``sg13g2_buf_2``.
Every output is timed with a load of 10 fF, and ``stall``, which fans out
across the array, with 20 fF. A heavier load or a weaker driver must be
timed again by the chip.

``test_scan_en`` changes only at a falling edge of ``test_clk``, and its
budget counts from that edge at the block's pins rather than from a mean
arrival, since the test clock generator must see the change before the next
rising edge, 5 ns later. ``test_mode`` is constant in every mode, and its
changes follow Section 8. ``rst_n`` and ``presetn`` are asynchronous, and
their assertion must reach the block's pins free of glitches. Inside, each
is timed to its first flip-flops within one ``core_clk`` period
(8.695 ns).

7. Resets
=========

``rst_n`` resets the core domain, the four groups included, and
``presetn`` resets the APB domain. What each reset alone does at the ports
is stated in the Dolorest-SPM Interface Specification, section 4, with the
first cycle after each release. The rules for the chip's reset controller
are given in the following table.

====================  ==============================================================
Event                 Rule for the chip
====================  ==============================================================
assertion             asynchronous, any width; every low pulse resets the domain, so
                      the reset nets must be free of glitches
release               may be asynchronous to ``clk`` and ``pclk``; each domain
                      releases through its own two-stage synchronizer, and the
                      groups release the core reset once more through their own
``test_mode`` high    the synchronizers are bypassed and both reset ports act
                      directly on every flip-flop of their domain, so both must be
                      held high
``test_mode`` falls   every flip-flop holds scan data, so both resets must be
                      asserted before functional use
====================  ==============================================================

8. Test mode
============

The block is full scan with six chains, each from ``scan_in[k]`` to
``scan_out[k]`` on the south edge. A shift takes four ``test_clk`` cycles,
one for each shift phase, and the block passes no pulse for four
``test_clk`` cycles after each change of ``test_scan_en``, so that the
enable settles everywhere. The chains, their lengths, the lockup latches,
the sequence of a pattern and the tester's waveform are given in the
Dolorest-SPM Scan Description, sections 2 to 8. The chip's test access must
give the block's test pins what the following table lists.

==================  ==============================================================
Pin                 Requirement
==================  ==============================================================
``test_clk``        100 MHz, 50% duty cycle, from the tester; at least one rising
                    edge with ``test_mode`` low before test mode is entered, since
                    the test clock generator has no reset
``test_mode``       high for the whole test; changes only at a falling edge of
                    ``test_clk``
``test_scan_en``    changes only at a falling edge of ``test_clk``, at most
                    2.0 ns after it at the pins (Section 6), as the sequence
                    of the scan description orders
``scan_in[5:0]``    one tester channel each, applied against phase 3
``scan_out[5:0]``   one tester channel each, strobed against phase 0
``clk``, ``pclk``   held low while ``test_mode`` is high
``rst_n``,          held high while ``test_mode`` is high, and asserted after it
``presetn``         falls (Section 7)
==================  ==============================================================

While ``test_mode`` is high the SRAMs' memory and BIST enables are held
low, and ``scan_out`` is low unless ``test_scan_en`` is also high.

9. Memory BIST
==============

The March C- BIST runs on all eight macros at once and is controlled over
APB. The registers and the run are specified in the Dolorest-SPM Interface
Specification, sections 5 and 6. A run destroys the memory contents, since
every word reads zero after it, and holds ``stall`` high for 5,140 core
cycles (44.7 us at 115 MHz) in a run that starts with no request waiting,
and longer by the cycles that the banks take to serve the requests that are
waiting, so the array must be idle or able to wait.
The accesses of a run are listed in the following table.

======  ========================  =========  ========  ===================================================
Step    Access                    Address    Data      Condition
======  ========================  =========  ========  ===================================================
1       read ``STATUS``           0x000                repeat until bit 0 (``CORE_READY``) is 1
2       write ``CONTROL``         0x004      0x0       only if ``BIST_RUN`` was left at 1 by an earlier run
3       write ``CONTROL``         0x004      0x1       the rise of ``BIST_RUN`` starts the run
4       read ``STATUS``           0x000                first run after a core reset: repeat until bit 2
                                                       (``BIST_DONE``) is 1 and bit 1 (``BIST_BUSY``) is 0;
                                                       later runs: first repeat until bit 1 is 1
5       read ``BIST_RESULT``      0x008                bit *b* is 1 if the macro of bank *b* failed
6       write ``CONTROL``         0x004      0x0       ready for the next run
======  ========================  =========  ========  ===================================================

``STATUS`` bit 3 (``BIST_FAIL``) is the OR of the result. A read of
``BIST_RESULT`` completes with ``apb_slverr`` while the core is in reset.
On the final netlists of run r52 this sequence saw ``BIST_DONE`` 5,166 core
cycles after the write of step 3, read ``BIST_RESULT`` as 0x00 and then
read all 4,096 words as zero.

10. Routing and blockages
=========================

The block uses every routing layer of the kit, as the following table
lists. The wire lengths are those of the top level's own nets in run r52.

===========  ==========  ===============  ==========================================================
Layer        Kit         Top-level wire   Use in the block
             direction
===========  ==========  ===============  ==========================================================
Metal1       horizontal  0                cell pins and supply rails
Metal2       vertical    1,229,685 um     signals
Metal3       horizontal  2,315,803 um     signals, pins on the west edge and the notch's west face
Metal4       vertical    1,058,084 um     signals, pins on the south edge and the notch's south
                                          face, group pins, SRAM supply pins
Metal5       horizontal  1,457,974 um     signals (the band's buses), group grid straps
TopMetal1    vertical    10,254 um        top-level signals and straps, group grid straps and
                                          supply pins
TopMetal2    horizontal  0                supply straps only, north to south
===========  ==========  ===============  ==========================================================

Inside the groups, signals route on Metal1 to Metal5, and each SRAM blocks
Metal1 to Metal4 over its area. The group abstract obstructs Metal1 to
TopMetal1 over the whole group.

The chip routes nothing over the block on any layer. Its signals reach the
pins at the die edge from outside, and its supply grid meets the TopMetal2
straps at their ends on the north and south edges and at the notch's south
face. Because the straps run north to south on a layer whose preferred
direction is east to west, a chip strap on TopMetal2 must stop at the
block's edge. The notch is free on every layer. The top's abstract draws
its obstructions on every layer as the L, and the same polygon on the
OVERLAP layer, which OpenROAD's placer takes as the block's footprint. Its
SIZE is the bounding box, and a padding check that works on the bounding
box still flags the block.

11. Views and corners
=====================

The hand-off views are built into one folder, together with a MANIFEST that
lists every file with its level, mode and corner. The views are listed in
the following table.

==================  ==============================  ==========================================================
View                Level                           Content
==================  ==============================  ==========================================================
GDS                 ``spm``                         merged layout with the four groups, the eight SRAMs and
                                                    the standard cells
LEF                 ``spm``, ``spm_group``          abstracts, the top's obstructions drawn as its L
Liberty             ``spm``                         timing models in ``func`` and ``shift`` at slow and fast,
                                                    and at typical, where power is given
Liberty             ``spm_group``                   timing models at slow, typical and fast
Verilog             ``spm``, ``spm_group``          final netlists with and without supply pins
SPEF                ``spm``, ``spm_group``          parasitics of each level at each corner
SDC                 ``spm``, ``spm_group``          one file per mode: ``func``, ``shift``, ``capture`` and
                                                    ``bist``
==================  ==============================  ==========================================================

Capture and BIST have no Liberty model of the top level. They are timed on
the netlists with their parasitics and the mode's SDC.

The corners are listed in the following table.

=====================  ========  ===========  ============================================
Corner                 Supply    Temperature  Use
=====================  ========  ===========  ============================================
``slow_1p08V_125C``    1.08 V    125 C        setup and hold, every mode
``typ_1p20V_25C``      1.20 V    25 C         power, IR drop, clock slew
``fast_1p32V_m40C``    1.32 V    -40 C        hold and setup, every mode
=====================  ========  ===========  ============================================

Several figures and views rest on a typical-only or abstract model, as the
following table lists.

=======================================  =============================================================
Figure or view                           Model behind it
=======================================  =============================================================
power and IR drop                        typical corner only; activity without cell delays; each
                                         group at the power of its own random-traffic run
clock slew check                         typical corner only
parasitics at slow and fast              the kit's nominal extraction with its capacitance scaled by
                                         1.12 and 0.88, since the kit's extraction rules are nominal
                                         only
groups in the top level's timing         the group's Liberty timing model, written from its routed
                                         layout at each corner with ``test_mode`` held at 0
groups in the top level's DRC and LVS    black boxes, checked in the group's own run
antennas across the group's edge         the sign-off command's antenna check reads the group abstract,
                                         which gives no gate area; the project's strict run of the
                                         kit's antenna deck on the top's GDS, with the groups and SRAMs
                                         in, covers them
SRAM macros                              the kit's Liberty and LEF; the fast view is characterised at
                                         1.32 V and -55 C; black boxes in DRC and LVS
=======================================  =============================================================

The group's timing model is checked by timing both final netlists flat with
their parasitics in every mode at slow and fast. On run r52 every mode and
corner passes, with setup +0.159 ns in ``func`` and ``bist`` at slow and
hold +0.050 ns in every mode at fast, the group's own path.
