# Floorplan, ports and cell boxes of a database as JSON for the layout picture

import json
import sys

import odb

database_path, json_path = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


physical_only = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

cells = []
macros = []
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    box = microns(inst.getBBox())

    if master.isBlock():
        macros.append({"name": name, "master": master.getName(), "box": box})
        continue

    # fill and tap cells
    if master.getType().startswith(physical_only):
        skipped += 1
        continue

    # The unit is the first level of a hierarchical name; synthesis leaves most logic unnamed.
    kind = "register" if master.isSequential() else "cell"
    unit = name.split(".")[0] if "." in name else ""
    cells.append([*box, kind, unit])

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            pins.append({"name": bterm.getName(), "layer": pin_box.getTechLayer().getName(),
                         "box": microns(pin_box)})

regions = []
for region in block.getRegions():
    for region_box in region.getBoundaries():
        regions.append({"name": region.getName(), "box": microns(region_box)})

with open(json_path, "w") as out:
    json.dump({
        "database": database_path,
        "design": block.getName(),
        "die": microns(block.getDieArea()),
        "core": microns(block.getCoreArea()),
        "macros": sorted(macros, key=lambda macro: macro["name"]),
        "regions": sorted(regions, key=lambda region: region["name"]),
        "pins": sorted(pins, key=lambda pin: pin["name"]),
        "cells": sorted(cells),
    }, out, separators=(",", ":"))

print(f"{len(cells)} cells, {len(macros)} macros, {len(pins)} pin shapes, "
      f"{skipped} fill and tap cells left out")
