# Reads the report of the GDS antenna check (scripts/antenna_gds.sh) and lists each gate over a
# limit: where it is, the cell that holds it, the first layer at which its ratio is over the
# limit, that ratio and the largest one. Run by klayout -b with -rd lyrdb=, gds=, top= and out=;
# writes out (a line for each gate) and out.verdict ("faults N"); a category or value that it
# cannot read stops it before the verdict is written (klayout -b then still exits with 0).
import re
import xml.etree.ElementTree as ET

import pya

lyrdb, gds, top, out = lyrdb, gds, top, out  # noqa: F821 (given by klayout -rd)

root = ET.parse(lyrdb).getroot()
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    text = category.findtext("description") or ""
    if name is None:
        continue
    name = name.strip("'")
    # a ratio or an area after ':' or '='; the rules on diode wells (Ant.h, Ant.i) have none
    found = re.findall(r"(?::|=)\s*([0-9]+(?:\.[0-9]+)?)", text)
    if found:
        limits[name] = float(found[-1])
    elif re.search(r"not allowed", text):
        limits[name] = None
    else:
        raise RuntimeError("no limit in the description of %s: %r" % (name, text))

# the cumulative ratio that each per-layer rule judges, as the deck names it
LAYERS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
ORDER = list(LAYERS)

gates = {}
items = root.find("items")
for item in (items if items is not None else []):
    category = item.findtext("category").strip("'")
    if category not in limits:
        raise RuntimeError("item of an unknown category %s" % category)
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon: ") or text.startswith("box: "):
            polygon = text.split(": ", 1)[1]
            continue
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if not match:
            raise RuntimeError("unread value %r in %s" % (text, category))
        values[match.group(1)] = float(match.group(2))
    if polygon is None:
        raise RuntimeError("item of %s without a shape" % category)
    rule, _, layer = category.partition("_")
    if layer:
        if layer not in LAYERS or LAYERS[layer] not in values:
            raise RuntimeError("no ratio for %s" % category)
        ratio = values[LAYERS[layer]]
    else:
        ratio = None
    gates.setdefault(polygon, []).append((rule, layer, ratio, limits[category]))

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    raise RuntimeError("no cell %s in %s" % (top, gds))


def holder(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box = pya.DBox(min(xs), min(ys), max(xs), max(ys))
    names = sorted({inst.cell.name for inst in cell.each_overlapping_inst(box)})
    return box, ",".join(names) or "-"


lines = []
for polygon, found in sorted(gates.items()):
    box, names = holder(polygon)
    per_layer = sorted((f for f in found if f[1]), key=lambda f: ORDER.index(f[1]))
    others = sorted({f[0] for f in found if not f[1]})
    text = "%.2f %.2f in %s:" % (box.center().x, box.center().y, names)
    if per_layer:
        rule, layer, ratio, limit = per_layer[0]
        text += " %s %.1f on %s against %g (largest %.1f)" % (
            rule, ratio, layer, limit, max(f[2] for f in per_layer))
    if others:
        text += " " + " ".join(others)
    lines.append(text)

with open(out, "w") as handle:
    handle.write("".join(line + "\n" for line in lines))
for line in lines[:50]:
    print(line)
if len(lines) > 50:
    print("... %d more in %s" % (len(lines) - 50, out))
with open(out + ".verdict", "w") as handle:
    handle.write("faults %d\n" % len(lines))
