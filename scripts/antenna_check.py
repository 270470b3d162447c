"""Reads the report of the kit's antenna deck, run with a driver or diode
counted only from the metal that joins it (scripts/antenna_deck.sh), and
writes one line for each marker and a last line with the count.

Exit status 1 where the report has a marker, or where it can't be read:
no file, no list of items, or an item whose category or values don't parse.

usage: antenna_check.py REPORT.lyrdb SUMMARY.txt
"""
import re
import sys
import xml.etree.ElementTree as ET

# cumulative ratio that each metal's rule reads
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def parse(path):
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no <items> list")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise ValueError(f"{path}: an item without a category")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.e+]+)", text)
            if not match:
                raise ValueError(f"{path}: value not read: {text}")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise ValueError(f"{path}: item of {category} without a polygon")
        rule, _, layer = category.partition("_")
        key = CUMULATIVE.get(layer) if rule in ("Ant.b", "Ant.e") else None
        ratio = values.get(key) if key else None
        markers.append((category, ratio, polygon))
    return markers


def main():
    report, summary = sys.argv[1], sys.argv[2]
    try:
        markers = parse(report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"antenna: FAIL, report not read: {error}")
        return 1
    with open(summary, "w") as out:
        for category, ratio, polygon in markers:
            shown = "-" if ratio is None else f"{ratio:.1f}"
            out.write(f"marker {category} ratio {shown} gate ({polygon})\n")
        out.write(f"markers {len(markers)}\n")
    worst = max((ratio for _, ratio, _ in markers if ratio is not None), default=None)
    if markers:
        shown = "" if worst is None else f", highest cumulative metal ratio {worst:.1f}"
        print(f"antenna: FAIL, {len(markers)} markers{shown}, see {summary}")
        return 1
    print(f"antenna: pass, no markers, see {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
