#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Markers of a KLayout antenna report database, by rule.")
    parser.add_argument("report", help="lyrdb written by the antenna deck")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: cannot read {arguments.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"ANTENNA FAIL: {arguments.report} has no categories or items section")
        return 1

    # RULES AND MARKERS
    rules = [category.findtext("name") for category in categories.findall("category")]
    counts = collections.Counter()
    for item in items.findall("item"):
        counts[(item.findtext("category") or "").strip("'")] += 1
    print(f"{len(rules)} rules checked")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24} {count} markers")

    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL: {total} markers")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
