#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

# Under this stricter reading of the rule a ratio of up to 220 against the limit of 200
# may stand (sign-off guide, 'signoff help closing', ihp-sg13g2), so a gate passes up to
# 10% over its limit. Every marker of a rule without a ratio fails.
TOLERANCE = 1.10

RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_strict.py REPORT.lyrdb SUMMARY.txt")
    report, summary = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    if "Ant.b_Metal1" not in limits or "Ant.b_TopMetal2" not in limits:
        fail(f"{report} lacks the metal ratio rules")

    rules = {name: {"markers": 0, "worst": None, "where": "", "failed": 0} for name in limits}
    gates = set()
    for item in root.find("items").iter("item"):
        name = item.findtext("category").strip("'")
        if name not in rules:
            fail(f"marker of an unknown rule {name}")
        values = [value.text or "" for value in item.find("values").iter("value")]
        where = next((text for text in values if text.startswith("polygon")), "")
        properties = dict(re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", " ".join(values)))
        rule = rules[name]
        rule["markers"] += 1
        gates.add(where)
        layer = name.split("_", 1)[-1]
        ratio = None
        if name.startswith(("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")):
            if RATIO_NAMES.get(layer) not in properties:
                fail(f"marker of {name} without its ratio")
            ratio = float(properties[RATIO_NAMES[layer]])
        if ratio is None or limits[name] is None or ratio > TOLERANCE * limits[name]:
            rule["failed"] += 1
        if ratio is not None and (rule["worst"] is None or ratio > rule["worst"]):
            rule["worst"] = ratio
            rule["where"] = where

    lines = [f"{'rule':<18} {'limit':>8} {'markers':>8} {'over':>6} {'worst':>9}  where"]
    for name, rule in rules.items():
        if not rule["markers"]:
            continue
        limit = "" if limits[name] is None else f"{limits[name]:.0f}"
        worst = "" if rule["worst"] is None else f"{rule['worst']:.2f}"
        lines.append(f"{name:<18} {limit:>8} {rule['markers']:>8} {rule['failed']:>6} {worst:>9}  {rule['where']}")
    ratios = [rule["worst"] for rule in rules.values() if rule["worst"] is not None]
    failed = sum(rule["failed"] for rule in rules.values())
    worst = f"{max(ratios):.2f}" if ratios else "none"
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict} {len(gates)} gates marked, {failed} markers over the allowance, worst ratio {worst}")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
