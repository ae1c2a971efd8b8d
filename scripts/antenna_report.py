import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Ant.b allows 200, and a ratio up to 220 is accepted on any layer.
RATIO_LIMIT = 220.0

# The deck keeps each step's cumulative ratio in a net property, which
# reaches the report as a tagged value of the marker.
METAL_TAGS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_TAGS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_TAGS = {f"Ant.{rule}_{metal}": tag for rule in "be" for metal, tag in METAL_TAGS.items()}
RATIO_TAGS |= {f"Ant.{rule}_{via}": tag for rule in "df" for via, tag in VIA_TAGS.items()}
TOLERATED = {f"Ant.b_{metal}" for metal in METAL_TAGS}
EXPECTED_CATEGORIES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | set(RATIO_TAGS)

TAGGED_VALUE = re.compile(r"\[#(?P<tag>[^\]]+)\] (?P<type>\w+): (?P<value>.+)")
GEOMETRY = re.compile(r"(polygon|box|path|edge|edge-pair): \((?P<points>.+)\)")
POINT = re.compile(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?),(-?[0-9.]+(?:e[-+]?[0-9]+)?)")

# GDS layers of the gate and its input pin
POLY = (5, 0)
CONTACT = (6, 0)
METAL1 = (8, 0)
PIN_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
NAME_PROPERTY = 1


def fail(message):
    print(message)
    print("ANTENNA FAIL")
    sys.exit(1)


def check_log(log, report):
    """The report counts only when the deck ran to its end and saved it."""
    if not log.is_file():
        fail(f"the klayout log {log} is missing")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        fail(f"klayout stopped with {errors[0]}")
    if not any(line.endswith("Executing rule Ant.i") for line in lines):
        fail(f"the deck did not reach its last rule, see {log}")
    saved = [Path(line.removeprefix("Saved RDB to ")).resolve() for line in lines if line.startswith("Saved RDB to ")]
    if report.resolve() not in saved:
        fail(f"klayout did not save {report}, see {log}")


def category_name(text):
    text = (text or "").strip()
    if len(text) > 1 and text[0] == text[-1] == "'":
        return text[1:-1]
    return text


def read_report(report):
    if not report.is_file() or report.stat().st_size == 0:
        fail(f"the report {report} is missing or empty")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"the report {report} cannot be read: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(f"the report {report} has no categories or items")

    categories = {category_name(node.findtext("name")) for node in root.iter("category") if node.find("name") is not None}
    missing = sorted(EXPECTED_CATEGORIES - categories)
    if missing:
        fail(f"the report {report} lacks the rules {', '.join(missing)}")
    return root.findtext("top-cell", "").strip(), root.find("items").findall("item")


def read_marker(item):
    """Category, cell, centre in um, tagged values and any text that did not parse."""
    marker = {
        "category": category_name(item.findtext("category")),
        "cell": (item.findtext("cell") or "").strip(),
        "centre": None,
        "tags": {},
        "unread": [],
    }
    for node in item.iter("value"):
        text = (node.text or "").strip()
        tagged = TAGGED_VALUE.fullmatch(text)
        geometry = GEOMETRY.fullmatch(text)
        if tagged:
            try:
                marker["tags"][tagged["tag"]] = float(tagged["value"])
            except ValueError:
                marker["unread"].append(text)
        elif geometry and marker["centre"] is None:
            points = [(float(x), float(y)) for x, y in POINT.findall(geometry["points"])]
            if not points:
                marker["unread"].append(text)
                continue
            xs, ys = zip(*points)
            marker["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            marker["box"] = (min(xs), min(ys), max(xs), max(ys))
        else:
            marker["unread"].append(text)
    if marker["centre"] is None:
        marker["unread"].append("no marker shape")
    if not marker["cell"]:
        marker["unread"].append("no cell")
    return marker


def judge(marker):
    """Ratio and verdict, with the reason for a failure."""
    category = marker["category"]
    tag = RATIO_TAGS.get(category)
    ratio = marker["tags"].get(tag)
    if marker["unread"]:
        return ratio, "FAIL", "unreadable: " + "; ".join(marker["unread"])
    if category not in TOLERATED:
        return ratio, "FAIL", "no tolerance on this rule"
    if ratio is None:
        return None, "FAIL", f"no {tag} value"
    if ratio > RATIO_LIMIT:
        return ratio, "FAIL", ""
    return ratio, "PASS", ""


class GateNames:
    """Instance, pin and net of a gate, from the names that the flow's GDS carries."""

    def __init__(self, gds, top_cell):
        import klayout.db as db

        self.db = db
        self.layout = db.Layout()
        self.layout.read(str(gds))
        self.top = self.layout.cell(top_cell)
        if self.top is None:
            raise RuntimeError(f"{gds} has no cell {top_cell}")
        self.layers = {
            key: self.layout.find_layer(*key) for key in (POLY, CONTACT, METAL1, PIN_LABEL, VIA1, METAL2)
        }

    def region(self, cell, key):
        layer = self.layers[key]
        if layer is None:
            return self.db.Region()
        return self.db.Region(cell.shapes(layer))

    def describe(self, marker):
        db = self.db
        if self.layers[POLY] is None or marker.get("box") is None:
            return ""
        cell = self.layout.cell(marker["cell"])
        if cell is None:
            return ""
        box = db.DBox(*marker["box"]).to_itype(self.layout.dbu)
        centre = box.center()
        shapes = cell.begin_shapes_rec_touching(self.layers[POLY], box)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None and polygon.transformed(shapes.trans()).inside(centre):
                return self.gate_name(shapes.cell(), shapes.path(), polygon)
            shapes.next()
        return ""

    def gate_name(self, cell, path, poly):
        db = self.db
        names = [str(element.inst().property(NAME_PROPERTY) or element.inst().cell.name) for element in path]
        words = ["/".join(names) or "top", cell.name]

        # Input pin: the Metal1 label over the contacts on this poly
        contacts = self.region(cell, CONTACT).interacting(db.Region(poly))
        pin = self.region(cell, METAL1).merged().interacting(contacts)
        labels = self.layers[PIN_LABEL]
        pin_names = []
        if labels is not None:
            for label in cell.shapes(labels).each():
                if not label.is_text():
                    continue
                spot = label.text.trans.disp
                if not (pin & db.Region(db.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).is_empty():
                    pin_names.append(label.text.string)
        if len(pin_names) != 1 or not path:
            return " ".join(words)
        words += ["pin", pin_names[0]]

        # Net: a named wire on the pin, or on a Via1 cut over it
        parent = path[-1].inst().parent_cell
        pin = pin.transformed(path[-1].specific_cplx_trans())
        cuts = db.Region()
        if self.layers[VIA1] is not None:
            cuts = db.Region(parent.begin_shapes_rec_touching(self.layers[VIA1], pin.bbox())).interacting(pin)
        net_names = set()
        for key, reach in ((METAL1, pin), (METAL2, cuts)):
            layer = self.layers[key]
            if layer is None or reach.is_empty():
                continue
            for shape in parent.shapes(layer).each_touching(reach.bbox()):
                name = shape.property(NAME_PROPERTY)
                if name is not None and not (db.Region(shape.polygon) & reach).is_empty():
                    net_names.add(str(name))
        if len(net_names) == 1:
            words += ["net", net_names.pop()]
        return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="lyrdb written by the strict antenna deck")
    parser.add_argument("log", type=Path, help="klayout log of that run, written with -d 10")
    parser.add_argument("--gds", type=Path, help="the checked GDS, to name the gate under each marker")
    arguments = parser.parse_args()

    check_log(arguments.log, arguments.report)
    top_cell, items = read_report(arguments.report)
    names = None

    failures = 0
    for item in items:
        marker = read_marker(item)
        ratio, verdict, reason = judge(marker)
        failures += verdict == "FAIL"
        ratio_text = f"{ratio:9.2f}" if ratio is not None else f"{'-':>9}"
        where = f"({marker['centre'][0]:.3f}, {marker['centre'][1]:.3f})" if marker["centre"] else "(?)"
        # A net inside a placed cell, such as a partition, is reported once in
        # that cell's own coordinates and stands for every placement of it.
        if marker["cell"] != top_cell:
            where += f" in {marker['cell']}"
        # The GDS is read only when there is a marker to name.
        if arguments.gds and names is None:
            names = GateNames(arguments.gds, top_cell)
        gate = names.describe(marker) if names else ""
        words = [f"{marker['category']:16}", ratio_text, where, gate, reason, verdict]
        print(" ".join(word for word in words if word))

    print(f"{len(items)} markers, {failures} failing, limit {RATIO_LIMIT:g} on Ant.b")
    print("ANTENNA FAIL" if failures else "ANTENNA PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
