.. ============================================================================
.. top_signoff.rst  Report excerpts of the signed-off top (r45)
.. ============================================================================

===================================
Top-Level Report Excerpts (r45)
===================================

Run r45 is one ``make signoff`` from an empty build folder in a clean clone
of commit 276a348 (Run Record). The excerpts below come from its full
sign-off run of the top (``build/signoff/spm``) and from reports made on its
databases; each says which.

1. Worst paths
==============

The worst setup and hold path of every mode and corner, as the sign-off
command's slack check reported them on r45, are listed in ``top_paths.rst``
(Worst Paths of the Top), with the full path of func and shift at slow and
fast, each cut to the ends of its long stretches. That file is written by
``scripts/path_excerpts.py`` from the run's folder. In short:

=======  ======  =====  ==========  =========================================================================================
Mode     Corner  Check  Slack (ns)  Path
=======  ======  =====  ==========  =========================================================================================
func     slow    setup  +0.285      ``u_scheduler/head_valid[1]$_DFFE_PN0P_/Q`` to ``u_scheduler/head_read[1]$_DFFE_PN0P_/D``
func     fast    hold   +0.068      ``u_spine3/req_valid[6]$_DFF_PN0_/Q`` to ``u_spine3/g_lane[6].word[5]$_DFF_P_/SCD``
shift    slow    setup  +0.548      ``u_group3/rsp_valid[3]`` to ``u_reorder/g_port[3].g_entry[11].data[23]$_DFF_P_/D``
shift    fast    hold   +0.068      ``u_spine3/req_valid[6]$_DFF_PN0_/Q`` to ``u_spine3/g_lane[6].word[5]$_DFF_P_/SCD``
capture  slow    setup  +0.273      ``apb_addr[5]`` to ``u_apb/apb_rdata[1]$_DFFE_PN0P_/D``
capture  fast    hold   +0.068      ``u_spine3/req_valid[6]$_DFF_PN0_/Q`` to ``u_spine3/g_lane[6].word[5]$_DFF_P_/SCD``
bist     slow    setup  +0.285      ``u_scheduler/head_valid[1]$_DFFE_PN0P_/Q`` to ``u_scheduler/head_read[1]$_DFFE_PN0P_/D``
bist     fast    hold   +0.068      ``u_spine3/req_valid[6]$_DFF_PN0_/Q`` to ``u_spine3/g_lane[6].word[5]$_DFF_P_/SCD``
=======  ======  =====  ==========  =========================================================================================

Setup is least at slow in capture, an APB input into the register file's
read data (+0.273 ns), and in func and bist inside the scheduler (+0.285
ns). Hold is least at fast, +0.068 ns in every mode, on a scan input of
spine 3's lane 6 fed by the lane's valid register. Typical-corner items
pass as well (``top_paths.rst``).

2. Clock tree by tap, routed
============================

``make spm-clock-report-final`` reads the final database with the full
run's extraction at slow and the functional constraints
(``flow/spm/clock_report.tcl``), and ``scripts/clock_tap_summary.py`` sums
its taps by kind. Each group's target is its clock pin's arrival plus the
middle of its own minimum and maximum insertion (1.531 ns); the first
table lists the top's registers at the group's pins against it, the second
the insertion of the registers below each kind of tap. The report was made
on r45's database after the run, with the report target of commit 39516b2
(the make of commit 276a348 has no such target; the report reads the
database and the extraction and changes neither).

========  ========  ===========  =============  ==============  ======================
Group     Pin (ns)  Target (ns)  Top registers  Insertion (ns)  Worst from target (ns)
========  ========  ===========  =============  ==============  ======================
u_group0  2.105     3.636        389            3.596 to 3.714  0.078
u_group1  2.148     3.679        389            3.631 to 3.752  0.073
u_group2  2.189     3.720        389            3.682 to 3.798  0.078
u_group3  2.134     3.665        383            3.639 to 3.796  0.131
========  ========  ===========  =============  ==============  ======================

===================================================  ====  =========  ==============
Tap                                                  Taps  Registers  Insertion (ns)
===================================================  ====  =========  ==============
``u_counters/u_holding_gate/u_cell/GCLK``            1     32         3.707 to 3.715
``u_counters/u_result_gate/u_cell/GCLK``             1     8          3.636 to 3.639
``u_reorder/g_port[].g_entry[].u_gate/u_cell/GCLK``  128   4,096      3.451 to 3.914
``u_reorder/g_port[].u_held_gate/u_cell/GCLK``       8     256        3.512 to 3.779
``u_reorder/g_port[].u_release_gate/u_cell/GCLK``    8     256        3.496 to 3.843
``u_spine0/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.599 to 3.694
``u_spine1/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.631 to 3.749
``u_spine2/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.682 to 3.776
``u_spine3/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.660 to 3.796
``u_test_clock/g_group[].u_mux/u_cell/X``            4     24         3.638 to 3.744
``u_test_clock/u_core_mux/u_cell/X``                 1     1,886      3.596 to 4.175
===================================================  ====  =========  ==============

The group-pin check (``make clock-tree-top``, a step of ``make signoff``) reads the
group's own registers at the pins as well, in func and capture at slow and
fast:

::

   PASS func/slow pins u_group0 core_clk 647 group registers from 3.471 to 3.820 ns, 389 top registers from 3.596 to 3.714 ns; farthest 0.190 ns from their mean, at most 0.300
   PASS func/slow pins u_group1 core_clk 647 group registers from 3.511 to 3.860 ns, 389 top registers from 3.631 to 3.752 ns; farthest 0.193 ns from their mean, at most 0.300
   PASS func/slow pins u_group2 core_clk 647 group registers from 3.554 to 3.902 ns, 389 top registers from 3.681 to 3.798 ns; farthest 0.192 ns from their mean, at most 0.300
   PASS func/slow pins u_group3 core_clk 644 group registers from 3.501 to 3.849 ns, 383 top registers from 3.639 to 3.796 ns; farthest 0.205 ns from their mean, at most 0.300
   PASS capture/slow pins u_group0 test_clk 647 group registers from 5.551 to 5.899 ns, 389 top registers from 5.609 to 5.783 ns; farthest 0.184 ns from their mean, at most 0.300
   PASS capture/slow pins u_group1 test_clk 647 group registers from 5.562 to 5.910 ns, 389 top registers from 5.605 to 5.764 ns; farthest 0.178 ns from their mean, at most 0.300
   PASS capture/slow pins u_group2 test_clk 647 group registers from 5.562 to 5.911 ns, 389 top registers from 5.605 to 5.811 ns; farthest 0.193 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.535 to 5.884 ns, 383 top registers from 5.652 to 5.809 ns; farthest 0.197 ns from their mean, at most 0.300

At fast the farthest register lies 0.098 ns from its mean in func (G0) and
0.137 ns in capture (G2).

3. Clock tree by tap, tree stage
================================

The same report on the tree stage's database with the placement estimate
(``make spm-clock-report`` reads ``4_cts.odb``; made on r45's database after
the run), which is what the tree stage balanced against:

========  ========  ===========  =============  ==============  ======================
Group     Pin (ns)  Target (ns)  Top registers  Insertion (ns)  Worst from target (ns)
========  ========  ===========  =============  ==============  ======================
u_group0  2.343     3.874        389            3.777 to 3.938  0.097
u_group1  2.370     3.901        389            3.817 to 3.952  0.084
u_group2  2.328     3.859        389            3.781 to 3.936  0.078
u_group3  2.325     3.856        383            3.795 to 3.962  0.106
========  ========  ===========  =============  ==============  ======================

===================================================  ====  =========  ==============
Tap                                                  Taps  Registers  Insertion (ns)
===================================================  ====  =========  ==============
``u_counters/u_holding_gate/u_cell/GCLK``            1     32         4.061 to 4.066
``u_counters/u_result_gate/u_cell/GCLK``             1     8          3.997 to 3.999
``u_reorder/g_port[].g_entry[].u_gate/u_cell/GCLK``  128   4,096      3.841 to 4.166
``u_reorder/g_port[].u_held_gate/u_cell/GCLK``       8     256        3.878 to 4.183
``u_reorder/g_port[].u_release_gate/u_cell/GCLK``    8     256        3.898 to 4.118
``u_spine0/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.818 to 3.930
``u_spine1/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.856 to 3.952
``u_spine2/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.803 to 3.905
``u_spine3/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.809 to 3.962
``u_test_clock/g_group[].u_mux/u_cell/X``            4     24         3.777 to 3.936
``u_test_clock/u_core_mux/u_cell/X``                 1     1,886      3.781 to 4.521
===================================================  ====  =========  ==============

Routed and extracted, the tree is about 0.2 to 0.4 ns earlier than its
placement estimate, the group pins with it, so that each group's top
registers still lie within 0.131 ns of their target.
