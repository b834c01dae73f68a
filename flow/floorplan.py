import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

flow = os.path.dirname(os.path.abspath(__file__))
out = os.environ["FLOW_OUT"]
setup = settings.load("common", "floorplan")

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_1_scan.odb")
block = design.getBlock()
db = design.getDb()
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")


def um(value):
    return block.dbuToMicrons(value)


def dbu(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, grid):
    return round(value / grid) * grid


# outline from the netlist's area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

margin = setup["core_margin"]
aspect = setup["aspect"]
core_area = (cell_area + macro_area) / setup["utilization"]
# (W - 2m) (aspect W - 2m) = core area
a = aspect
b = -2 * margin * (1 + aspect)
c = 4 * margin * margin - core_area
die_width = snap((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a), setup["die_grid_x"])
die_height = snap(aspect * die_width, setup["die_grid_y"])
if setup["frozen_die"]:
    print(f"floorplan: the netlist would give a die of {die_width:.3f} x {die_height:.3f} um")
    die_width, die_height = setup["frozen_die"]
core = (margin, margin, die_width - margin, die_height - margin)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

design.evalTclString(
    f"initialize_floorplan -site {site.getName()} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
design.evalTclString(f"source {flow}/platform.tcl")
design.evalTclString("source $platform_dir/openRoad/make_tracks.tcl")

outline = {
    "die_um": [0.0, 0.0, die_width, die_height],
    "core_um": list(core),
    "cell_area_um2": round(cell_area, 2),
    "macro_area_um2": round(macro_area, 2),
    "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
    "aspect": round(die_height / die_width, 4),
}
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {outline['utilization']:.4f}, aspect {outline['aspect']:.4f}")

# macros
site_width = um(site.getWidth())
row_height = um(site.getHeight())
pin_track = 0.048


def macro_y(relative, direction=0):
    """Row grid from the core's south edge, and the M4 track grid for the macro pins.
    The nearest such place, or the nearest below (direction -1) or above (+1)."""
    rows = {0: round, -1: math.floor, 1: math.ceil}[direction](relative / row_height - 1e-9 * direction)
    for step in range(64):
        for candidate in {0: [rows + step, rows - step], -1: [rows - step], 1: [rows + step]}[direction]:
            y = core[1] + candidate * row_height
            if abs(y / pin_track - round(y / pin_track)) < 1e-6:
                return y
    raise RuntimeError("no row meets the pin track grid")


def macro_x(relative):
    return core[0] + snap(relative, site_width)


wrapper = re.compile(r"^(u_\w+)[./]u_ram$")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = wrapper.match(inst.getName())
        if not match:
            sys.exit(f"floorplan: macro {inst.getName()} is not inside a wrapper")
        macros[match.group(1)] = inst

expected = {
    "u_rdbuf_lo": "fakeram7_64x256",
    "u_rdbuf_hi": "fakeram7_64x256",
    "u_wrbuf_lo": "fakeram7_64x256",
    "u_wrbuf_hi": "fakeram7_64x256",
    "u_rdpay": "fakeram7_64x28",
    "u_wrpay": "fakeram7_64x28",
    "u_snpq": "fakeram_32x46",
}
for name, master in expected.items():
    if name not in macros or macros[name].getMaster().getName() != master:
        sys.exit(f"floorplan: no {master} named {name}")


def size(name):
    master = macros[name].getMaster()
    return um(master.getWidth()), um(master.getHeight())


# data buffers in two columns, pin edges west
buffer_width, buffer_height = size("u_rdbuf_lo")
read_x = macro_x(setup["read_column_x"])
write_x = macro_x(setup["read_column_x"] + buffer_width + setup["column_channel"])
column_y = macro_y(setup["column_y"])
upper_y = macro_y(column_y - core[1] + buffer_height, 1)
places = {
    "u_rdbuf_lo": (read_x, column_y),
    "u_rdbuf_hi": (read_x, upper_y),
    "u_wrbuf_lo": (write_x, column_y),
    "u_wrbuf_hi": (write_x, upper_y),
}

# payloads and snoop queue flush with the north edge
payload_width, payload_height = size("u_rdpay")
queue_width, queue_height = size("u_snpq")
places["u_rdpay"] = (read_x, macro_y(core_height - payload_height, -1))
places["u_snpq"] = (
    macro_x(read_x - core[0] + payload_width + setup["north_macro_gap"]),
    macro_y(core_height - queue_height, -1),
)
places["u_wrpay"] = (write_x, macro_y(core_height - payload_height, -1))

# The placer ignores halos, so each macro's keep-out is also a placement blockage.
halo = dbu(setup["macro_halo"])
for name, (x, y) in places.items():
    inst = macros[name]
    inst.setOrient("R0")
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    print(f"floorplan: {inst.getName()} {inst.getMaster().getName()} at {x:.3f} {y:.3f} R0")
outline["macros"] = {macros[name].getName(): [round(x, 3), round(y, 3)] for name, (x, y) in places.items()}

# rows, taps and end caps
design.evalTclString(
    f"tapcell -distance {setup['tap_distance']} -tapcell_master {setup['tap_cell']} -endcap_master {setup['tap_cell']} "
    f"-halo_width_x {setup['macro_halo']} -halo_width_y {setup['macro_halo']}"
)


# pins
def bit(bterm):
    match = re.search(r"\[(\d+)\]$", bterm.getName())
    return int(match.group(1)) if match else 0


def ports(*patterns):
    found = []
    for pattern in patterns:
        regex = re.compile(pattern)
        group = [bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and regex.fullmatch(re.sub(r"\[\d+\]$", "", bterm.getName()))]
        found += sorted(group, key=bit)
    return found


def interleave(first, second):
    merged = []
    for index in range(max(len(first), len(second))):
        merged += first[index:index + 1] + second[index:index + 1]
    return merged


placed = {}


def place(bterms, edge, start, end, layers):
    """Spread the ports evenly between start and end along an edge, in order, rotating over the layers."""
    step = (end - start) / len(bterms)
    depth = setup["pin_depth"]
    for index, bterm in enumerate(bterms):
        name = bterm.getName()
        if name in placed:
            sys.exit(f"floorplan: pin {name} placed twice")
        layer = layers[index % len(layers)]
        width = um(db.getTech().findLayer(layer).getWidth())
        along = start + step * (index + 0.5)
        if edge == "west":
            location, size_xy = (depth / 2, along), (depth, width)
        elif edge == "east":
            location, size_xy = (die_width - depth / 2, along), (depth, width)
        else:
            location, size_xy = (along, depth / 2), (width, depth)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
            f"-pin_size {{{size_xy[0]:.4f} {size_xy[1]:.4f}}} -force_to_die_boundary -placed_status"
        )
        placed[name] = edge


column_bottom = column_y
column_top = column_y + 2 * buffer_height

# west: host requests below the columns, line data beside them, the rest in the north band
west = setup["west_layers"]
place(ports(r"host_req_valid", r"host_req_ready", r"host_req_opcode", r"host_req_addr", r"host_req_tag"),
      "west", core[1], column_bottom, west)
place(interleave(ports(r"host_wdata_data"), ports(r"host_rsp_data")), "west", column_bottom, column_top, west)
place(ports(r"host_wdata_valid", r"host_wdata_ready", r"host_rsp_ready", r"host_rsp_valid", r"host_rsp_tag",
            r"host_rsp_status", r"host_rsp_cmp_valid", r"host_rsp_cmp_tag", r"host_rsp_cmp_status",
            r"host_bisnp_valid", r"host_bisnp_ready", r"host_bisnp_addr", r"host_bisnp_bitag",
            r"host_birsp_valid", r"host_birsp_ready", r"host_birsp_bitag", r"host_birsp_opcode"),
      "west", column_top, core[3], west)

# east: fabric data beside the columns, headers and handshakes in the north band
east = setup["east_layers"]
place(interleave(ports(r"fab_rx_data"), ports(r"fab_tx_data")), "east", column_bottom, column_top, east)
place(ports(r"fab_tx_valid", r"fab_tx_ready", r"fab_tx_hdr_valid", r"fab_tx_hdr", r"fab_tx_data_valid",
            r"fab_rx_valid", r"fab_rx_ready", r"fab_rx_hdr_valid", r"fab_rx_hdr", r"fab_rx_data_valid"),
      "east", column_top, core[3], east)

# south: register port, clocks, resets and test, clocks near the middle
place(ports(r"scan_in", r"reg_req", r"reg_write", r"reg_addr", r"reg_wdata",
            r"rst_reg_n", r"clk_reg", r"clk_core", r"rst_core_n", r"scan_en", r"test_mode",
            r"reg_ack", r"reg_rdata", r"scan_out"),
      "south", core[0], core[2], setup["south_layers"])

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and bterm.getName() not in placed]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} pins have no place, such as {unplaced[:5]}")

# the later stages carry the floorplan's own figures
odb.dbDoubleProperty_create(block, "floorplan_cell_area_um2", cell_area)

with open(f"{out}/2_outline.json", "w") as handle:
    json.dump(outline, handle, indent=1)
design.writeDb(f"{out}/2_2_outline.odb")
