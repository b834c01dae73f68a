import argparse
import bisect
import json
import os
import re
import runpy
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings

SIDES = [
    (re.compile(r"^host_"), "west", {"M4", "M6"}),
    (re.compile(r"^fab_"), "east", {"M4", "M6"}),
    (re.compile(r"^(reg_|scan_|test_mode$|clk_|rst_)"), "south", {"M5"}),
]
EPSILON = 1e-6

# where each edge of a master ends up in each orientation
TURN = {
    "R0": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "MX": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "MY": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "R180": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "R90": {"west": "south", "east": "north", "south": "east", "north": "west"},
    "R270": {"west": "north", "east": "south", "south": "west", "north": "east"},
    "MXR90": {"west": "north", "east": "south", "south": "east", "north": "west"},
    "MYR90": {"west": "south", "east": "north", "south": "west", "north": "east"},
}


def wire_boxes(wire):
    """Yield the layer and box of every segment and via enclosure of a routed net."""
    import odb

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                continue
            x, y = shape.getViaXY()
            yield from via_boxes(shape.getTechVia() or shape.getVia(), x, y)


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def describe(path, edit=None):
    """Read the database into plain figures: outline, macros, pins, keep-outs and the reserved layer."""
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    if edit:
        runpy.run_path(edit, init_globals={"block": block, "tech": tech})

    def um(value):
        return round(block.dbuToMicrons(value), 4)

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    rows = list(block.getRows())
    site = rows[0].getSite()
    found = {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "site": [um(site.getWidth()), um(site.getHeight())],
        "cell_area": 0.0,
        "macro_area": 0.0,
        "macros": [],
        "cells": [],
        "rows": [box(row.getBBox()) for row in rows],
        "blockages": [box(blockage.getBBox()) for blockage in block.getBlockages()],
        "legalized": True,
        "pins": [],
        "signal_layers": [],
    }

    for inst in block.getInsts():
        master = inst.getMaster()
        outline = box(inst.getBBox())
        area = (outline[2] - outline[0]) * (outline[3] - outline[1])
        if master.isBlock():
            found["macro_area"] += area
            width, height = master.getWidth(), master.getHeight()
            edges = set()
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for shape in mpin.getGeometry():
                        if shape.xMin() == 0:
                            edges.add(TURN[inst.getOrient()]["west"])
                        elif shape.xMax() == width:
                            edges.add(TURN[inst.getOrient()]["east"])
                        elif shape.yMin() == 0:
                            edges.add(TURN[inst.getOrient()]["south"])
                        elif shape.yMax() == height:
                            edges.add(TURN[inst.getOrient()]["north"])
                        else:
                            edges.add("inside")
            halo = inst.getHalo()
            found["macros"].append({
                "name": inst.getName(),
                "master": master.getName(),
                "box": outline,
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "halo": [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())] if halo else None,
                "pin_edges": sorted(edges),
            })
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            found["cell_area"] += area
            if inst.isPlaced():
                found["cells"].append([inst.getName()] + outline)
                column = (inst.getLocation()[0] - block.getCoreArea().xMin()) / site.getWidth()
                row = (inst.getLocation()[1] - block.getCoreArea().yMin()) / site.getHeight()
                if column != int(column) or row != int(row):
                    found["legalized"] = False

    setup = settings.load("common", "floorplan")
    layer = tech.findLayer(setup["reserved_layer"])
    top_signal = tech.findLayer(setup["max_signal_layer"]).getRoutingLevel()
    layers = set()
    shapes = []
    found["upper"] = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(shape.getTechLayer().getName(), box(shape)) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        found["pins"].append({"name": bterm.getName(), "shapes": boxes})
        layers.update(layer for layer, _ in boxes)

    # routed signal wires and vias, of which only the reserved layer's shapes are kept
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape_layer, (x0, y0, x1, y1) in wire_boxes(net.getWire()):
            if shape_layer.getType() != "ROUTING":
                continue
            layers.add(shape_layer.getName())
            if shape_layer == layer:
                shapes.append([f"signal net {net.getName()}", um(x0), um(y0), um(x1), um(y1)])
    found["signal_layers"] = sorted(layers)
    recorded = odb.dbDoubleProperty_find(block, "floorplan_cell_area_um2")
    found["floorplan_cell_area"] = recorded.getValue() if recorded else None

    grid = block.findTrackGrid(layer)
    tracks = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
    reserved = [um(tracks[index]) for index in range(setup["reserved_phase"], len(tracks), setup["reserved_every"])]
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    x, y = wire.getViaXY()
                    boxes = via_boxes(wire.getTechVia() or wire.getBlockVia(), x, y)
                else:
                    boxes = [(wire.getTechLayer(), (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))]
                for shape_layer, (x0, y0, x1, y1) in boxes:
                    if shape_layer == layer:
                        shapes.append([f"{'supply' if supply else 'signal'} net {net.getName()}", um(x0), um(y0), um(x1), um(y1)])
                    if not supply and shape_layer.getType() == "ROUTING" and shape_layer.getRoutingLevel() > top_signal:
                        found["upper"].append([net.getName(), shape_layer.getName(), um(x0), um(y0), um(x1), um(y1)])
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer() == layer:
                    shapes.append([f"pin {bterm.getName()}"] + box(shape))
    found["reserved"] = {
        "layer": layer.getName(),
        "half_width": um(layer.getWidth() // 2),
        "tracks": reserved,
        "obstructions": [box(obstruction.getBBox()) for obstruction in block.getObstructions()
                         if obstruction.getBBox().getTechLayer() == layer],
        "shapes": shapes,
    }
    return found


def check(found, setup):
    faults = []
    die, core = found["die"], found["core"]
    site_width, row_height = found["site"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline, with the cell area that the floorplan was sized for
    if found.get("floorplan_cell_area") is None:
        faults.append("the database does not record its floorplan's cell area")
        found["floorplan_cell_area"] = found["cell_area"]
    utilization = (found["floorplan_cell_area"] + found["macro_area"]) / (core_width * core_height)
    if abs(utilization - setup["utilization"]) > 0.01:
        faults.append(f"utilization {utilization:.4f}, target {setup['utilization']}")
    frozen = setup.get("frozen_die") or []
    if frozen and (abs(die[2] - die[0] - frozen[0]) > EPSILON or abs(die[3] - die[1] - frozen[1]) > EPSILON):
        faults.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, frozen at {frozen[0]} x {frozen[1]} um")
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    if abs(aspect - setup["aspect"]) > 0.005:
        faults.append(f"outline aspect {aspect:.4f}, target {setup['aspect']}")
    now = (found["cell_area"] + found["macro_area"]) / (core_width * core_height)
    print(f"check_floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.4f}, "
          f"utilization {utilization:.4f} at floorplan, {now:.4f} now")

    # macros
    macros = found["macros"]
    if not macros:
        faults.append("no macro found")
    clearance = setup["edge_clearance"]
    halo = setup["macro_halo"]
    for macro in macros:
        name, (x0, y0, x1, y1) = macro["name"], macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is not fixed ({macro['status']})")
        if x0 < core[0] - EPSILON or y0 < core[1] - EPSILON or x1 > core[2] + EPSILON or y1 > core[3] + EPSILON:
            faults.append(f"{name} lies outside the core")
        if abs((x0 - core[0]) / site_width - round((x0 - core[0]) / site_width)) > 1e-3 or \
                abs((y0 - core[1]) / row_height - round((y0 - core[1]) / row_height)) > 1e-3:
            faults.append(f"{name} at {x0} {y0} is off the placement grid")
        for gap, edge in ((x0 - core[0], "west"), (core[2] - x1, "east"), (y0 - core[1], "south"), (core[3] - y1, "north")):
            if halo + EPSILON < gap < clearance - EPSILON:
                faults.append(f"{name} stands {gap:.3f} um from the core's {edge} edge, neither flush nor {clearance} um away")
        if macro["pin_edges"] != ["west"]:
            faults.append(f"{name} has pins on {macro['pin_edges']}, not on its west edge alone")
        if macro["halo"] is None or min(macro["halo"]) < halo - EPSILON:
            faults.append(f"{name} has a halo of {macro['halo']}, less than {halo} um")
        # pin channel: free space west of the pin edge, across the macro's height
        channel = x0 - core[0]
        for other in macros:
            ox0, oy0, ox1, oy1 = other["box"]
            if other is not macro and ox1 <= x0 + EPSILON and oy0 < y1 and oy1 > y0:
                channel = min(channel, x0 - ox1)
        if channel < setup["min_pin_channel"] - EPSILON:
            faults.append(f"{name} has a pin channel of {channel:.3f} um, less than {setup['min_pin_channel']}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON:
                faults.append(f"{first['name']} overlaps {second['name']}")

    # keep-outs
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        keepout = (x0 - halo + EPSILON, y0 - halo + EPSILON, x1 + halo - EPSILON, y1 + halo - EPSILON)
        for row in found["rows"]:
            if row[0] < keepout[2] and row[2] > keepout[0] and row[1] < keepout[3] and row[3] > keepout[1]:
                faults.append(f"a row at {row[:2]} enters the keep-out of {macro['name']}")
                break
        if not any(blockage[0] <= keepout[0] and blockage[1] <= keepout[1] and blockage[2] >= keepout[2] and blockage[3] >= keepout[3]
                   for blockage in found["blockages"]):
            faults.append(f"no placement blockage covers the keep-out of {macro['name']}")
        # a global placement overlaps freely, so cells are judged once they are legalized
        if not found["legalized"]:
            continue
        inside = [cell[0] for cell in found["cells"]
                  if cell[1] < keepout[2] and cell[3] > keepout[0] and cell[2] < keepout[3] and cell[4] > keepout[1]]
        if inside:
            faults.append(f"{len(inside)} cells in the keep-out of {macro['name']}, such as {inside[0]}")

    # pins
    if not found["pins"]:
        faults.append("no pin found")
    for pin in found["pins"]:
        rule = next((rule for rule in SIDES if rule[0].search(pin["name"])), None)
        if rule is None:
            faults.append(f"pin {pin['name']} belongs to no edge")
            continue
        _, side, layers = rule
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} is not placed")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            edge = {"west": x0 <= die[0] + EPSILON, "east": x1 >= die[2] - EPSILON,
                    "south": y0 <= die[1] + EPSILON, "north": y1 >= die[3] - EPSILON}
            if not edge[side] or sum(edge.values()) != 1:
                faults.append(f"pin {pin['name']} is not on the {side} edge alone ({x0} {y0})")
            if layer not in layers:
                faults.append(f"pin {pin['name']} is on {layer}, not on {' or '.join(sorted(layers))}")

    # routing layers
    allowed = set(setup["signal_layers"])
    if setup["max_signal_layer"] != "M7" or not allowed <= {f"M{index}" for index in range(1, 8)}:
        faults.append(f"signal layers set to {setup['signal_layers']} up to {setup['max_signal_layer']}, not M1 to M7")
    for layer in found["signal_layers"]:
        if layer not in allowed:
            faults.append(f"a signal shape lies on {layer}")
    upper = found.get("upper", [])
    if upper:
        name, layer = upper[0][:2]
        faults.append(f"signal nets have special wires above {setup['max_signal_layer']} ({len(upper)} shapes), "
                      f"such as net {name} on {layer}, where only power may be")

    # reserved tracks
    reserved = found["reserved"]
    if not reserved["tracks"]:
        faults.append(f"no reserved {reserved['layer']} track")
    half = reserved["half_width"]
    blocked = {round((box[0] + box[2]) / 2, 4) for box in reserved["obstructions"]
               if box[1] <= die[1] + EPSILON and box[3] >= die[3] - EPSILON and abs(box[2] - box[0] - 2 * half) < EPSILON}
    missing = [track for track in reserved["tracks"] if round(track, 4) not in blocked]
    if missing:
        faults.append(f"{len(missing)} reserved {reserved['layer']} tracks are not blocked, such as x = {missing[0]}")
    tracks = sorted(reserved["tracks"])
    intruders = []
    for name, x0, y0, x1, y1 in reserved["shapes"]:
        index = bisect.bisect_left(tracks, x0 - half + EPSILON)
        if index < len(tracks) and tracks[index] - half < x1 - EPSILON:
            intruders.append((name, tracks[index], y0, y1))
    if intruders:
        name, track, y0, y1 = intruders[0]
        more = f", one of {len(intruders)} shapes on reserved tracks" if len(intruders) > 1 else ""
        faults.append(f"{name} has a {reserved['layer']} shape on the reserved track at x = {track} "
                      f"from y = {y0} to {y1}{more}")
    if not found["legalized"]:
        print("check_floorplan: cells are not legalized yet, so keep-outs are judged by rows and blockages")
    print(f"check_floorplan: {len(macros)} macros, {len(found['pins'])} pins, {len(reserved['tracks'])} reserved tracks, "
          f"{len(reserved['shapes'])} {reserved['layer']} shapes of the block")
    return faults


def compare(found, placed):
    """Macros and pins of a later database against the placed one."""
    faults = []
    before = {macro["name"]: macro for macro in placed["macros"]}
    for macro in found["macros"]:
        old = before.pop(macro["name"], None)
        if old is None:
            faults.append(f"{macro['name']} was not in the placed database")
        elif old["box"] != macro["box"] or old["orient"] != macro["orient"]:
            faults.append(f"{macro['name']} moved since placement, from {old['box']} {old['orient']} "
                          f"to {macro['box']} {macro['orient']}")
    faults.extend(f"{name} of the placed database is missing" for name in before)
    def shapes(pin):
        return sorted(json.dumps(shape) for shape in pin["shapes"])

    pins = {pin["name"]: shapes(pin) for pin in placed["pins"]}
    changed = [pin["name"] for pin in found["pins"] if pins.pop(pin["name"], None) != shapes(pin)]
    if changed:
        faults.append(f"{len(changed)} of {len(found['pins'])} pins changed since placement, such as {changed[0]}")
    if pins:
        faults.append(f"{len(pins)} pins of the placed database are missing, such as {next(iter(pins))}")
    print("check_floorplan: macros and pins compared with the placed database")
    return faults


def load(path, edit=None):
    if path.endswith(".json"):
        with open(path) as handle:
            return json.load(handle)
    return describe(path, edit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?")
    parser.add_argument("--case", help="a description in JSON in place of a database")
    parser.add_argument("--edit", help="a Python file that changes the database after it is read")
    parser.add_argument("--placed", help="the placed database (or its description), whose macros and pins must stay")
    parser.add_argument("--describe", help="write the description taken from the database")
    args = parser.parse_args()
    if args.case:
        found = load(args.case)
    elif args.database:
        found = load(args.database, args.edit)
    else:
        sys.exit("check_floorplan: name a database or a case")
    if args.describe:
        with open(args.describe, "w") as handle:
            json.dump(found, handle)

    # a case may stand for a later state of the settings, such as a frozen die
    setup = settings.load("common", "floorplan")
    setup.update(found.get("settings", {}))
    faults = check(found, setup)
    if args.placed:
        faults += compare(found, load(args.placed))
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL could not run: {error!r}")
        sys.exit(1)
