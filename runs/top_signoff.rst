.. ============================================================================
.. top_signoff.rst  Report excerpts of the signed-off top (r50)
.. ============================================================================

===================================
Top-Level Report Excerpts (r50)
===================================

Run r50 is one ``make signoff`` from an empty build folder in a clean clone
of commit 0d778c8 (Run Record). The excerpts below come from its full
sign-off run of the top (``build/signoff/spm``) and from reports made on its
databases; each says which.

1. Worst paths
==============

The worst setup and hold path of every mode and corner, as the sign-off
command's slack check reported them on r50, are listed in ``top_paths.rst``
(Worst Paths of the Top), with the full path of func and shift at slow and
fast, each cut to the ends of its long stretches. That file is written by
``scripts/path_excerpts.py`` from the run's folder. In short:

=======  ======  =====  ==========  ================================================================================================================
Mode     Corner  Check  Slack (ns)  Path
=======  ======  =====  ==========  ================================================================================================================
func     slow    setup  +0.259      ``u_scheduler/head_valid[6]$_DFFE_PN0P_/Q`` to ``u_scheduler/candidate[437]$_DFF_PN0_/D``
func     fast    hold   +0.081      ``u_reorder/g_port[7].release_data[14]$_DFF_PN0_/Q`` to ``u_reorder/g_port[6].g_entry[12].data[23]$_DFF_P_/SCD``
shift    slow    setup  +0.480      ``u_group3/rsp_valid[6]`` to ``u_reorder/g_port[6].g_entry[1].data[8]$_DFF_P_/D``
shift    fast    hold   +0.081      ``u_reorder/g_port[7].release_data[14]$_DFF_PN0_/Q`` to ``u_reorder/g_port[6].g_entry[12].data[23]$_DFF_P_/SCD``
capture  slow    setup  +0.257      ``apb_addr[5]`` to ``u_apb/apb_rdata[30]$_DFFE_PN0P_/D``
capture  fast    hold   +0.069      ``u_spine3/g_lane[1].wdata[3]$_DFF_P_/Q`` to ``u_group3/req_wdata[35]``
bist     slow    setup  +0.259      ``u_scheduler/head_valid[6]$_DFFE_PN0P_/Q`` to ``u_scheduler/candidate[437]$_DFF_PN0_/D``
bist     fast    hold   +0.081      ``u_reorder/g_port[7].release_data[14]$_DFF_PN0_/Q`` to ``u_reorder/g_port[6].g_entry[12].data[23]$_DFF_P_/SCD``
=======  ======  =====  ==========  ================================================================================================================

Setup is least at slow in capture, an APB input into the register file's
read data (+0.257 ns), and in func and bist inside the scheduler (+0.259
ns). Hold is least at fast in capture, +0.069 ns, from a write-data
register of spine 3's lane 1 to group 3's pin ``req_wdata[35]``; in func,
bist and shift it is +0.081 ns, on a scan input of a reorder entry of port
6 fed by port 7's release data. Typical-corner items pass as well
(``top_paths.rst``).

2. Clock tree by tap, routed
============================

``make spm-clock-report-final`` reads the final database with the full
run's extraction at slow and the functional constraints
(``flow/spm/clock_report.tcl``), and ``scripts/clock_tap_summary.py`` sums
its taps by kind. Each group's target is its clock pin's arrival plus the
middle of its own minimum and maximum insertion (1.531 ns); the first
table lists the top's registers at the group's pins against it, the second
the insertion of the registers below each kind of tap. The report was made
on r50's database after the run, with the same commit; it reads the
database and the extraction and changes neither.

========  ========  ===========  =============  ==============  ======================
Group     Pin (ns)  Target (ns)  Top registers  Insertion (ns)  Worst from target (ns)
========  ========  ===========  =============  ==============  ======================
u_group0  2.135     3.666        389            3.620 to 3.711  0.046
u_group1  2.152     3.683        389            3.622 to 3.763  0.080
u_group2  2.171     3.702        389            3.648 to 3.763  0.061
u_group3  2.140     3.671        383            3.646 to 3.782  0.111
========  ========  ===========  =============  ==============  ======================

===================================================  ====  =========  ==============
Tap                                                  Taps  Registers  Insertion (ns)
===================================================  ====  =========  ==============
``u_counters/u_holding_gate/u_cell/GCLK``            1     32         3.704 to 3.711
``u_counters/u_result_gate/u_cell/GCLK``             1     8          3.617 to 3.618
``u_reorder/g_port[].g_entry[].u_gate/u_cell/GCLK``  128   4,096      3.542 to 3.926
``u_reorder/g_port[].u_held_gate/u_cell/GCLK``       8     256        3.570 to 3.872
``u_reorder/g_port[].u_release_gate/u_cell/GCLK``    8     256        3.569 to 3.872
``u_spine0/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.620 to 3.707
``u_spine1/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.646 to 3.729
``u_spine2/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.649 to 3.762
``u_spine3/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.646 to 3.782
``u_test_clock/g_group[].u_mux/u_cell/X``            4     24         3.648 to 3.763
``u_test_clock/u_core_mux/u_cell/X``                 1     1,886      3.622 to 4.180
===================================================  ====  =========  ==============

The group-pin check (``make clock-tree-top``, within the step ``make
clock-tree`` of ``make signoff``) reads the group's own registers at the
pins as well, in func and capture at slow and fast. Its lines at slow on
r50:

::

   PASS func/slow pins u_group0 core_clk 647 group registers from 3.498 to 3.846 ns, 389 top registers from 3.620 to 3.711 ns; farthest 0.189 ns from their mean, at most 0.300
   PASS func/slow pins u_group1 core_clk 647 group registers from 3.516 to 3.864 ns, 389 top registers from 3.622 to 3.752 ns; farthest 0.188 ns from their mean, at most 0.300
   PASS func/slow pins u_group2 core_clk 647 group registers from 3.537 to 3.885 ns, 389 top registers from 3.648 to 3.762 ns; farthest 0.182 ns from their mean, at most 0.300
   PASS func/slow pins u_group3 core_clk 644 group registers from 3.505 to 3.853 ns, 383 top registers from 3.646 to 3.782 ns; farthest 0.202 ns from their mean, at most 0.300
   PASS capture/slow pins u_group0 test_clk 647 group registers from 5.630 to 5.979 ns, 389 top registers from 5.723 to 5.869 ns; farthest 0.178 ns from their mean, at most 0.300
   PASS capture/slow pins u_group1 test_clk 647 group registers from 5.648 to 5.996 ns, 389 top registers from 5.719 to 5.831 ns; farthest 0.177 ns from their mean, at most 0.300
   PASS capture/slow pins u_group2 test_clk 647 group registers from 5.691 to 6.039 ns, 389 top registers from 5.719 to 5.865 ns; farthest 0.186 ns from their mean, at most 0.300
   PASS capture/slow pins u_group3 test_clk 644 group registers from 5.675 to 6.023 ns, 383 top registers from 5.749 to 5.885 ns; farthest 0.177 ns from their mean, at most 0.300

At fast the farthest register lies 0.099 ns from its mean in func (G1) and
0.124 ns in capture (G3).

3. Clock tree by tap, tree stage
================================

The same report on the tree stage's database with the placement estimate
(``make spm-clock-report`` reads ``4_cts.odb``; made on r50's database after
the run), which is what the tree stage balanced against:

========  ========  ===========  =============  ==============  ======================
Group     Pin (ns)  Target (ns)  Top registers  Insertion (ns)  Worst from target (ns)
========  ========  ===========  =============  ==============  ======================
u_group0  2.362     3.893        389            3.797 to 3.934  0.096
u_group1  2.368     3.899        389            3.816 to 3.952  0.083
u_group2  2.327     3.858        389            3.794 to 3.907  0.064
u_group3  2.326     3.857        383            3.788 to 3.963  0.105
========  ========  ===========  =============  ==============  ======================

===================================================  ====  =========  ==============
Tap                                                  Taps  Registers  Insertion (ns)
===================================================  ====  =========  ==============
``u_counters/u_holding_gate/u_cell/GCLK``            1     32         4.063 to 4.068
``u_counters/u_result_gate/u_cell/GCLK``             1     8          3.981 to 3.983
``u_reorder/g_port[].g_entry[].u_gate/u_cell/GCLK``  128   4,096      3.880 to 4.219
``u_reorder/g_port[].u_held_gate/u_cell/GCLK``       8     256        3.880 to 4.139
``u_reorder/g_port[].u_release_gate/u_cell/GCLK``    8     256        3.952 to 4.117
``u_spine0/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.821 to 3.892
``u_spine1/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.851 to 3.952
``u_spine2/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.815 to 3.905
``u_spine3/g_lane[].u_lane_gate/u_cell/GCLK``        8     344        3.798 to 3.963
``u_test_clock/g_group[].u_mux/u_cell/X``            4     24         3.794 to 3.920
``u_test_clock/u_core_mux/u_cell/X``                 1     1,886      3.788 to 4.519
===================================================  ====  =========  ==============

Routed and extracted, the tree is about 0.2 ns earlier than its placement
estimate at the group pins (2.135 to 2.171 ns against 2.326 to 2.368 ns)
and up to 0.34 ns earlier below the core clock mux, so that each group's
top registers still lie within 0.111 ns of their target.
