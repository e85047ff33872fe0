# ============================================================================
# joined_ir.py  Bound on the joined grids' static drop
# ============================================================================
# The top's run feeds each group at its pins with the group's power, and the
# group's run feeds the group's grid at its pins. The sum of the two worst
# drops bounds the drop at any cell of the joined grid, for each workload.
import json
import os
import sys

LIMIT_PCT = float(os.environ.get("JOINED_IR_LIMIT_PCT", "1.6"))
RUNS = {
    "func": (os.environ.get("TOP_RUN", "build/signoff/spm"),
             os.environ.get("GROUP_RUN", "build/signoff/spm_group")),
    "shift": (os.environ.get("TOP_SHIFT_RUN", "build/signoff/spm-shift"),
              os.environ.get("GROUP_SHIFT_RUN", "build/signoff/spm_group-shift")),
}


def drop(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir", {})
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        return None, f"no ir_drop_pct in {path}"
    return float(figure), ""


failed = 0
for workload, (top_run, group_run) in RUNS.items():
    top, top_error = drop(top_run)
    group, group_error = drop(group_run)
    if top is None or group is None:
        print(f"FAIL joined_ir {workload:6s} {top_error or group_error}")
        failed += 1
        continue
    joined = top + group
    verdict = "PASS" if joined <= LIMIT_PCT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} joined_ir {workload:6s} top {top:.3f}% + group {group:.3f}% = {joined:.3f}%, "
          f"limit {LIMIT_PCT:.3f}%")

print(f"joined_ir: {len(RUNS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
