# ============================================================================
# handoff_gds.py  Merged macro layouts in a hand-off GDS
# ============================================================================
import sys

import klayout.db as kdb

# Activ in the kit's layer map. A cell that holds none in its hierarchy is
# an empty reference or an abstract, not a layout.
ACTIVE = (1, 0)


def placed(cell, name, counts):
    if cell.cell_index() not in counts:
        total = 0
        for instance in cell.each_inst():
            child = instance.cell
            if child.name == name:
                total += instance.cell_inst.size()
            else:
                total += instance.cell_inst.size() * placed(child, name, counts)
        counts[cell.cell_index()] = total
    return counts[cell.cell_index()]


# Arguments: GDS file, top cell, and NAME=COUNT for each macro
def main():
    path, top_name, *expected = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(path)
    results = []

    def report(item, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item:<44} {detail}")

    top = layout.cell(top_name)
    if top is None:
        report(f"{top_name} top", False, f"no cell {top_name} in {path}")
        return 1
    active = layout.find_layer(*ACTIVE)
    if not expected:
        report(f"{top_name} macros", False, "no macro named to check")

    for entry in expected:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            report(f"{top_name} {name}", False, "cell missing")
            continue
        found = placed(top, name, {})
        has_active = active is not None and not kdb.RecursiveShapeIterator(layout, cell, active).at_end()
        box = cell.dbbox()
        size = "empty" if box.empty() else f"{box.width():.1f} x {box.height():.1f} um"
        report(f"{top_name} {name}", found == int(count) and has_active,
               f"{found} placed of {count}, {size}, {'Activ present' if has_active else 'no Activ shape'}")

    failed = results.count(False)
    print(f"{top_name}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
