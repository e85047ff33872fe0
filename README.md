# Dolorest-SPM

Dolorest-SPM is the data scratchpad of a reconfigurable baseband array. It
serves eight load/store ports from eight banks of 512 x 32 SRAM with a fixed
read latency of 14 array cycles, and adds an APB register block, a March C-
BIST controller and full scan with four staggered shift clocks. It is built in
IHP SG13G2 for 115 MHz, as four copies of one hardened bank group
(`spm_group`) under an L-shaped top level (`spm`), with eight SRAM macros.

![Top level after routing](runs/spm_route.png)

The picture shows the routed top level after its timing ECO (run r27): the west strip with
the reorder buffers, G0 in the north row, the band with the scheduler and
the reply merge, G1 to G3 in the south row, the hub beside G0 and the
empty notch. Metal5 carries the band's east-west buses.

The design is not signed off. The bank group is signed off: its full run on
the ECO layout says SIGNOFF PASS (run r15, and again in the rebuild of
r25), with DRC, LVS, antennas, IR drop, timing in every mode at slow and
fast, and a mutant score of 93.3%. The top level is placed with the
placer's routability mode, routed with no global-route overflow and no
router violation, and repaired by a timing ECO in two rounds on the routed
database (runs r25 to r27). Its full run on r27 passes routing, antennas,
DRC, LVS, power (157.5 mW), IR drop (0.266%), equivalence, crossings, hold
and port skew in every mode, the gate-level bench and mutants (96.7%), and
lists as open setup (-0.440 ns at slow on reply lanes from G2 into the
reorder entries), clock slew on three spine 2 registers (210.4 ps) and
slew on 58 reply-lane pins. The release of the read-data ports was changed
in the RTL for these runs, since no skew within the port skew bar could
close its clock gates' enable (runs r22 to r24). Every open item stands in
`signoff/pending` with its figure, and the route runs are recorded in
`runs/top_route.rst`.

The RTL is frozen at commit e4ea52b (design specification, Section 10.5).
The group outline is 1,030.56 x 1,013.04 um at 51.89% utilization, and the
die is an L in a 3,640.8 x 2,600.6 um box with a 20% notch, 7.575 mm2.

## Targets

The targets are listed in the following table with the latest measured
figure and the run behind it. The runs are described in `runs/runs.rst`.
Runs r12 to r24 were made on the RTL of commit 022a03c, and runs r25 to
r27 on that of commit e4ea52b, from a build folder rebuilt from scratch:
r25 (the routed top) on commit b185971, r26 and r27 (the two ECO rounds)
with the flow of commits 8e820c1 and e26220b. The r27 figures come from
the full run of `signoff run signoff/spm.toml` on commit e26220b's flow,
and the top's own-check figures from the project's checks on r27 (commit
7a49c33's flat timing).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency | exactly 14 array cycles | met in every checked read | bench, all eleven runs, commit 4b306e2 |
| Throughput with spread requests | 8 accesses per cycle | 8.0 | bench run `spread`, r15 sign-off |
| Gate-level bench | every run passes | group and top final netlists: every run passes from four starts | r15 sign-off; r27 full run |
| Coverage | 90% of lines and branches | top 99.2% and 99.5%; group passes | `make ci`; r15 sign-off; r27 full run |
| Mutants | 85% and 70% | group 93.3% and 90%; top 96.7% and 100% (one survivor, a lockup latch that carries no data at RTL) | r15 sign-off; r27 full run |
| Setup, every mode, slow, routed | no violation | group +0.144 ns; top -0.440 ns (func and bist, 63 endpoints, G2 replies into the reorder entries), shift and capture pass | r15 sign-off; r27 full run |
| Hold, every mode, fast, routed | no violation | group +0.001 ns; top +0.040 ns (worst over every mode and corner) | r15 sign-off; r27 full run |
| Clock slew, port skew (sign-off bars) | 150 ps at typical; port registers within 0.5 ns of the mean | top: 210.4 ps on 3 clock pins of spine 2's lane 1; port skew passes (0.234 ns at slow in func) | r27 full run |
| DRC, LVS, antennas | no error, no waiver | group pass; top: no router violation, no antenna net, DRC and LVS pass | r15 sign-off; r27 full run |
| Static IR drop | 0.8% a level, 1.6% joined | group 0.093% at 17.2 mW (func), 0.059% (shift); top 0.266% at 157.5 mW (func), 0.114% at 107.7 mW (shift); joined bound 0.359% (func), 0.174% (shift) | r15 and r25 sign-off, `make power-shift-group`; r27 full run and `make power-shift-top`, `make joined-ir` |
| Port budgets | `ls*` 3.5 ns, `stall` 4.8 ns, APB 11 ns, scan 18 ns | constraints pass the early check | `make ci` |
| Group utilization | 52% | 51.89% (60.63% with tree and repair cells) | r15, `make targets-check-group` |
| Hold buffers | under 8% of cell area | group 1.22% (347 cells); top 2.91% (1,977 cells) | r15, r27, `make hold-share` |
| Clock insertion and skew, group | registers at the pins within 0.3 ns of their mean | 1.534 to 1.913 ns at slow, pins within 0.201 ns | r15, `make clock-tree-group` |
| Clock insertion and skew, top | group-pin registers within 0.3 ns of their mean | 4.06 to 5.85 ns at slow (func), farthest 1.579 ns (G3, behind the ECO's clock repeaters); 0.678 ns in func at fast (G3); 1.679 ns in capture at slow (G3) | r27, `make clock-tree-top` |
| Flat timing, both levels | no violation | group alone: setup +0.144 ns, hold +0.001 ns; flat top: setup -0.465 ns (func and bist, slow, 64 endpoints), hold passes in every mode and corner | r15, `make flat-timing-group`; r27, `make flat-timing` |
| Scan enable against the four-cycle gap | no violation | group: 4,411 enables, setup +27.229 ns, hold +0.481 ns; flat top: 25,789 enables reached (13 tied off), setup +27.676 ns at slow, hold +0.350 ns at slow and +2.710 ns at fast | r25, r27, `make scan-enable-timing` |
| Scan shift, final netlist | every chain loads, captures and unloads | group and top final netlists pass (6 chains, 1,840 captures, 546 outputs, 512 of them through the stall select) | r25, r27 |
| BIST march, netlist | passes on all eight macros | passes on the top's final netlist with the group's (BIST_RESULT 0x00) | r27, r25 |
| Four-state reset | no unknown control output | passes on the top's final netlist (91 samples) | r27 |
| Plain channels between groups | at most 40 um | 19.7 um | r10 |
| Placed cells | about 74,000 (estimate) | about 132,000 (55,122 top, 19,225 a group) | r27, r10 |

## Use

```
make ci
make signoff
```

`make ci` runs the checks of every landing: the sign-off command's lock,
design, bench, coverage and mutant checks, the group's flow through
placement with its floorplan check (and the check's failure on a mutated
floorplan), and the early constraint checks of both levels. It took 12
minutes from a clean clone of commit b185971.

`make signoff` builds both levels to GDS (the group with its ECO and its
routed views, the top with its two rounds of timing ECO), runs the sign-off
command in full at each level, and then the project's own checks, each
with the bad input that it must fail on: the utilization and scan targets,
the hold-buffer share, clock insertion and skew, flat timing across both
levels, the change of `test_scan_en` against the four-cycle pulse gap, the
joined grids' IR-drop bound, and the final-netlist shift, BIST and
four-state reset simulations. Power and IR drop with the scan-shift
workload run as variants of both configurations (`make power-shift-group`,
`make power-shift-top`). It runs every step and counts them. The group
alone takes about 30 minutes on 4 threads, the top about 70 minutes to
its GDS and 40 minutes for each ECO round on 8 threads, and the top's
full sign-off run 47 minutes on 4 threads (run r27). `make model`
runs the protocol models.

## Tools

The project needs the tools listed below, on `PATH`, with the IHP SG13G2 PDK
at `$PDK_ROOT`.

| Tool | Use | Version in use |
|---|---|---|
| `signoff` | the project's sign-off, configured in `signoff/` | installed command, 1.6d |
| OpenROAD-flow-scripts | synthesis to GDS, at `$FLOW_HOME` | OpenROAD 26Q2 |
| Yosys | synthesis | 0.69 |
| Verilator | testbench, final-netlist shift and BIST runs | 5.046 |
| Icarus Verilog | four-state reset simulation | 13.0 |
| KLayout | layout views | 0.30.8 |
| rumur | protocol models (Debian package) | 2025.02.02 |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `spm` and `spm_group` |
| `tb/` | top-level testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC by mode and level |
| `flow/` | flow settings and Tcl hooks of both levels |
| `scripts/` | floorplan, target, hold-share, clock-tree and flat-timing checks, layout picture |
| `signoff/` | sign-off configurations, limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | interface and design specifications, scan description, design review |
| `runs/` | table and records of the runs |
| `tests/` | bad inputs of the own checks (`cases/`), final-netlist simulations (`netlist/`) |
