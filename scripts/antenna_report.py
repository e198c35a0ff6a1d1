import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS]
         + ["Ant.g", "Ant.h", "Ant.i"])

PROPERTY = re.compile(r"^\[#?([^\]]+)\]\s*\w+:\s*(\S+)$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"antenna-strict: FAIL, {message}")
    sys.exit(2)


# The deck stores the cumulative ratio of each step as a polygon property,
# which KLayout writes into the item as a tagged value.
def ratio_name(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{METALS[layer]}"
    if rule in ("Ant.d", "Ant.f"):
        return "sum_v1" if layer == "Via1" else f"sum_v1_{VIAS[layer]}"
    return None


def location(texts):
    for text in texts:
        if text.startswith("["):
            continue
        numbers = [float(number) for number in NUMBER.findall(text.partition(":")[2])]
        if len(numbers) < 2 or len(numbers) % 2:
            return None
        xs, ys = numbers[0::2], numbers[1::2]
        return f"({min(xs):.3f}, {min(ys):.3f})-({max(xs):.3f}, {max(ys):.3f})"
    return None


def read_items(path):
    if not os.path.isfile(path):
        fail(f"no report database at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")

    categories = [element.findtext("name") for element in root.iter("category") if element.find("name") is not None]
    if not categories:
        fail(f"no categories in {path}")
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{path} lacks the rules {' '.join(missing)}")

    items = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        texts = [(value.text or "").strip() for value in item.iter("value")]
        properties = {}
        for text in texts:
            match = PROPERTY.match(text)
            if match:
                try:
                    properties[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
        items.setdefault(category, []).append((location(texts), properties))
    return items


parser = argparse.ArgumentParser()
parser.add_argument("lyrdb", help="report database of the antenna deck")
parser.add_argument("--limit", type=float, required=True, help="highest Ant.b ratio that may stand")
parser.add_argument("--out", required=True, help="text report")
arguments = parser.parse_args()

items = read_items(arguments.lyrdb)
limit = arguments.limit
lines = [f"Antenna check of {arguments.lyrdb}, Ant.b ratios up to {limit:g} stand, every other rule fails on any item"]
summary = []
over = standing = other = unknown = 0

# CATEGORIES
for category in RULES + sorted(set(items) - set(RULES)):
    found = items.get(category, [])
    summary.append(f"{category:18} {len(found)} items")
    lines.append(summary[-1])
    name = ratio_name(category) if category in RULES else None
    for where, properties in found:
        ratio = properties.get(name) if name else None
        if where is None or (name and ratio is None):
            verdict = "FAIL unreadable"
            unknown += 1
        elif not category.startswith("Ant.b"):
            verdict = "FAIL"
            other += 1
        elif ratio > limit:
            verdict = "FAIL"
            over += 1
        else:
            verdict = "stands"
            standing += 1
        shown = "unknown" if ratio is None else f"{ratio:.2f}"
        lines.append(f"  {where or 'unknown'} ratio {shown} {verdict}" if name else f"  {where or 'unknown'} {verdict}")

# VERDICT
counts = f"{over} items over {limit:g}, {standing} items between 200 and {limit:g}"
if over or other or unknown:
    verdict = f"antenna-strict: FAIL, {counts}, {other} items of other rules, {unknown} unreadable items"
else:
    verdict = f"antenna-strict: PASS, {counts}"
lines.append(verdict)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

for line in summary:
    if not line.endswith(" 0 items"):
        print(line)
print(verdict)
sys.exit(1 if over or other or unknown else 0)
