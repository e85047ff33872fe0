# Dolorest-SPM

Dolorest-SPM is the data scratchpad of a reconfigurable baseband array. It
serves eight load/store ports from eight banks of 512 x 32 SRAM with a fixed
read latency of 14 array cycles, and adds an APB register block, a March C-
BIST controller and full scan with four staggered shift clocks. It is built in
IHP SG13G2 for 115 MHz, as four copies of one hardened bank group
(`spm_group`) under an L-shaped top level (`spm`), with eight SRAM macros.

![Top level after routing](runs/spm_route.png)

The picture shows the routed top level after its timing ECO (run r52): the
west strip with the reorder buffers, G0 in the north row, the band with
the scheduler and the reply merge, G1 to G3 in the south row, the hub
beside G0 and the empty notch. `runs/spm_clock_plan.png` shows r52's clock
network alone, and `runs/spm_clock.png` that of r31 with the stock balance.

## Status

The design is not signed off, since `make signoff` has not been run as one
command on the current flow. Run r52 is the top's three timing-ECO rounds
of commit 5932334, run on r51's routed top, with the group and the group's
sign-off runs as r51 built them (`runs/top_clock.rst`, Section 10); r51's
top read the views of the group's first ECO from synthesis to placement
repair, and its final views from detailed placement on. The sign-off command says SIGNOFF PASS
for `spm` (30 passed, the lock not applicable in the clone it ran in;
`signoff run --only lock` passes on main) and, on r51, for `spm_group` (30
passed). The frozen, rebuilt and faults checks are not applicable, since
the configurations list no frozen view, rebuilt view or fault. Every own
check passed on r52, and each failed as it must on its bad input; the
group's scan-shift simulation and shift-workload power run are r51's,
since r52 did not run them again on the same group. The
group-pin clock check, which r51 missed in capture at slow (0.318 ns),
passes in every mode at both corners (farthest 0.214 ns). `make signoff`
now runs its steps in waves; it was last run as one command on r50
(commit 0d778c8, 5 h 39 min with its steps in turn).

r51 and r52 carry antenna diodes beside every SRAM input, every gate that
an SRAM drives and every signal port of the group, and check both levels'
GDS with the kit's antenna deck in a strict reading, in which a driver or
diode protects a gate only from the layer that joins it (`make
antenna-check`). The sign-off command's own antenna check reads the
abstracts and does not see these nets. The group's ECO repairs hold and
holds drivers to 97% of the capacitance limit. The top's ECO rounds read
the placement estimate's own parasitics on every net that a round has
changed, and the third round repairs setup by sizing and then hold.

What closed the top (`runs/top_clock.rst`, `runs/band_lanes.rst`,
`runs/top_route.rst`, `runs/scan_enable.rst`):

- A clock plan (Design Specification, Section 5.6): spine registers beside
  their group pins, pin-edge taps and branch feeds balanced at the middle
  of each group's insertion, lockup latches read at the edge that opens
  them, the capture clock balanced at the clock muxes, and an ECO step
  that corrects the feeds and muxes on the routed database against the
  extraction. On r52 the registers at the groups' pins lay within 0.214
  ns of their mean (0.3 ns allowed), against 1.398 ns on the release build
  r32.
- Band repeaters by plan (Design Specification, Section 6.8): a buffer
  beside each group output whose loads see over 75% of the max
  transition, and a repeater inside a fence on each net longer than the
  1,850 um pitch derived from Metal5 at slow, checked at global route.
- Timing ECO rounds on the routed database that keep the routing of every
  net they do not change, so that sign-off's extraction follows what each
  round timed.
- The scan enable timed from the falling edge of `test_clk` at which the
  tester changes it, with a 2.0 ns input budget: half a cycle to the test
  clock generator, which takes it on its own branch of the pin, and the
  four-cycle pulse gap to every other scan enable (Design Specification,
  Section 5.4). On r52 the generator's worst endpoint has +1.208 ns of
  slack at slow.

Release 1.0 (tag `v1.0`, commit 9a137c8, run r32) predates these changes;
see the section Release 1.0.

The RTL is frozen at commit e4ea52b (design specification, Section 10.5).
The group outline is 1,030.56 x 1,013.04 um at 51.89% utilization, and the
die is an L in a 3,640.8 x 2,600.6 um box with a 20% notch, 7.575 mm2.

## Targets

The targets are listed in the following table with the latest measured
figure and the run behind it. The runs are described in `runs/runs.rst`.
The top's figures come from run r52 (the top's ECO rounds of commit
5932334 on r51's routed top, then its full sign-off run, SIGNOFF PASS spm:
30 passed, and the own checks). The group's come from run r51, the steps
of `make signoff` run one by one from an empty build folder on commits
ff8947b to 74ffd5d (SIGNOFF PASS spm_group: 30 passed), which r52 reuses.
The RTL is that of commit e4ea52b; frozen, rebuilt and faults, and the
group's levels, are not applicable by configuration.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency | exactly 14 array cycles | met in every checked read | r51 and r52, bench of the full runs |
| Throughput with spread requests | 8 accesses per cycle | 8.0 | r52, bench run `spread` |
| Gate-level bench | every run passes | group and top final netlists: every run passes | r51 (group), r52 (top) full runs |
| Coverage | 90% of lines and branches | group 100% and 100%; top 99.2% and 99.5% | r51 (group), r52 (top) full runs |
| Mutants | 85% and 70% | group 96.7% and 90%; top 96.7% and 100% (one survivor, a lockup latch that carries no data at RTL) | r51 (group), r52 (top) full runs |
| Setup, every mode, slow, routed | no violation | group +0.155 ns; top +0.159 ns (func and bist; capture +0.303 ns, shift +0.669 ns) | r51 (group), r52 (top) full runs |
| Hold, every mode, fast, routed | no violation | group +0.050 ns; top +0.080 ns (every mode) | r51 (group), r52 (top) full runs |
| Clock slew, port skew (sign-off bars) | 150 ps at typical; port registers within 0.5 ns of the mean | top 60.6 ps; port skew 0.401 ns (capture at slow); group 65.3 ps, 0.183 ns | r51 (group), r52 (top) full runs |
| DRC, LVS, antennas | no error, no waiver | group and top pass, no router violation; the strict antenna check on both GDS: no ratio over 220, the highest 200.1 at a gate pair inside the group | r51 (group), r52 (top) full runs, `make antenna-check` |
| Static IR drop | 0.8% a level, 1.6% joined | group 0.092% at 17.2 mW (func), 0.059% at 18.3 mW (shift); top 0.576% at 156.3 mW (func), 0.315% at 107.3 mW (shift), fed at the six taps; joined bound 0.668% (func), 0.374% (shift) | r51 (group), r52 (top) full runs, `make power-shift-group`, `make power-shift-top`, `make joined-ir` |
| Port budgets | `ls*` 3.5 ns, `stall` 4.8 ns, APB 11 ns, scan 18 ns, `test_scan_en` 2.0 ns after the falling edge | constraints pass the early check and the full runs; `test_scan_en` by the scan-enable check | `make ci`; r51 (group), r52 (top) full runs, `make scan-enable-timing` |
| Group utilization | 52% | 51.89% (61.04% with tree, repair cells and diodes) | r51 and r52, `make targets-check` |
| Hold buffers | under 8% of cell area | group 0.96% (275 cells); top 2.77% (1,866 cells), counted pass by pass | r51 (group), r52 (top), `make hold-share` |
| Clock insertion and skew, group | registers at the pins within 0.3 ns of their mean | within 0.171 ns at slow | r51 and r52, `make clock-tree` |
| Clock insertion and skew, top | group-pin registers within 0.3 ns of their mean | at slow farthest 0.214 ns in capture (G1) and 0.159 ns in func (G1), top registers at the pins 3.62 to 3.77 ns in func; at fast 0.157 ns (capture) and 0.092 ns (func); r51 missed capture at slow with 0.318 ns | r52, `make clock-tree` |
| Flat timing, both levels | no violation | flat top: setup +0.159 ns at slow (func and bist), hold +0.050 ns at fast (func and capture), all eight sessions pass | r52, `make flat-timing` |
| Scan enable into the test clock generator | half a `test_clk` cycle from the falling edge, 2.0 ns input budget | setup +1.208 ns at slow, +2.154 ns at fast (13 endpoints: four phase gates, nine flip-flops) | r52, `make scan-enable-timing` |
| Scan enable against the four-cycle gap | no violation | group: setup +27.380 ns, hold +0.484 ns (fast); flat top: setup +27.007 ns at slow, hold +1.183 ns at slow and +3.165 ns at fast | r52, `make scan-enable-timing`, `make scan-enable-timing-group` |
| Scan shift, final netlist | every chain loads, captures and unloads | group and top final netlists pass | r51 (group), r52 (top) |
| BIST march, netlist | passes on all eight macros | passes on the top's final netlist with the group's | r52 |
| Four-state reset | no unknown control output | passes on the top's final netlist | r52 |
| Band lanes at global route | no span over the 1,850 um repeater pitch, no slew over 2.507 ns | longest span 1,768.5 um, worst slew 2.380 ns; 1,905.1 um without the band repeaters | r51 (r52 shares its global route), `make reply-lanes` |
| Plain channels between groups | at most 40 um | 20.16 um | r52 |
| Placed cells | about 74,000 (estimate) | about 148,000 in sign-off's count (57,576 top, 22,504 a group, diodes included) | r51 (group), r52 (top) full runs |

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
Main's flow closed that item on r50 and, after r51's miss in capture at
slow, again on r52 (section Status). No release has been cut from main,
and `signoff run --release` and `make handoff` were not run on r50, r51
or r52.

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
routed views, the top with its clock plan, band repeaters and three rounds of
timing ECO that keep their routing, the last for setup by sizing and for hold), runs the sign-off
command in full at each level, and then the project's own checks, each
with the bad input that it must fail on: the utilization and scan targets,
the hold-buffer share, clock insertion and skew, flat timing across both
levels, the change of `test_scan_en` against the test clock generator's
half cycle and the four-cycle pulse gap, the
joined grids' IR-drop bound, the final-netlist shift, BIST and
four-state reset simulations, the band lanes at global route, and the
antennas of both levels' final GDS in the kit's deck with a driver or
diode counted only from the layer that joins it (`make antenna-check`). Power and IR drop with the scan-shift
workload run as variants of both configurations (`make power-shift-group`,
`make power-shift-top`). It runs every step and counts them. After the
group's build it runs them in three waves, the steps of a wave side by
side: the group's sign-off run beside the top's build, the top's sign-off
run beside the steps that read only the final layouts and netlists, then
the rest four at a time (`SIGNOFF_JOBS`); each step's output is kept in
`build/signoff/steps` and printed once its wave has ended. On run r50
the group took 31 minutes to GDS on 4 threads and 58 minutes with its ECO,
views and full sign-off run; the top 1 h 40 min from synthesis to GDS with
the clock plan (44 minutes of it the tree stage) and 59 minutes for both
ECO rounds on 8 threads, and its full sign-off run 60 minutes on 4 jobs.
From an empty build folder, `make signoff` took 5 h 39 min as one command
with its steps in turn (r50); the waves have not yet run on a full build. `make handoff` then writes the hand-off views (GDS,
LEF, Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff`
from the final databases and their sign-off runs; on r31 it wrote 47
files in about 5 minutes. `make handoff-figures` prints every figure that
the Integration Notes and the Scan Description take from a build, each
with the file it was read from. `make model` runs the protocol models.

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
| KLayout | layout views, antenna check | 0.30.8 |
| rumur | protocol models (Debian package) | 2025.02.02 |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `spm` and `spm_group` |
| `tb/` | top-level testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC by mode and level |
| `flow/` | flow settings and Tcl hooks of both levels |
| `scripts/` | floorplan, target, hold-share, clock-tree, band-lane, scan-enable, flat-timing and antenna checks, layout picture, report excerpts and hand-off figures |
| `signoff/` | sign-off configurations, limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | interface and design specifications, integration notes, scan description, design review |
| `runs/` | table and records of the runs |
| `tests/` | bad inputs of the own checks (`cases/`), final-netlist simulations (`netlist/`) |
