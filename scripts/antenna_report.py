# ============================================================================
# antenna_report.py  Verdict on a strict antenna deck's marker database
# ============================================================================
import re
import sys
import xml.etree.ElementTree as ET

METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{rule}_{layer}" for rule in "be" for layer in METAL_RATIOS] + \
    [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIA_RATIOS]


def main():
    if len(sys.argv) != 4:
        print("usage: antenna_report.py MARKERS.lyrdb NAME MAX_RATIO")
        return 2
    path, name, max_ratio = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna_{name}: cannot read {path}: {error}")
        return 1

    categories = {node.findtext("name").strip("'") for node in root.find("categories").iter("category")}
    missing = [category for category in EXPECTED if category not in categories]
    if missing:
        print(f"FAIL antenna_{name}: the deck wrote no rule {', '.join(missing)}")
        return 1

    # Markers by rule
    over, tolerated, unrated = [], [], []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = next((value[len("polygon: "):] for value in values if value.startswith("polygon: ")), "?")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        rule, _, layer = category.partition("_")
        key = METAL_RATIOS.get(layer) if rule in ("Ant.b", "Ant.e") else \
            VIA_RATIOS.get(layer) if rule in ("Ant.d", "Ant.f") else None
        if key is None or key not in ratios:
            unrated.append((category, place))
        elif ratios[key] > max_ratio:
            over.append((ratios[key], category, place))
        else:
            tolerated.append((ratios[key], category, place))

    for ratio, category, place in sorted(over, reverse=True)[:20]:
        print(f"  over   {ratio:8.1f}  {category:18s} gate {place}")
    for ratio, category, place in sorted(tolerated, reverse=True)[:20]:
        print(f"  within {ratio:8.1f}  {category:18s} gate {place}")
    for category, place in unrated[:20]:
        print(f"  marker           {category:18s} {place}")
    verdict = "PASS" if not over and not unrated else "FAIL"
    gates = len({place for _, _, place in over})
    print(f"{verdict} antenna_{name}: {len(over)} markers over {max_ratio:g} on {gates} gates, "
          f"{len(unrated)} of other rules, {len(tolerated)} at {max_ratio:g} or below")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
