#!/usr/bin/env python3
# ============================================================================
# clock_tap_summary.py  The clock tree report's taps summed by kind
# ============================================================================
# Reads the report of flow/spm/clock_report.tcl (make spm-clock-report or
# spm-clock-report-final) and writes two reStructuredText tables: each
# group's pin registers against their target, and the registers below each
# kind of tap (a tap's name with its indices taken out), with the number of
# taps and sinks and the range of insertion. A line that fits neither table
# stops the script with an error.
#
#   scripts/clock_tap_summary.py REPORT
import re
import sys


def fail(message):
    sys.exit(f"clock_tap_summary: {message}")


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_tap_summary.py REPORT")
    groups, kinds, section = [], {}, None
    with open(sys.argv[1]) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] in ("group", "tap"):
                section = words[0]
                continue
            if section == "group" and len(words) == 8 and words[0].startswith("u_group"):
                groups.append(words)
            elif section == "group" and len(words) == 4:
                continue  # a tap above registers off their group's target
            elif section == "tap" and len(words) == 5:
                kind = re.sub(r"\\?\[[0-9]+\\?\]", "[]", words[0])
                count, low, mean, high = int(words[1]), float(words[2]), float(words[3]), float(words[4])
                entry = kinds.setdefault(kind, [0, 0, low, high])
                entry[0] += 1
                entry[1] += count
                entry[2] = min(entry[2], low)
                entry[3] = max(entry[3], high)
            else:
                fail(f"unparsed line: {line.rstrip()}")
    if not groups or not kinds:
        fail("the report has no group or no tap section")
    print(table(("Group", "Pin (ns)", "Target (ns)", "Top registers", "Insertion (ns)", "Worst from target (ns)"),
                [(g[0], g[1], g[2], g[3], f"{g[4]} to {g[6]}", g[7]) for g in groups]))
    print()
    print(table(("Tap", "Taps", "Registers", "Insertion (ns)"),
                [(f"``{k}``", v[0], f"{v[1]:,}", f"{v[2]:.3f} to {v[3]:.3f}") for k, v in sorted(kinds.items())]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
