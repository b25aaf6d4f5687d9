"""Counts the markers of a KLayout report database (.lyrdb) by category.

Usage: python3 scripts/lyrdb_markers.py REPORT [--expect-markers]

Prints one MARKERS line for each category with markers, then PASS when there are none. A report
that is missing, that does not parse, or that has no category at all fails, as does any marker.
With --expect-markers the report of a bad case passes only when it has markers.
"""
import sys
import xml.etree.ElementTree as ET


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    expect = "--expect-markers" in argv
    if len(args) != 1:
        print("FAIL usage: lyrdb_markers.py REPORT [--expect-markers]")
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
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"MARKERS {category} {counts[category]}")
    total = sum(counts.values())
    print(f"MARKERS total {total} in {len(categories)} categories")
    if expect:
        if total == 0:
            print(f"FAIL {path}: a bad case gave no marker")
            return 1
        print(f"PASS the bad case gave {total} markers")
        return 0
    if total:
        print(f"FAIL {path}: {total} markers")
        return 1
    print(f"PASS {path}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
