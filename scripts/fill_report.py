import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# RULES
# The extra deck's fill rules and the overlaps, from scripts/fill_rules.drc.
OWN_RULES = (
    ["AFil.a", "AFil.a1", "AFil.b", "AFil.i", "GFil.a", "GFil.b", "GFil.c", "GFil.f", "GFil.j"]
    + [f"M{number}Fil.{rule}" for number in range(1, 6) for rule in ("a1", "b", "d")]
    + [f"TM{number}Fil.{rule}" for number in (1, 2) for rule in ("a", "b", "d")]
    + [f"{name}Fil.overlap" for name in ("A", "G", "M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]
)

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def read_report(path):
    """Markers of each category: cell and value text of every item."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or items")
    markers = {}
    for category in categories.findall("category"):
        markers[category.findtext("name").strip("'")] = []
    for item in items.findall("item"):
        name = item.findtext("category").strip("'")
        value = item.findtext("values/value") or ""
        markers.setdefault(name, []).append((item.findtext("cell") or "", value))
    return markers


def centre(value):
    """Centre of a marker's bounding box, from the numbers of its value text."""
    numbers = [float(text) for text in NUMBER.findall(value.split(":", 1)[-1])]
    if len(numbers) < 2:
        return "?"
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", required=True, help="report of scripts/fill_rules.drc")
    parser.add_argument("--own-log", required=True, help="log of scripts/fill_rules.drc")
    args = parser.parse_args()

    problems = []
    lines = []
    counts = {}

    # OWN DECK
    own_log = Path(args.own_log)
    log_text = own_log.read_text(errors="replace") if own_log.is_file() else ""
    if "fill rules finished" not in log_text:
        problems.append(f"scripts/fill_rules.drc did not finish, see {own_log}")
    if not Path(args.own).is_file():
        problems.append(f"{args.own} is missing")
    else:
        try:
            counts["own"] = read_report(args.own)
        except (ElementTree.ParseError, ValueError) as error:
            problems.append(f"{args.own} cannot be read: {error}")

    # A layout without fill passes every rule, and is then the wrong file.
    fill_counts = re.findall(r"^fill polygons on (\S+): (\d+)$", log_text, re.MULTILINE)
    if log_text and not any(int(count) for _, count in fill_counts):
        problems.append("the layout holds no fill")

    # MARKERS
    failed = False
    lines.append(f"{'rule':18s} {'markers':>8s}  {'first marker (um)':28s} {'cell':20s} verdict")
    for source, rules in (("own", OWN_RULES),):
        if source not in counts:
            continue
        markers = counts[source]
        for rule in rules:
            if rule not in markers:
                problems.append(f"{rule} is missing from the {source} report")
                continue
            found = markers[rule]
            where, cell = (centre(found[0][1]), found[0][0]) if found else ("", "")
            verdict = "FAIL" if found else "PASS"
            failed = failed or bool(found)
            lines.append(f"{rule:18s} {len(found):8d}  {where:28s} {cell:20s} {verdict}")
        for rule in sorted(set(markers) - set(rules)):
            if markers[rule]:
                failed = True
                lines.append(f"{rule:18s} {len(markers[rule]):8d}  {centre(markers[rule][0][1]):28s} "
                             f"{markers[rule][0][0]:20s} FAIL")

    for layer, count in fill_counts:
        lines.append(f"fill polygons on {layer}: {count}")
    for problem in problems:
        lines.append(f"ERROR: {problem}")
    lines.append("DRC FILL FAIL" if failed or problems else "DRC FILL PASS")
    print("\n".join(lines))
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
