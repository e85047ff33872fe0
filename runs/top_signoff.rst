.. ============================================================================
.. top_signoff.rst  Report excerpts of the signed-off top (r31)
.. ============================================================================

===================================
Top-Level Report Excerpts (r31)
===================================

1. Worst paths
==============

The worst path of each mode at slow and fast is listed in the following
table, as sign-off's slack check reported it on r31 (the check's items,
run of commit 81e7ecf's configuration). Setup and hold pass everywhere.

=========  ======  ======  ===========  ===============================================================
Mode       Corner  Check   Slack (ns)   Path
=========  ======  ======  ===========  ===============================================================
func       slow    setup   +0.089       ``u_ingress/port_write[1]`` to ``u_scheduler/candidate[379]``
func       slow    hold    +0.226       ``u_reorder/g_port[5].g_entry[3].data[29]`` to entry 13's scan input
func       fast    setup   +2.911       lockup latch of chain 0 to ``u_reorder/g_port[7].g_entry[6]``
func       fast    hold    +0.051       ``u_spine3/g_lane[1].word[2]`` to ``wdata[24]``'s scan input
shift      slow    setup   +0.759       ``u_group3/rsp_valid[2]`` to ``u_reorder/g_port[2].g_entry[13]``
shift      slow    hold    +0.205       ``u_bist/status_fail`` to the APB domain's synchronizer
shift      fast    setup   +2.989       ``u_group2/scan_out[1]`` to its lockup latch
shift      fast    hold    +0.051       ``u_spine3/g_lane[1].word[2]`` to ``wdata[24]``'s scan input
capture    slow    setup   +0.305       ``apb_addr[4]`` to ``u_apb/apb_rdata[30]``
capture    fast    hold    +0.051       ``u_spine3/g_lane[1].word[2]`` to ``wdata[24]``'s scan input
=========  ======  ======  ===========  ===============================================================

``bist`` gives the figures of ``func``. The worst hold path at fast, the
same in every mode, is a scan input fed by the neighbouring register of
spine 3's lane 1, whose clock sits behind round 2's repeaters.

2. Clock tree by tap
====================

The clock tree stage's report (``make spm-clock-report``, r29's tree with
placement parasitics at slow, after the balance step) gives the insertion of
the registers below each kind of tap in the following table.

==============================================  ======  =========  ==============
Tap                                             Taps    Registers  Insertion (ns)
==============================================  ======  =========  ==============
core clock mux, registers on the main tree      1       1,886      4.326 to 4.612
reorder entry gates                             128     4,096      4.386 to 4.859
reorder release and held gates                  16      512        4.232 to 4.637
spine lane gates                                32      1,375      4.395 to 4.760
group clock muxes (lockup latches)              4       24         4.488 to 4.545
counter gates                                   2       40         4.448 to 4.549
==============================================  ======  =========  ==============

Each group's pin registers against their target, the group pin's arrival
plus the group's insertion of 1.720 ns:

========  ========  ===========  ==============  ===========================
Group     Pin (ns)  Target (ns)  Top registers   Worst from target (ns)
========  ========  ===========  ==============  ===========================
G0        2.799     4.519        4.354 to 4.760  0.241 (spine 0 lanes 2 to 4)
G1        2.827     4.548        4.354 to 4.589  0.194
G2        2.786     4.506        4.326 to 4.604  0.180
G3        2.770     4.490        4.354 to 4.690  0.200 (spine 3 lanes 0, 1)
========  ========  ===========  ==============  ===========================

After routing and round 2's clock repeaters the flat check reads the same
registers at slow in func as follows (``make clock-tree``):

::

   FAIL func/slow pins u_group0 core_clk 647 group registers from 4.015 to 4.363 ns, 389 top registers from 4.183 to 4.706 ns; farthest 0.385 ns from their mean, at most 0.300
   FAIL func/slow pins u_group1 core_clk 647 group registers from 4.055 to 4.403 ns, 389 top registers from 4.183 to 4.800 ns; farthest 0.453 ns from their mean, at most 0.300
   FAIL func/slow pins u_group2 core_clk 647 group registers from 4.095 to 4.444 ns, 389 top registers from 4.148 to 5.148 ns; farthest 0.794 ns from their mean, at most 0.300
   FAIL func/slow pins u_group3 core_clk 644 group registers from 4.039 to 4.387 ns, 383 top registers from 4.135 to 5.701 ns; farthest 1.398 ns from their mean, at most 0.300
