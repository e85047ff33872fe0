#!/usr/bin/env python3
# ============================================================================
# handoff_figures.py  Figures of the hand-off documents from a build
# ============================================================================
# Prints every figure that the Integration Notes and the Scan Description
# take from a run, under the section that quotes it, with the file that it
# was read from. A missing file or a line that cannot be read gives a FAIL
# line and exit status 1.
#
#   scripts/handoff_figures.py [BUILD] [--top-odb FILE]
import argparse
import functools
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INTEGRATION = "Integration Notes"
SCAN = "Scan Description"
SECTIONS = {
    INTEGRATION: [("1", "Block"), ("2", "Outline"), ("3.1", "Signal pins"), ("3.2", "Supply pins"),
                  ("4", "Supply and IR drop"), ("5", "Clocks"), ("9", "Memory BIST"),
                  ("10", "Routing and blockages"), ("11", "Views and corners")],
    SCAN: [("1", "Chains"), ("2", "Chain order"), ("3", "Chain lengths"), ("4.1", "Group chains"),
           ("4.2", "Top segments"), ("5", "Lockup latches"), ("6", "Output gate"), ("8.2", "Sequence"),
           ("8.3", "Shift waveform"), ("8.4", "Timing"), ("9", "Flip-flops outside the chains"),
           ("10", "Verification")],
}
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = 4
GAP_CYCLES = 4
CAPTURE_PULSES = 1
IR_LIMIT_PCT = 2.0 / 1.25
CHOSEN = {"scan_in": 5.0, "scan_out": 37.5}
NUMBER = r"-?[\d.]+(?:[eE][-+]?\d+)?"


class ReadError(Exception):
    pass


def shown(path):
    if isinstance(path, (list, tuple)):
        return ", ".join(shown(one) for one in path)
    try:
        return str(Path(os.path.abspath(path)).relative_to(Path.cwd()))
    except ValueError:
        return str(path)


# ============================================================================
# Records
# ============================================================================
class Figures:
    def __init__(self):
        self.records = defaultdict(list)
        self.failures = 0
        self.count = 0

    def figure(self, document, section, label, value, source):
        self.records[document, section].append(("figure", label, str(value), shown(source)))
        self.count += 1

    def fail(self, document, section, reason, source=""):
        self.records[document, section].append(("fail", reason, "", shown(source) if source else ""))
        self.failures += 1

    def part(self, document, section, work):
        """Runs one reader; a ReadError or a missing file becomes a FAIL line."""
        try:
            work()
        except ReadError as error:
            self.fail(document, section, str(error))
        except OSError as error:
            self.fail(document, section, f"cannot read {shown(error.filename or '')}: {error.strerror}")

    def print(self):
        rule = "=" * 78
        for document, sections in SECTIONS.items():
            for section, title in sections:
                print(rule)
                print(f"{document}, Section {section} ({title})")
                print(rule)
                records = self.records.pop((document, section), [])
                if not records:
                    print(f"FAIL {document} {section}: no figure was read")
                    self.failures += 1
                source = None
                for kind, text, value, origin in records:
                    if kind == "fail":
                        print(f"FAIL {document} {section}: {text}" + (f" ({origin})" if origin else ""))
                        source = None
                        continue
                    if origin != source:
                        print(f"  from {origin}")
                        source = origin
                    print(f"    {text:<52} {value}")
                print()
        for (document, section), records in self.records.items():
            print(f"FAIL {document} {section}: figures under a section that the documents do not have")
            self.failures += 1
        print(f"handoff figures: {self.count} figures, {self.failures} failures")


# ============================================================================
# Inputs
# ============================================================================
def existing(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"missing {shown(path)}")
    return path


def lines_of(path):
    return existing(path).read_text(errors="replace").splitlines()


def in_build(build, configured):
    """A path of a sign-off configuration, which names the build folder build/."""
    if configured.startswith("build/"):
        return build / configured[len("build/"):]
    return ROOT / configured


def final_odb(build, level):
    path = ROOT / "signoff" / f"{level}.toml"
    with open(path, "rb") as file:
        configured = tomllib.load(file).get("files", {}).get("odb")
    if not configured:
        raise ReadError(f"no [files] odb in {shown(path)}")
    return in_build(build, configured), configured


class Run:
    """One sign-off run folder and its report.json."""

    def __init__(self, folder):
        self.folder = Path(folder)
        self.path = self.folder / "report.json"
        try:
            self.report = json.loads(existing(self.path).read_text())
        except ValueError as error:
            raise ReadError(f"cannot read {shown(self.path)}: {error}")

    def figure(self, name):
        value = self.report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise ReadError(f"no figure {name} in {shown(self.path)}")
        return float(value)

    def item(self, name):
        for check in self.report.get("checks", {}).values():
            for item in check.get("items", []):
                if item.get("name") == name:
                    return item
        raise ReadError(f"no item {name} in {shown(self.path)}")

    def corner(self, role):
        """The full name of a corner, from the figures that this run holds."""
        prefix = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}[role]
        found = {match[1] for name in self.report.get("figures", {})
                 if (match := re.search(r"_((?:slow|typ|fast)_[0-9p]+V_m?\d+C)_ns$", name))}
        named = [corner for corner in found if corner.startswith(prefix)]
        if len(named) != 1:
            return CORNERS[role]
        return named[0]


class Runs:
    """The four sign-off runs of a build, each read once."""

    def __init__(self, build):
        self.folders = {name: build / "signoff" / name for name in ("spm", "spm-shift", "spm_group", "spm_group-shift")}
        self.read = {}

    def __getitem__(self, name):
        if name not in self.read:
            try:
                self.read[name] = Run(self.folders[name])
            except ReadError as error:
                self.read[name] = error
        if isinstance(self.read[name], ReadError):
            raise self.read[name]
        return self.read[name]


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Chain files
# ============================================================================
def read_chains(path):
    """{chain: {start, flops}}, names as the netlist prints them."""
    chains = {}
    current = None
    for number, line in enumerate(lines_of(path), 1):
        if match := re.fullmatch(r"chain (\d+) (\S+) (\d+) flip-flops", line):
            current = int(match[1])
            chains[current] = {"start": match[2].replace("\\", ""), "count": int(match[3]), "flops": []}
        elif current is not None and re.fullmatch(rf"  scan_out\[{current}\]", line):
            current = None
        elif current is not None and (match := re.fullmatch(r"  (\S+)", line)):
            chains[current]["flops"].append(match[1].replace("\\", ""))
        elif line.strip():
            raise ReadError(f"{shown(path)}:{number}: unparsed line '{line}'")
    if not chains or current is not None:
        raise ReadError(f"{shown(path)} holds no complete chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["count"]:
            raise ReadError(f"{shown(path)}: chain {chain} lists {len(entry['flops'])} flip-flops, "
                            f"its header {entry['count']}")
    if sorted(chains) != list(range(len(chains))):
        raise ReadError(f"{shown(path)}: chains {sorted(chains)} are not numbered from 0")
    return chains


def either(values):
    values = sorted(set(values))
    return " or ".join(f"{value:,}" for value in values)


def chain_figures(out, group_path, top_path):
    group = read_chains(group_path)
    top = read_chains(top_path)
    if len(group) != len(top):
        raise ReadError(f"{len(group)} group chains but {len(top)} top segments")
    group_flops = sum(len(entry["flops"]) for entry in group.values())
    top_flops = sum(len(entry["flops"]) for entry in top.values())
    total = GROUPS * group_flops + top_flops
    out.figure(SCAN, "1", "flip-flops in each bank group", f"{group_flops:,}", group_path)
    out.figure(SCAN, "1", "flip-flops of the top level", f"{top_flops:,}", top_path)
    out.figure(SCAN, "1", "flip-flops on the chains", f"{total:,}", (group_path, top_path))
    phase0 = group_flops + top_flops
    out.figure(SCAN, "1", "phase 0 flip-flops", f"{phase0:,} ({100 * phase0 / total:.0f}%)",
               (group_path, top_path))
    out.figure(SCAN, "1", "phase 1, 2 and 3 flip-flops, each", f"{group_flops:,} ({100 * group_flops / total:.0f}%)",
               (group_path, top_path))

    group_bits = [len(entry["flops"]) for entry in group.values()]
    top_bits = [len(entry["flops"]) for entry in top.values()]
    out.figure(SCAN, "2", "bits of a group chain", either(group_bits), group_path)
    out.figure(SCAN, "2", "bits of a top segment", either(top_bits), top_path)
    out.figure(SCAN, "2", "top segment k entered from",
               either_names(entry["start"] for entry in top.values()), top_path)

    both = (group_path, top_path)
    totals = {}
    for chain in sorted(group):
        bits = len(group[chain]["flops"])
        segment = len(top[chain]["flops"])
        totals[chain] = GROUPS * bits + segment
        out.figure(SCAN, "3", f"chain {chain}: group 3, 2, 1, 0, top, total",
                   f"{bits}, {bits}, {bits}, {bits}, {segment:,}, {totals[chain]:,}", both)
    longest = max(totals.values())
    out.figure(SCAN, "3", "lockup latches in each chain", f"{GROUPS}, adding no bit", both)
    out.figure(SCAN, "3", "shifts of a load or unload", f"{longest:,}", both)
    out.figure(SCAN, "3", "leading don't-care bits, chains 1 to 5",
               either(longest - totals[chain] for chain in sorted(totals) if chain), both)

    for chain, entry in sorted(group.items()):
        out.figure(SCAN, "4.1", f"chain {chain} ({len(entry['flops'])} bits) first", entry["flops"][0], group_path)
        out.figure(SCAN, "4.1", f"chain {chain} last", entry["flops"][-1], group_path)
    for chain, entry in sorted(top.items()):
        out.figure(SCAN, "4.2", f"segment {chain} ({len(entry['flops']):,} bits) first", entry["flops"][0], top_path)
        out.figure(SCAN, "4.2", f"segment {chain} last", entry["flops"][-1], top_path)
    return totals


def either_names(names):
    names = sorted(set(names))
    return names[0] if len(names) == 1 else f"{names[0]} to {names[-1]}"


# ============================================================================
# Layout sessions
# ============================================================================
TOP_SECTIONS = [(INTEGRATION, "2"), (INTEGRATION, "3.1"), (INTEGRATION, "3.2"), (INTEGRATION, "10"),
                (SCAN, "1"), (SCAN, "4.2"), (SCAN, "5"), (SCAN, "6"), (SCAN, "9")]
GROUP_SECTIONS = [(SCAN, "1"), (SCAN, "4.1"), (SCAN, "9")]


def layout_session(out, level, odb, chains, fences, sections):
    if not Path(odb).is_file():
        for document, section in sections:
            out.fail(document, section, f"missing {level} database {shown(odb)}")
        return
    environment = dict(os.environ, LEVEL=level, LEVEL_ODB=str(odb), LEVEL_CHAINS=str(chains), LEVEL_FENCES=str(fences))
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "handoff_figures.tcl")]
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        for document, section in sections:
            out.fail(document, section, f"openroad on {shown(odb)}: {error}")
        return
    seen = set()
    other = []
    for line in done.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) == 6 and fields[0] in ("FIGURE", "FAIL"):
            kind, document, section, text, value, source = fields
            seen.add((document, section))
            if kind == "FIGURE":
                out.figure(document, section, text, value, source)
            else:
                out.fail(document, section, text, source)
        elif line.strip():
            other.append(line)
    if done.returncode != 0:
        last = (other + done.stderr.splitlines() or ["no output"])[-1]
        out.fail(INTEGRATION if level == "spm" else SCAN, "2" if level == "spm" else "1",
                 f"openroad on the {level} database ended with status {done.returncode}: {last}", odb)
    for document, section in sections:
        if (document, section) not in seen:
            out.fail(document, section, f"the {level} session gave no figure for this section", odb)


# ============================================================================
# Integration Notes
# ============================================================================
def provenance(out, runs, build):
    """Each sign-off run's verdict, and whether it judged the database that is final now."""
    for name, level in (("spm", "spm"), ("spm-shift", "spm"), ("spm_group", "spm_group"),
                        ("spm_group-shift", "spm_group")):
        try:
            run = runs[name]
        except ReadError as error:
            out.fail(INTEGRATION, "1", str(error))
            continue
        out.figure(INTEGRATION, "1", f"{name} sign-off verdict", run.report.get("verdict", "none"), run.path)
        try:
            odb, configured = final_odb(build, level)
            recorded = run.report.get("inputs", {}).get(configured)
            if recorded is None:
                out.fail(INTEGRATION, "1", f"{name} records no hash of {configured}", run.path)
            elif recorded != sha256(existing(odb)):
                out.fail(INTEGRATION, "1", f"{name} judged another {configured} than the one in the build", run.path)
            else:
                out.figure(INTEGRATION, "1", f"{name} layout", f"{configured}, same as in the build", run.path)
        except ReadError as error:
            out.fail(INTEGRATION, "1", str(error))


def group_pin_skew(out, build, mode):
    path = build / "checks" / "clock_tree" / mode / "slow" / "check.log"
    worst = None
    failed = 0
    sets = 0
    for line in lines_of(path):
        match = re.match(rf"^(PASS|FAIL) {mode}/slow pins (\S+) (\S+)\s.*farthest ({NUMBER}) ns from their mean", line)
        if match:
            sets += 1
            failed += match[1] == "FAIL"
            if worst is None or float(match[4]) > worst[0]:
                worst = (float(match[4]), match[2], match[3])
    if worst is None:
        raise ReadError(f"no group pin line in {shown(path)}")
    out.figure(INTEGRATION, "1", f"group pin registers, {mode} at slow",
               f"farthest {worst[0]:.3f} ns from the mean of both sides ({worst[1]}, {worst[2]}); "
               f"{failed} of {sets} groups and clocks over 0.3 ns", path)


def drop_of(run, rail):
    item = run.item(f"drop/{rail}")
    match = re.match(rf"({NUMBER}) %", item.get("text", ""))
    if not match:
        raise ReadError(f"cannot read drop/{rail} in {shown(run.path)}: {item.get('text')!r}")
    return float(match[1])


def supply_volts(run):
    text = run.item("total").get("text", "")
    match = re.search(r"corner \w+?_(\d+)p(\d+)V", text)
    if not match:
        raise ReadError(f"no corner supply in the power item of {shown(run.path)}: {text!r}")
    return float(f"{match[1]}.{match[2]}"), re.search(r"corner (\S+)", text)[1]


WORKLOADS = (("random traffic", "spm", "spm_group"), ("random shift", "spm-shift", "spm_group-shift"))


def supply(out, runs, workload, top_name, group_name):
    top = runs[top_name]
    power = top.figure("power_mw")
    volts, corner = supply_volts(top)
    out.figure(INTEGRATION, "4", f"block power, {workload}",
               f"{power:.1f} mW at {corner} ({power / volts:.0f} mA per rail)", top.path)
    rails = {rail: drop_of(top, rail) for rail in ("VDD", "VSS")}
    top_drop = top.figure("ir_drop_pct")
    out.figure(INTEGRATION, "4", f"top-level drop, {workload}",
               f"{top_drop:.3f}% (VDD {rails['VDD']:.3f}%, VSS {rails['VSS']:.3f}%)", top.path)

    group = runs[group_name]
    rails = {rail: drop_of(group, rail) for rail in ("VDD", "VSS")}
    worse = max(rails, key=rails.get)
    group_drop = group.figure("ir_drop_pct")
    out.figure(INTEGRATION, "4", f"group drop, worse rail, {workload}", f"{rails[worse]:.3f}% ({worse})", group.path)
    out.figure(INTEGRATION, "4", f"group power, {workload}", f"{group.figure('power_mw'):.2f} mW", group.path)

    joined = top_drop + group_drop
    left = IR_LIMIT_PCT - joined
    out.figure(INTEGRATION, "4", f"joined drop, {workload}",
               f"{joined:.3f}% of {IR_LIMIT_PCT:.1f}%, {left:.3f}% ({10 * left * volts:.1f} mV) left",
               (top.path, group.path))


ARRIVALS = [("core_clk", "func"), ("apb_clk", "func"), ("test_clk", "func"), ("test_clk", "capture"),
            ("shift_clk0", "shift"), ("shift_clk1", "shift"), ("shift_clk2", "shift"), ("shift_clk3", "shift")]


def arrival(out, runs, clock, mode):
    top = runs["spm"]
    values = [top.figure(f"clock_arrival_{clock}_{mode}_{top.corner(role)}_ns") for role in ("slow", "typical", "fast")]
    out.figure(INTEGRATION, "5", f"mean arrival {clock} in {mode}, slow/typ/fast",
               " / ".join(f"{value:.3f}" for value in values) + " ns", top.path)


def port_skew(out, runs, clock, mode):
    top = runs["spm"]
    slow = top.corner("slow")
    item = top.item(f"port_skew/{mode}/{slow}/{clock}")
    match = re.match(rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                     rf"(\d+) of (\d+) port registers over", item.get("text", ""))
    if not match:
        raise ReadError(f"cannot read port_skew/{mode}/{slow}/{clock} in {shown(top.path)}: {item.get('text')!r}")
    out.figure(INTEGRATION, "5", f"farthest port register, {clock} in {mode} at slow",
               f"{float(match[1]):.3f} ns from the mean ({match[7]} port registers, bar {float(match[2]):g} ns, "
               f"{match[3]})", top.path)


def bist(out, build):
    path = build / "netlist" / "bist" / "run.log"
    lines = lines_of(path)
    text = "\n".join(lines)
    # The bad-input run writes into the same folder, after the good one.
    if "stuck at 0" in text:
        raise ReadError(f"{shown(path)} holds the run with a stuck data-out bit (make bist-netlist-fails), "
                        "not the run on the final netlists; run make bist-netlist again")
    done = re.search(r"BIST_DONE seen (\d+) core cycles after the CONTROL write", text)
    result = re.search(r"^BIST_RESULT (0x[0-9a-fA-F]+)$", text, re.M)
    sweep = re.search(r"read sweep: (\d+) of (\d+) words read zero", text)
    verdict = re.search(r"^BIST (PASS|FAIL).*$", text, re.M)
    if not (done and result and sweep and verdict):
        raise ReadError(f"{shown(path)} lacks the run's BIST_DONE, BIST_RESULT, read sweep or verdict line")
    out.figure(INTEGRATION, "9", "BIST_DONE after the write of step 3", f"{int(done[1]):,} core cycles", path)
    out.figure(INTEGRATION, "9", "BIST_RESULT", result[1], path)
    out.figure(INTEGRATION, "9", "words read zero after the run", f"{int(sweep[1]):,} of {int(sweep[2]):,}", path)
    out.figure(INTEGRATION, "9", "bench verdict", verdict[0], path)


def wire_lengths(out, runs):
    top = runs["spm"]
    layers = sorted(name for name in top.report.get("figures", {}) if re.fullmatch(r"wire_length_\w+_um", name)
                    and name != "wire_length_um")
    if not layers:
        raise ReadError(f"no wire_length_LAYER_um figure in {shown(top.path)}")
    for name in layers:
        layer = name[len("wire_length_"):-len("_um")]
        out.figure(INTEGRATION, "10", f"{layer} wire, sign-off routing check (um)", f"{top.figure(name):,.0f}", top.path)


def flat_timing(out, build, mode, corner):
    path = build / "checks" / "flat_timing" / mode / corner / "check.log"
    found = {}
    verdict = None
    for line in lines_of(path):
        match = re.match(rf"^(PASS|FAIL) {mode}/{corner} (setup|hold)\s+WNS ({NUMBER}) ns TNS ({NUMBER}) ns, "
                         r"(\d+) endpoints at or below", line)
        if match:
            found[match[2]] = (match[1], float(match[3]), int(match[5]))
        if re.match(rf"^{mode}/{corner}: \d+ passed, \d+ failed$", line):
            verdict = line
    if set(found) != {"setup", "hold"} or verdict is None:
        raise ReadError(f"{shown(path)} lacks a setup, hold or verdict line")
    setup, hold = found["setup"], found["hold"]
    out.figure(INTEGRATION, "11", f"flat {mode} at {corner}, setup / hold",
               f"{setup[0]} WNS {setup[1]:.3f} ns ({setup[2]} endpoints at or below 0) / "
               f"{hold[0]} WNS {hold[1]:.3f} ns ({hold[2]}); {verdict.split(': ')[1]}", path)


# ============================================================================
# Scan Description
# ============================================================================
class ShiftConstraints:
    """Clock edges and scan budgets of the shift mode as the sign-off run read them."""

    def __init__(self, path):
        self.path = existing(path)
        text = self.path.read_text()
        self.periods = {}
        self.edges = {}
        for match in re.finditer(r"^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) \S+\})?", text, re.M):
            self.periods[match[1]] = float(match[2])
            self.edges[match[1]] = (float(match[3] or 0), float(match[2]))
        # Sign-off writes the constraints in ns; a period under 1 would be in seconds.
        if any(period < 1 for period in self.periods.values()):
            raise ReadError(f"{shown(self.path)} does not give its clock periods in ns")
        for match in re.finditer(r"^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{?([^}\]\s]+)\}?\]"
                                 r".*-edges \{([\d ]+)\}", text, re.M):
            first, _, third = map(int, match[3].split())
            if match[2] not in self.periods:
                raise ReadError(f"{shown(self.path)}: {match[1]} has no master period")
            master = self.periods[match[2]]
            self.edges[match[1]] = ((first - 1) / 2 * master, (third - first) / 2 * master)
        self.delays = defaultdict(set)
        for match in re.finditer(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{?([^}\]\s]+)\}?\](.*)"
                                 r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", text, re.M):
            sides = [side for side in ("min", "max") if f"-{side}" in match[4].split()] or ["min", "max"]
            for port in (match[5] or match[6]).split():
                for side in sides:
                    self.delays[re.sub(r"\[\d+\]$", "", port), match[1], side].add((match[3], float(match[2])))

    def budget(self, bus, direction, side):
        found = self.delays.get((bus, direction, side), set())
        if len(found) != 1:
            raise ReadError(f"{shown(self.path)}: {len(found)} different {side} {direction} delays on {bus}")
        return next(iter(found))

    def clock(self, name):
        if name not in self.edges:
            raise ReadError(f"{shown(self.path)}: no clock {name}")
        return self.edges[name]

    def test_period(self):
        if "test_clk" not in self.periods:
            raise ReadError(f"{shown(self.path)}: no clock test_clk")
        return self.periods["test_clk"]


def pattern(out, runs, totals, chain_files):
    longest = max(totals.values())
    out.figure(SCAN, "8.2", "shifts of a full load", f"{longest:,}", chain_files)
    cycles = 4 * longest + GAP_CYCLES + CAPTURE_PULSES + GAP_CYCLES
    out.figure(SCAN, "8.2", "test_clk cycles of a pattern, one capture",
               f"{cycles:,} (4 x {longest:,} + {GAP_CYCLES} + {CAPTURE_PULSES} + {GAP_CYCLES})", chain_files)

    top = runs["spm"]
    constraints = ShiftConstraints(top.folder / "timing" / "shift" / top.corner("slow") / "effective.sdc")
    period = constraints.test_period()
    sources = (*chain_files, constraints.path)
    out.figure(SCAN, "3", "time of a load", f"{4 * longest * period / 1000:.2f} us at {period:g} ns", sources)
    out.figure(SCAN, "8.2", "time of a pattern", f"{cycles * period / 1000:.2f} us at {period:g} ns", sources)


def window(out, runs):
    top = runs["spm"]
    slow, fast = top.corner("slow"), top.corner("fast")
    constraints = ShiftConstraints(top.folder / "timing" / "shift" / slow / "effective.sdc")
    both = (top.path, constraints.path)

    def arrivals(clock):
        values = {role: top.figure(f"clock_arrival_{clock}_shift_{corner}_ns") for role, corner in (("slow", slow), ("fast", fast))}
        out.figure(SCAN, "8.3", f"mean arrival {clock}, slow / fast", f"{values['slow']:.3f} / {values['fast']:.3f} ns", top.path)
        return values.values()

    # The budgets hold at every corner, so a pin's window is the overlap of
    # the corners' windows, rounded inward to 0.1 ns.
    def show(pin, low, high):
        inner = (math.ceil(low * 10 - 1e-9) / 10, math.floor(high * 10 + 1e-9) / 10)
        inside = "inside" if inner[0] <= CHOSEN[pin] <= inner[1] else "OUTSIDE"
        out.figure(SCAN, "8.3", f"{pin} window (ns)",
                   f"{low:.3f} to {high:.3f}, rounded {inner[0]:.1f} to {inner[1]:.1f}; {CHOSEN[pin]:g} ns {inside}", both)
        if inside != "inside":
            out.fail(SCAN, "8.3", f"the {pin} time of the waveform table, {CHOSEN[pin]:g} ns, is outside its window", both)

    clock, early = constraints.budget("scan_in", "input", "min")
    late_clock, late = constraints.budget("scan_in", "input", "max")
    rise, period = constraints.clock(clock)
    launch = rise - period
    times = arrivals(clock)
    out.figure(SCAN, "8.3", "scan_in budget", f"{early:g} to {late:g} ns against {clock}, rising at {rise:g} ns every {period:g} ns",
               constraints.path)
    show("scan_in", max(launch + time + early for time in times), min(launch + time + late for time in times))

    clock, hold = constraints.budget("scan_out", "output", "min")
    _, setup = constraints.budget("scan_out", "output", "max")
    rise, period = constraints.clock(clock)
    times = arrivals(clock)
    out.figure(SCAN, "8.3", "scan_out budget", f"{hold:g} to {setup:g} ns against {clock}, rising at {rise:g} ns every {period:g} ns",
               constraints.path)
    show("scan_out", max(rise + period + time - setup for time in times), min(rise + period + time - hold for time in times))


def shift_timing(out, runs):
    top = runs["spm"]
    slow, fast = top.corner("slow"), top.corner("fast")
    out.figure(SCAN, "8.4", "shift setup slack at slow", f"{top.figure(f'setup_slack_shift_{slow}_ns'):.3f} ns", top.path)
    out.figure(SCAN, "8.4", "shift hold slack at fast", f"{top.figure(f'hold_slack_shift_{fast}_ns'):.3f} ns", top.path)
    path = top.folder / "timing" / "shift" / slow / "sta.tsv"
    spare = {}
    for line in lines_of(path):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "max" and re.fullmatch(r"scan_out\[\d+\]", fields[5]):
            spare[fields[5]] = min(float(fields[4]), spare.get(fields[5], math.inf))
    if not spare:
        raise ReadError(f"no setup slack at a scan_out pin in {shown(path)}")
    worst = min(spare, key=spare.get)
    out.figure(SCAN, "8.4", "scan_out spare at slow",
               f"{spare[worst]:.3f} ns at {worst}, {len(spare)} pins", path)


def scan_enable(out, build, corner):
    wanted = ("endpoints", "generator_endpoints", "setup", "hold", "generator_setup", "generator_hold")
    path = build / "checks" / "scan_enable" / "scan_enable" / corner / "check.log"
    found = {}
    for line in lines_of(path):
        if match := re.match(rf"^(PASS|FAIL) scan_enable/{corner} (\S+)\s+(.*)$", line):
            found[match[2]] = (match[1], match[3])
    missing = [item for item in wanted if item not in found]
    if missing:
        raise ReadError(f"{shown(path)} lacks the {', '.join(missing)} lines")
    for item in wanted:
        verdict, detail = found[item]
        if match := re.match(rf"worst ({NUMBER}) ns at ([^\s,]+)", detail):
            detail = f"{float(match[1]):.3f} ns at {match[2]}"
        out.figure(SCAN, "8.4", f"scan enable {item} at {corner}", f"{verdict} {detail}", path)


def simulations(out, build, totals):
    path = build / "netlist" / "scan_top" / "run.log"
    text = existing(path).read_text(errors="replace")
    chains = re.findall(r"^chain (\d+): (\d+) flip-flops behind (\d+) lockup latches, (\d+) bits flushed unchanged$", text, re.M)
    captures = re.search(r"^captures: (\d+) of (\d+) known captures unloaded as expected$", text, re.M)
    outputs = re.search(r"^outputs: (\d+) of (\d+) checked show their loaded register, (\d+) skipped on their select$", text, re.M)
    selected = re.search(r"^selected outputs: (\d+) of (\d+) checked in at least one load$", text, re.M)
    gating = re.search(r"^scan_out gating: (\d+) samples with scan_out high in capture$", text, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL).*$", text, re.M)
    if len(chains) != len(totals) or not (captures and outputs and selected and gating and verdict):
        raise ReadError(f"{shown(path)} lacks a flush, capture, output, gating or verdict line")
    lengths = [int(length) for _, length, _, _ in sorted(chains, key=lambda row: int(row[0]))]
    latches = either(int(row[2]) for row in chains)
    same = "as the chain files" if lengths == [totals[chain] for chain in sorted(totals)] else "NOT as the chain files"
    out.figure(SCAN, "10", "top: shifts each chain returned its bits after",
               f"{', '.join(f'{length:,}' for length in lengths)} ({same}), behind {latches} lockup latches", path)
    out.figure(SCAN, "10", "top: captures unloaded as expected", f"{int(captures[1]):,} of {int(captures[2]):,}", path)
    out.figure(SCAN, "10", "top: outputs showing their loaded register",
               f"{outputs[1]} of {outputs[2]} checked, {outputs[3]} skipped on their select", path)
    out.figure(SCAN, "10", "top: selected outputs checked", f"{selected[1]} of {selected[2]}", path)
    out.figure(SCAN, "10", "top: scan_out high in capture", f"{gating[1]} samples", path)
    out.figure(SCAN, "10", "top: bench verdict", verdict[0], path)
    if same != "as the chain files":
        out.fail(SCAN, "10", "the flushed lengths differ from the chain files", path)

    path = build / "netlist" / "scan_group" / "run.log"
    text = existing(path).read_text(errors="replace")
    captures = re.search(r"^captures: (\d+) of (\d+) known captures unloaded as expected$", text, re.M)
    outputs = re.search(r"^outputs: (\d+) of (\d+) show their loaded register$", text, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL).*$", text, re.M)
    if not (captures and outputs and verdict):
        raise ReadError(f"{shown(path)} lacks a capture, output or verdict line")
    out.figure(SCAN, "10", "group: captures unloaded as expected", f"{captures[1]} of {captures[2]}", path)
    out.figure(SCAN, "10", "group: outputs showing their loaded register", f"{outputs[1]} of {outputs[2]}", path)
    out.figure(SCAN, "10", "group: bench verdict", verdict[0], path)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Figures of the hand-off documents from a build folder")
    parser.add_argument("build", nargs="?", default="build", help="the build folder (default: build)")
    parser.add_argument("--top-odb", help="another top database in place of the final one, for its layout figures")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    out = Figures()
    runs = Runs(build)

    group_chains = build / "spm_group" / "results" / "ihp-sg13g2" / "spm_group" / "base" / "scan_chains.txt"
    top_chains = build / "spm" / "results" / "ihp-sg13g2" / "spm" / "base" / "scan_chains.txt"
    chain_files = (group_chains, top_chains)

    # Integration Notes
    out.part(INTEGRATION, "1", lambda: provenance(out, runs, build))
    for mode in ("func", "capture"):
        out.part(INTEGRATION, "1", lambda: group_pin_skew(out, build, mode))
    for workload, top_name, group_name in WORKLOADS:
        out.part(INTEGRATION, "4", lambda: supply(out, runs, workload, top_name, group_name))
    for clock, mode in ARRIVALS:
        out.part(INTEGRATION, "5", lambda: arrival(out, runs, clock, mode))
    for clock, mode in (("core_clk", "func"), ("apb_clk", "func"), ("test_clk", "capture")):
        out.part(INTEGRATION, "5", lambda: port_skew(out, runs, clock, mode))
    out.part(INTEGRATION, "9", lambda: bist(out, build))
    out.part(INTEGRATION, "10", lambda: wire_lengths(out, runs))
    for mode in ("func", "shift", "capture", "bist"):
        for corner in ("slow", "fast"):
            out.part(INTEGRATION, "11", lambda: flat_timing(out, build, mode, corner))

    # Scan Description
    totals = {}
    try:
        totals.update(chain_figures(out, group_chains, top_chains))
    except (ReadError, OSError) as error:
        for section in ("1", "2", "3", "4.1", "4.2"):
            out.fail(SCAN, section, str(error) if isinstance(error, ReadError) else f"cannot read {error.filename}")
    if totals:
        out.part(SCAN, "8.2", lambda: pattern(out, runs, totals, chain_files))
        out.part(SCAN, "10", lambda: simulations(out, build, totals))
    else:
        for section in ("8.2", "10"):
            out.fail(SCAN, section, "the chain lengths are not known")
    out.part(SCAN, "8.3", lambda: window(out, runs))
    out.part(SCAN, "8.4", lambda: shift_timing(out, runs))
    for corner in ("slow", "fast"):
        out.part(SCAN, "8.4", lambda: scan_enable(out, build, corner))

    # Layout sessions
    # The flow removes the top's fences at the end of placement, so they
    # are read from the database before that step.
    fences = build / "spm" / "results" / "ihp-sg13g2" / "spm" / "base" / "3_4_place_resized.odb"
    for level, override, chains_file, sections in (("spm", arguments.top_odb, top_chains, TOP_SECTIONS),
                                                  ("spm_group", None, group_chains, GROUP_SECTIONS)):
        try:
            odb = Path(override) if override else final_odb(build, level)[0]
        except (ReadError, OSError) as error:
            for document, section in sections:
                out.fail(document, section, str(error))
            continue
        layout_session(out, level, odb, chains_file, fences if level == "spm" else "", sections)

    out.print()
    return 1 if out.failures else 0


if __name__ == "__main__":
    sys.exit(main())
