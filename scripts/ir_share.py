import json
import re
import sys
from pathlib import Path

# The specification allows 3% a rail. The plan shares it out as 1.5% at the
# top and 1.5% in the partition, which signoff holds each level to.
RAIL_LIMIT_PCT = 3.0
SHARES_PCT = {"top": 1.5, "partition": 1.5}


def fail(message):
    print(f"IR SHARE FAIL: {message}")
    sys.exit(1)


def drops(level, path):
    """Worst drop of each rail in percent of the supply, from signoff's ir items."""
    if not Path(path).is_file():
        fail(f"the {level} report {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError):
        fail(f"the {level} report {path} has no ir check")
    if check["status"] not in ("pass", "fail", "open"):
        fail(f"the ir check of the {level} did not run ({check['status']}): "
             + "; ".join(item["text"] for item in check["items"] if item["status"] != "pass"))
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) %", item["text"])
        if not match:
            fail(f"unparsed ir item in {path}: {item['name']} {item['text']}")
        found[item["name"].removeprefix("drop/")] = float(match.group(1))
    if not found:
        fail(f"the {level} report {path} gives no drop for any rail")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_share.py TOP_REPORT PARTITION_REPORT OUTPUT")
    top = drops("top", sys.argv[1])
    partition = drops("partition", sys.argv[2])
    if top.keys() != partition.keys():
        fail(f"the levels report different rails: top {sorted(top)}, partition {sorted(partition)}")

    lines = [f"static IR drop by rail, top {sys.argv[1]}, partition {sys.argv[2]}",
             f"{'rail':<8} {'top (%)':>8} {'share':>6} {'partition (%)':>14} {'share':>6} {'sum (%)':>8} {'limit':>6}  result"]
    failures = 0
    for rail in sorted(top):
        total = top[rail] + partition[rail]
        result = "pass" if total <= RAIL_LIMIT_PCT else "FAIL"
        failures += result == "FAIL"
        lines.append(f"{rail:<8} {top[rail]:>8.3f} {SHARES_PCT['top']:>6.1f} {partition[rail]:>14.3f} "
                     f"{SHARES_PCT['partition']:>6.1f} {total:>8.3f} {RAIL_LIMIT_PCT:>6.1f}  {result}")
    lines.append("IR SHARE FAIL" if failures else "IR SHARE PASS")
    Path(sys.argv[3]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
