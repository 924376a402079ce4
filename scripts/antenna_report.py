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

    # PLACES
    # A marker on one gate repeats on every layer above the one that breaks
    # the rule, since the deck checks the cumulative ratio per layer: the
    # distinct gate polygons and the largest cumulative ratio at each.
    places = {}
    for item in items.findall("item"):
        values = item.find("values")
        texts = [value.text or "" for value in values.findall("value")] if values is not None else []
        polygon = next((text for text in texts if text.startswith("polygon:")), None)
        ratios = [float(text.split()[-1]) for text in texts if text.startswith("[#sum_m1_")]
        if polygon is None or not ratios:
            print(f"ANTENNA FAIL: a marker without a polygon or a cumulative ratio: {texts[:2]}")
            return 1
        places[polygon] = max(max(ratios), places.get(polygon, 0.0))
    for polygon, ratio in sorted(places.items(), key=lambda entry: -entry[1]):
        print(f"  {polygon[len('polygon: '):]}  worst cumulative ratio {ratio:.2f}")
    if places:
        print(f"{len(places)} gate polygons, worst cumulative ratio {max(places.values()):.2f}")

    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL: {total} markers")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
