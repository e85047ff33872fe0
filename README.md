# Dolorest-SPM

Dolorest-SPM is the data scratchpad of a reconfigurable baseband array. It
serves eight load/store ports from eight banks of 512 x 32 SRAM with a fixed
read latency of 14 array cycles, and adds an APB register block, a March C-
BIST controller and full scan with four staggered shift clocks. It is built in
IHP SG13G2 for 115 MHz, as four copies of one hardened bank group
(`spm_group`) under an L-shaped top level (`spm`), with eight SRAM macros.

![Top level after routing](runs/spm_route.png)

The picture shows the routed top level after its timing ECO (run r44, the
flow that main holds): the west strip with the reorder buffers, G0 in the
north row, the band with the scheduler and the reply merge, G1 to G3 in the
south row, the hub beside G0 and the empty notch. `runs/spm_clock_plan.png`
shows r44's clock network alone, and `runs/spm_clock.png` that of r31 with
the stock balance.

The design is not signed off. The sign-off command passes both levels: the
bank group says SIGNOFF PASS (run r15, and again in the rebuild of r25),
and the top's full run on r31 passes every check, with setup +0.089 ns and
hold +0.051 ns over every mode and corner, clock slew 142.3 ps, 154.9 mW,
a static drop of 0.61% fed from the six taps of each rail, and DRC, LVS,
antennas and routing clean, and says SIGNOFF PASS (31 checks passed). One
of the project's own checks is open: the top's registers at the groups' pins lie up to 1.398 ns from the mean of
both sides in func at slow and 1.556 ns in capture, against 0.3 ns. The
items stand in `signoff/pending`, and the runs in `runs/top_route.rst` and
`runs/top_signoff.rst`.

A clock plan for the top, on by default (`CLOCK_PLAN=0` turns it off and
builds the stock balance of r31), attacks that check at its three causes (spine registers spread
along the band, the balance aimed at the group's maximum insertion, the
capture clock unbalanced), reads each lockup latch at the falling edge
that opens it, and corrects its feeds and the clock muxes' test inputs in
the ECO on the routed database against the extraction. On run r41 (the
plan's tree stage, both ECO rounds with the skew step in round 2, and one
more such round) the group-pin check passed in all four sessions: the
farthest register lies 0.202 ns from its group's mean in func at slow and
0.214 ns in capture at slow, against 0.3 ns, with the top's registers at
the pins at 3.7 to 3.9 ns, and sign-off's parasitics, slack, electrical and
clocks checks passed (setup +0.031 ns, hold +0.080 ns, clock slew 79.3 ps).
The sign-off command's full run on r41 passed 29 checks and failed only
the record, which holds the release build's wire length (r41's is 2.1%
shorter). The plan is now the default (`CLOCK_PLAN=0` turns it off). Run
r43, the default's top in a worktree, showed that the project's make had
not seen that default and left the ECO's skew step out: the group-pin check
then failed in capture at slow (0.310 and 0.371 ns at G1 and G2). The make
now reads the default from the top's configuration (commit c6bb5d2).

The band's lanes have a repeater pitch derived from Metal5 (Design
Specification, Section 6.8) and a check at global route (`make
reply-lanes`, a step of `make signoff`), which failed on the release build
and on r43 (three test and BIST spans up to 1,932 um, `rsp_valid` slews up
to 2.601 ns). Placement now ends with repeaters by plan: a buffer beside
each group output whose loads see over 75% of the max transition, and a
repeater inside a fence on each net longer than the pitch. On trial run
r44 the lane check passed at global route (1,777 um, 2.319 ns), and after
both ECO rounds with the skew step sign-off's slack, electrical and clocks
checks passed (setup +0.273 ns, hold +0.068 ns) and the group-pin check
passed in all four sessions (0.205 ns in func, 0.197 ns in capture at
slow). The sign-off command's full run on r44 passed 29 checks and failed
only the record (r44's setup slack and wire length differ from the release
build's), and flat timing, scan enable, hold-buffer share and scan targets
passed on it. Run r42, `make signoff` with the plan but without the band
repeaters (commit c6bb5d2, restarted once in its folder), signed the group
off and passed 24 of its 26 steps; the top's sign-off run and flat timing
failed on hold in capture at fast into G3's pins (-0.031 ns in sign-off,
-0.065 ns flat), and one `make signoff` of main's flow has not been run.
The runs are in `runs/top_clock.rst` and `runs/band_lanes.rst`.

Release 1.0 (tag `v1.0`, commit 9a137c8) was built as run r32 from an
empty build folder in a clean clone, by one `make signoff`, and gave r31's
figures again; see the section Release 1.0.

The top was rebuilt from its floorplan for r29 with 30 um TopMetal2 straps
(the drop had been judged over every strap, where the chip feeds six taps)
and a clock tree balanced at the group pins, then repaired by two ECO
rounds that keep the routing of every net they do not change, so that the
round's own timer and sign-off agree. The RTL is frozen at commit e4ea52b
(design specification, Section 10.5). The group outline is 1,030.56 x
1,013.04 um at 51.89% utilization, and the die is an L in a 3,640.8 x
2,600.6 um box with a 20% notch, 7.575 mm2.

## Targets

The targets are listed in the following table with the latest measured
figure and the run behind it. The runs are described in `runs/runs.rst`.
Runs r25 to r32 were made on the RTL of commit e4ea52b, the group (r25) and
the rebuilt top (r29) from a build folder rebuilt from scratch, and the
release build r32 gave every figure of the table again from an empty build
folder (commit 9a137c8); the top's
figures come from the full run of `signoff run signoff/spm.toml` on r31,
whose flow is that of commit 9f26767 and whose configuration is that of
commit 81e7ecf (SIGNOFF PASS spm: 31 passed; not applicable: frozen,
rebuilt, faults), and from the project's checks on r31.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency | exactly 14 array cycles | met in every checked read | bench, all eleven runs, commit 4b306e2 |
| Throughput with spread requests | 8 accesses per cycle | 8.0 | bench run `spread`, r15 and r31 sign-off |
| Gate-level bench | every run passes | group and top final netlists: every run passes from four starts | r15 sign-off; r31 full run |
| Coverage | 90% of lines and branches | top 99.2% and 99.5%; group passes | `make ci`; r15 sign-off; r31 full run |
| Mutants | 85% and 70% | group 93.3% and 90%; top 96.7% and 100% (one survivor, a lockup latch that carries no data at RTL) | r15 sign-off; r31 full run |
| Setup, every mode, slow, routed | no violation | group +0.144 ns; top +0.089 ns (func and bist, ingress into the scheduler) | r15 sign-off; r31 full run |
| Hold, every mode, fast, routed | no violation | group +0.001 ns; top +0.051 ns | r15 sign-off; r31 full run |
| Clock slew, port skew (sign-off bars) | 150 ps at typical; port registers within 0.5 ns of the mean | top 142.3 ps; port skew passes | r31 full run |
| DRC, LVS, antennas | no error, no waiver | group pass; top pass, no router violation | r15 sign-off; r31 full run |
| Static IR drop | 0.8% a level, 1.6% joined | group 0.093% at 17.2 mW (func), 0.059% (shift); top 0.608% at 154.9 mW (func), 0.318% at 107.0 mW (shift), fed at the six taps; joined bound 0.701% (func), 0.378% (shift) | r15 and r25 sign-off, `make power-shift-group`; r31 full run, `make power-shift-top`, `make joined-ir` |
| Port budgets | `ls*` 3.5 ns, `stall` 4.8 ns, APB 11 ns, scan 18 ns | constraints pass the early check and the full run | `make ci`; r31 full run |
| Group utilization | 52% | 51.89% (60.63% with tree and repair cells) | r15, `make targets-check-group` |
| Hold buffers | under 8% of cell area | group 1.22% (347 cells); top 2.87% (1,934 cells), counted pass by pass | r15, r31, `make hold-share` |
| Clock insertion and skew, group | registers at the pins within 0.3 ns of their mean | 1.534 to 1.913 ns at slow, pins within 0.201 ns | r15, `make clock-tree-group` |
| Clock insertion and skew, top | group-pin registers within 0.3 ns of their mean | open in the default flow: 4.0 to 5.7 ns at slow (func), farthest 1.398 ns (G3, behind round 2's clock repeaters); 1.556 ns in capture at slow (G3). Met with the clock plan on r41: 3.7 to 3.9 ns, farthest 0.202 ns in func and 0.214 ns in capture at slow, fast passing, sign-off's slack, electrical and clocks checks passing; on trial run r44 (both ECO rounds with the skew step, band repeaters) farthest 0.205 ns in func and 0.197 ns in capture at slow; not yet from one `make signoff` | r31 and r32, `make clock-tree-top`; r41 (`CLOCK_PLAN=1`, commit 6845cc5, `runs/top_clock.rst` section 6); r44 (`runs/band_lanes.rst`) |
| Flat timing, both levels | no violation | group alone: setup +0.144 ns, hold +0.001 ns; flat top: setup +0.089 ns at slow, hold +0.001 ns at fast, every mode passes | r15, `make flat-timing-group`; r31, `make flat-timing` |
| Scan enable against the four-cycle gap | no violation | group: setup +27.229 ns, hold +0.481 ns; flat top: setup +27.713 ns at slow, hold +0.505 ns at slow and +2.709 ns at fast | r25, r31, `make scan-enable-timing` |
| Scan shift, final netlist | every chain loads, captures and unloads | group and top final netlists pass | r25, r31 |
| BIST march, netlist | passes on all eight macros | passes on the top's final netlist with the group's | r31 |
| Four-state reset | no unknown control output | passes on the top's final netlist | r31 |
| Band lanes at global route | no span over the 1,850 um repeater pitch, no slew over 2.507 ns | met on trial run r44 with the band repeaters: longest span 1,777 um (`scan_in`), worst slew 2.319 ns (`rsp_valid`); open in r32 and r43 without them (`test_mode` chain 1,932 um, G3's `bist_fail` 1,924 um, `rsp_valid` 2.601 ns); not yet from one `make signoff` | r44 (`runs/band_lanes.rst`), `make reply-lanes`; r32, r43 |
| Plain channels between groups | at most 40 um | 20.16 um | r27 |
| Placed cells | about 74,000 (estimate) | about 132,000 (54,984 top, 19,225 a group) | r31, r10 |

## Release 1.0

Release 1.0 is commit 9a137c8, tagged `v1.0`, built as run r32
(`runs/release.rst`). In a clean clone of the commit with an empty build
folder:

- `make signoff` ran to its end in 15,846 s (4 h 24 min; the group on 4
  threads, the top on 8) and passed 25 of its 26 steps. The sign-off
  command says SIGNOFF PASS for `spm_group` (29 passed) and for `spm` (30
  passed); the lock is not applicable in a clone without it. The failed
  step is the project's group-pin skew check (`make clock-tree`), the open
  item below.
- Every figure equals r31's (the group's equal r25's): the top's full
  report differs only in a simulation's run time, and every own check gave
  the same figures. The build is therefore repeatable at the pinned thread
  counts.
- `signoff run --release`: `spm_group` says SIGNOFF PASS (29 passed).
  `spm` says SIGNOFF PASS (30 passed, in 13 minutes on 8 jobs). Its DRC
  check passed with the note that the kit's extra rules were not run, in
  a release of over 10,000 cells.
- `make handoff` wrote 47 files, each listed in `build/handoff/MANIFEST.csv`
  with commit 9a137c8 and a sign-off run that passed.

The release is not signed off as a whole: the sign-off command passes
both levels, but the top's registers at the groups' pins are clocked up to
1.398 ns (func, slow) and 1.556 ns (capture, slow) from the mean of both
sides of the pins, against the 0.3 ns that the groups' port budgets
assume. Setup and hold still pass everywhere in the flat timing of both
levels, since the sign-off and flat timing read the real arrivals; the
skew bound protects the port budgets that a group's own closure assumed.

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
routed views, the top with its two rounds of timing ECO that keep their
routing), runs the sign-off
command in full at each level, and then the project's own checks, each
with the bad input that it must fail on: the utilization and scan targets,
the hold-buffer share, clock insertion and skew, flat timing across both
levels, the change of `test_scan_en` against the four-cycle pulse gap, the
joined grids' IR-drop bound, and the final-netlist shift, BIST and
four-state reset simulations. Power and IR drop with the scan-shift
workload run as variants of both configurations (`make power-shift-group`,
`make power-shift-top`). It runs every step and counts them. The group
alone takes about 30 minutes on 4 threads, the top about 60 minutes to
its GDS and 20 to 40 minutes for each ECO round on 8 threads, and the
top's full sign-off run 45 minutes on 8 threads, most of it DRC (runs r29
to r31). From an empty build folder, `make signoff` took 4 h 24 min as
one command (release build r32). `make handoff` then writes the hand-off views (GDS,
LEF, Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff`
from the final databases and their sign-off runs; on r31 it wrote 47
files in about 5 minutes. `make model` runs the protocol models.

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
| `scripts/` | floorplan, target, hold-share, clock-tree, band-lane and flat-timing checks, layout picture |
| `signoff/` | sign-off configurations, limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | interface and design specifications, integration notes, scan description, design review |
| `runs/` | table and records of the runs |
| `tests/` | bad inputs of the own checks (`cases/`), final-netlist simulations (`netlist/`) |
