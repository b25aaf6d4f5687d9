"""Counts the markers of a KLayout report database (.lyrdb) by category.

Usage: python3 scripts/lyrdb_markers.py REPORT [--expect-markers] [--ratio-limit=N]

Prints one MARKERS line for each category with markers, then PASS when there are none. A report
that is missing, that does not parse, or that has no category at all fails, as does any marker.
With --expect-markers the report of a bad case passes only when it has markers.

With --ratio-limit=N (antenna reports of the kit's deck) each marker of a cumulative metal rule
(Ant.b_LAYER, Ant.e_LAYER) is printed with its cumulative ratio up to that layer, and one at or
below N stands: it is listed on a STANDS line and not counted as a failure. Any other marker,
or one whose ratio the report does not give, fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def marker_ratio(category, item):
    """The cumulative ratio of an Ant.b or Ant.e marker, or None."""
    match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
    if not match or match.group(1) not in CUMULATIVE:
        return None
    name = CUMULATIVE[match.group(1)]
    for value in item.findall("./values/value"):
        found = re.fullmatch(rf"\[#{name}\] float: (\S+)", (value.text or "").strip())
        if found:
            return float(found.group(1))
    return None


def marker_place(item):
    for value in item.findall("./values/value"):
        found = re.match(r"polygon: \(([-\d.]+),([-\d.]+);", (value.text or "").strip())
        if found:
            return f"({found.group(1)}, {found.group(2)})"
    return "(no place)"


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    expect = "--expect-markers" in argv
    limit = None
    for option in argv:
        if option.startswith("--ratio-limit="):
            limit = float(option.split("=", 1)[1])
    if len(args) != 1:
        print("FAIL usage: lyrdb_markers.py REPORT [--expect-markers] [--ratio-limit=N]")
        return 1
    path = args[0]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {path}: {error}")
        return 1
    categories = root.findall("./categories/category")
    if root.tag != "report-database" or not categories:
        print(f"FAIL {path}: no categories, so the deck did not run its rules")
        return 1
    counts = {}
    standing = 0
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
        if limit is not None:
            ratio = marker_ratio(category, item)
            figure = "no ratio" if ratio is None else f"{ratio:.1f}"
            if ratio is not None and ratio <= limit:
                standing += 1
                print(f"STANDS {category} {figure} at {marker_place(item)}, at or below {limit:g}")
            else:
                print(f"MARKER {category} {figure} at {marker_place(item)}")
    for category in sorted(counts):
        print(f"MARKERS {category} {counts[category]}")
    total = sum(counts.values())
    print(f"MARKERS total {total} in {len(categories)} categories, {standing} at or below the ratio limit")
    total -= standing
    if expect:
        if total == 0:
            print(f"FAIL {path}: a bad case gave no marker")
            return 1
        print(f"PASS the bad case gave {total} markers")
        return 0
    if total:
        print(f"FAIL {path}: {total} markers")
        return 1
    if standing:
        print(f"PASS {path}: no marker over the ratio limit, {standing} at or below it")
    else:
        print(f"PASS {path}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
