import argparse
import math
import os
import re
import sys

import odb

# SIZES (um)
KEEPOUT = 250.0           # south-west corner of the core
CHANNEL = 80.0            # between the outer and the inner macro rows
EAST_LOGIC = 300.0        # packer strip east of the chroma pairs
HALO = 5.0                # hard halo around every macro
PIN_STRIP = 20.0          # low-density strip along each macro pin edge
PIN_STRIP_DENSITY = 40.0  # percent
CAPTURE_DEPTH = 30.0      # band in front of the pins for the capture register
CHANNEL_DENSITY = 50.0    # percent, in the outer rows' channel
# Gaps between the macros of each inner row. Over a macro only Metal5 and
# TopMetal1 are free, so without them every outer-row net that reaches the
# spine crosses an inner row on TopMetal1 (run 17: 9,169 of 9,915 router
# violations over the inner rows). A gap of 100 um gives about 400 free tracks
# on Metal2 and Metal4 together.
INNER_GAP = 100.0
INNER_GAP_DENSITY = 30.0  # percent, in the gaps

# SUPPLY (um)
BAR_WIDTH = 20.0          # TopMetal1 bars along the north and south edges
BAR_GAP = 4.0             # between the VSS and VDD bars
EDGE_GAP = 2.0            # bar to die edge
LANDING_GAP = 14.0        # core edge to the inner bar, room for the jumpers
MARGIN_NS = EDGE_GAP + 2 * BAR_WIDTH + BAR_GAP + LANDING_GAP
STRAP_WIDTH = 4.0         # TopMetal1 straps over the core
STRAP_PITCH = 150.0       # per net
STRAP_KEEP = 2            # over an inner row only every second strap pair stays
RAIL_BAR_WIDTH = 4.0      # Metal5 bars across the core, on a rail of their net
RAIL_BAR_PITCH = 100.0    # per net
PIN_LENGTH = 20.0         # supply pin squares on the bars

# Macro rows by name. Each half has an inner row that faces the spine and an
# outer row at its edge of the core that faces its own channel.
INNER_ROW = [r"u_mem_win_h{h}_b0\b", r"u_mem_win_h{h}_b1\b", r"u_mem_win_h{h}_b2\b"]
OUTER_ROW = [r"u_mem_luma_h{h}_r0\b", r"u_mem_luma_h{h}_r1\b", r"u_mem_gain_h{h}\b"]
CHROMA = [r"u_mem_chroma_h{h}_0\b", r"u_mem_chroma_h{h}_1\b"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def environment_number(name):
    value = os.environ.get(name, "").strip()
    return float(value) if value else None


class Grid:
    """Rounding to the placement site, the rows and the manufacturing grid."""

    def __init__(self, db, block):
        tech = db.getTech()
        self.dbu = tech.getDbUnitsPerMicron()
        self.manufacturing = tech.getManufacturingGrid() / self.dbu if tech.hasManufacturingGrid() else 0.005
        site = None
        for lib in db.getLibs():
            for candidate in lib.getSites():
                if candidate.getName() == os.environ.get("PLACE_SITE", "CoreSite"):
                    site = candidate
        if site is None:
            sys.exit("floorplan.py: placement site not found")
        self.site_width = site.getWidth() / self.dbu
        self.row_height = site.getHeight() / self.dbu

    def snap(self, value, step, up=False):
        count = value / step
        count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
        return round(count * step, 4)

    def fine(self, value):
        return self.snap(value, self.manufacturing)


class Macro:
    def __init__(self, inst, dbu):
        master = inst.getMaster()
        self.name = inst.getName()
        self.master = master.getName()
        self.width = master.getWidth() / dbu
        self.height = master.getHeight() / dbu
        self.pin_edge = self.find_pin_edge(master, dbu)
        self.orient = None
        self.x = None
        self.y = None

    def find_pin_edge(self, master, dbu):
        # Signal pins lie along one long edge; which one decides the orientation.
        edges = {"bottom": 0, "top": 0, "left": 0, "right": 0}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                box = mpin.getBBox()
                edges["bottom"] += box.yMin() == 0
                edges["top"] += box.yMax() == master.getHeight()
                edges["left"] += box.xMin() == 0
                edges["right"] += box.xMax() == master.getWidth()
        edge = max(edges, key=edges.get)
        if edges[edge] == 0 or edge not in ("bottom", "top"):
            sys.exit(f"floorplan.py: {master.getName()} has no signal pins on a long edge")
        return edge

    def orientation_facing(self, direction):
        # R0 keeps the LEF's pin edge, MX flips it about the x axis.
        if direction == "south":
            return "R0" if self.pin_edge == "bottom" else "MX"
        return "MX" if self.pin_edge == "bottom" else "R0"

    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)


def find_macros(block, dbu):
    macros = [Macro(inst, dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 16:
        sys.exit(f"floorplan.py: expected 16 macros, found {len(macros)}")
    return macros


def take(macros, pattern):
    found = [macro for macro in macros if re.search(pattern, macro.name)]
    if len(found) != 1:
        sys.exit(f"floorplan.py: {len(found)} macros match {pattern}")
    return found[0]


def standard_cell_area(block, dbu):
    # ABC's buffers are stripped at the floorplan, so they are not counted.
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith("sg13g2_buf_"):
            area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


def size_core(block, grid, macros):
    width = environment_number("CORE_WIDTH")
    height = environment_number("CORE_HEIGHT")
    macro_area = sum(macro.width * macro.height for macro in macros)
    if width is None or height is None:
        # Utilisation is cell and macro area over the core less the keep-out.
        target = environment_number("TARGET_UTILISATION") or 52.0
        cells = environment_number("CELL_AREA_UM2")
        if cells is None:
            growth = 1.2  # clock tree and repair on top of synthesis
            cells = standard_cell_area(block, grid.dbu) * growth
        area = (cells + macro_area) / (target / 100.0) + KEEPOUT * KEEPOUT
        height = math.sqrt(area / 2.0)
        width = 2.0 * height
        print(f"floorplan.py: core sized for {target:.0f}% from {cells:.0f} um2 of cells")
    width = grid.snap(width, grid.site_width, up=True)
    height = grid.snap(height, grid.row_height, up=True)
    return width, height, macro_area


def place_rows(macros, core, grid):
    lx, ly, ux, uy = core
    width = ux - lx
    placed = []
    for half, field in ((0, "north"), (1, "south")):
        inner = [take(macros, pattern.format(h=half)) for pattern in INNER_ROW]
        outer = [take(macros, pattern.format(h=half)) for pattern in OUTER_ROW]
        for row, gap in ((inner, INNER_GAP), (outer, 0.0)):
            row_width = sum(macro.width for macro in row) + gap * (len(row) - 1)
            start = lx + (width - row_width) / 2.0
            if field == "south":
                start = max(start, lx + KEEPOUT + HALO)
            x = lx + grid.snap(start - lx, grid.site_width, up=True)
            for macro in row:
                macro.x = x
                if gap:
                    x = lx + grid.snap(x + macro.width + gap - lx, grid.site_width, up=True)
                else:
                    x = grid.fine(x + macro.width)
        inner_height = max(macro.height for macro in inner)
        outer_height = max(macro.height for macro in outer)
        if field == "north":
            for macro in outer:
                macro.orient = macro.orientation_facing("south")
                macro.y = grid.fine(uy - macro.height)
            inner_top = uy - outer_height - CHANNEL
            for macro in inner:
                macro.orient = macro.orientation_facing("south")
                macro.y = ly + grid.snap(inner_top - macro.height - ly, grid.row_height)
        else:
            for macro in outer:
                macro.orient = macro.orientation_facing("north")
                macro.y = ly
            inner_bottom = ly + outer_height + CHANNEL
            for macro in inner:
                macro.orient = macro.orientation_facing("north")
                macro.y = ly + grid.snap(inner_bottom - ly, grid.row_height, up=True)
        placed += inner + outer
    return placed


def place_chroma(macros, core, grid, spine):
    lx, ly, ux, uy = core
    spine_bottom, spine_top = spine
    pairs = []
    for half in (0, 1):
        upper, lower = [take(macros, pattern.format(h=half)) for pattern in CHROMA]
        pairs.append((upper, lower))
    pair_height = max(upper.height + lower.height for upper, lower in pairs)
    gap = (spine_top - spine_bottom - len(pairs) * pair_height) / (len(pairs) + 1)
    if gap < 2 * PIN_STRIP:
        sys.exit("floorplan.py: the spine is too low for the chroma pairs")
    # Two back-to-back pairs, half 0 above half 1, pins facing out.
    for index, (upper, lower) in enumerate(pairs):
        top = spine_top - gap - index * (pair_height + gap)
        lower.y = ly + grid.snap(top - pair_height - ly, grid.row_height)
        upper.y = grid.fine(lower.y + lower.height)
        for macro in (upper, lower):
            macro.x = lx + grid.snap(ux - EAST_LOGIC - macro.width - lx, grid.site_width)
        upper.orient = upper.orientation_facing("north")
        lower.orient = lower.orientation_facing("south")
    return [macro for pair in pairs for macro in pair]


def pin_side(macro):
    # The edge that carries the pins once the macro is oriented.
    flipped = macro.orient == "MX"
    if macro.pin_edge == "bottom":
        return "top" if flipped else "bottom"
    return "bottom" if flipped else "top"


def blockages(macros, core):
    lx, ly, ux, uy = core
    partial = []
    for macro in macros:
        x1, y1, x2, y2 = macro.box()
        if pin_side(macro) == "bottom":
            strip = (x1, max(ly, y1 - HALO - PIN_STRIP), x2, y1 - HALO)
        else:
            strip = (x1, y2 + HALO, x2, min(uy, y2 + HALO + PIN_STRIP))
        partial.append(strip + (PIN_STRIP_DENSITY,))
    return partial


def capture_bands(macros):
    # The wrapper's capture register sits in a band in front of its macro's
    # pins, beyond the halo.
    bands = []
    for macro in macros:
        x1, y1, x2, y2 = macro.box()
        wrapper = macro.name.split(".")[0]
        if pin_side(macro) == "bottom":
            bands.append((wrapper, x1, y1 - HALO - CAPTURE_DEPTH, x2, y1 - HALO))
        else:
            bands.append((wrapper, x1, y2 + HALO, x2, y2 + HALO + CAPTURE_DEPTH))
    return bands


def inner_gaps(inner):
    # The gaps between neighbouring macros of an inner row, halo to halo.
    found = []
    row = sorted(inner, key=lambda macro: macro.x)
    for left, right in zip(row, row[1:]):
        y1 = min(left.y, right.y) - HALO
        y2 = max(left.y + left.height, right.y + right.height) + HALO
        found.append((left.x + left.width + HALO, y1, right.x - HALO, y2, INNER_GAP_DENSITY))
    return found


def channels(rows):
    # The band between the outer and inner rows of each field.
    found = []
    for outer, inner in rows:
        x1 = min(macro.x for macro in outer + inner)
        x2 = max(macro.x + macro.width for macro in outer + inner)
        if outer[0].y > inner[0].y:
            y1 = max(macro.y + macro.height for macro in inner) + HALO + PIN_STRIP
            y2 = min(macro.y for macro in outer) - HALO - PIN_STRIP
        else:
            y1 = max(macro.y + macro.height for macro in outer) + HALO + PIN_STRIP
            y2 = min(macro.y for macro in inner) - HALO - PIN_STRIP
        found.append((x1, y1, x2, y2, CHANNEL_DENSITY))
    return found


def supply(die, core, keepout, inner_rows, grid):
    width, height = die
    lx, ly, ux, uy = core
    bars = []
    pins = []

    # North and south bars, VSS next to the core and VDD outside it. The
    # south bars stop east of the keep-out.
    north_vss = (lx, uy + LANDING_GAP, width - EDGE_GAP - BAR_WIDTH - BAR_GAP, uy + LANDING_GAP + BAR_WIDTH)
    north_vdd = (lx, height - EDGE_GAP - BAR_WIDTH, width - EDGE_GAP, height - EDGE_GAP)
    south_start = keepout[2] + HALO
    south_vss = (south_start, ly - LANDING_GAP - BAR_WIDTH, north_vss[2], ly - LANDING_GAP)
    south_vdd = (south_start, EDGE_GAP, width - EDGE_GAP, EDGE_GAP + BAR_WIDTH)

    # East straps, VDD at the edge and VSS inside it, joining the bars.
    east_vdd = (width - EDGE_GAP - BAR_WIDTH, south_vdd[1], width - EDGE_GAP, north_vdd[3])
    east_vss = (north_vss[2] - BAR_WIDTH, south_vss[1], north_vss[2], north_vss[3])
    for side, net, box in (("north", "VSS", north_vss), ("north", "VDD", north_vdd), ("south", "VSS", south_vss),
                           ("south", "VDD", south_vdd), ("east", "VDD", east_vdd), ("east", "VSS", east_vss)):
        bars.append((side, net, tuple(grid.fine(value) for value in box)))

    # Five taps a rail: W/4 and 3W/4 on the north and south bars, H/2 east.
    for net, north, south, east in (("VDD", north_vdd, south_vdd, east_vdd), ("VSS", north_vss, south_vss, east_vss)):
        for x in (width / 4.0, 3.0 * width / 4.0):
            for bar in (north, south):
                pins.append((net, grid.fine(x - PIN_LENGTH / 2), bar[1], grid.fine(x + PIN_LENGTH / 2), bar[3]))
        pins.append((net, east[0], grid.fine(height / 2 - PIN_LENGTH / 2), east[2], grid.fine(height / 2 + PIN_LENGTH / 2)))

    # TopMetal1 straps: VDD at the offset, VSS half a pitch on. Over each inner
    # row only every STRAP_KEEP-th pair crosses; the rest of the row is left
    # to the clock trunk and the outer rows' buses. Each strap's via stacks
    # down to the rails block the vertical routing layers beneath it, so the
    # straps are few and narrow.
    offset = STRAP_PITCH / 4.0
    count = int((ux - lx - offset) // STRAP_PITCH) + 1
    bands = []
    for x1, y1, x2, y2 in inner_rows:
        for index in range(count):
            if index % STRAP_KEEP == 0:
                continue
            vdd = lx + offset + index * STRAP_PITCH
            vss = vdd + STRAP_PITCH / 2.0
            left = vdd - STRAP_WIDTH / 2.0 - 2.0
            right = vss + STRAP_WIDTH / 2.0 + 2.0
            if right < x1 or left > x2:
                continue
            bands.append(tuple(grid.fine(value) for value in (left, y1 - HALO, right, y2 + HALO)))
    return bars, pins, bands, offset


def tcl_list(values):
    return "{" + " ".join(tcl_item(value) for value in values) + "}"


def tcl_item(value):
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    grid = Grid(db, block)
    macros = find_macros(block, grid.dbu)

    core_width, core_height, macro_area = size_core(block, grid, macros)
    # Rows are laid from the die origin, so the core starts on a row.
    margin_ns = grid.snap(MARGIN_NS, grid.row_height, up=True)
    # The die keeps the core's 2:1 aspect, so the east and west margins are
    # twice the north and south ones, and the east margin holds the straps.
    die_height = grid.fine(core_height + 2 * margin_ns)
    die_width = grid.fine(2 * die_height)
    margin_west = grid.snap((die_width - core_width) / 2.0, grid.site_width)
    core = (margin_west, margin_ns, grid.fine(margin_west + core_width), grid.fine(margin_ns + core_height))
    lx, ly, ux, uy = core
    keepout = (lx, ly, lx + KEEPOUT, ly + KEEPOUT)
    if die_width - core[2] < EDGE_GAP + 2 * BAR_WIDTH + BAR_GAP + LANDING_GAP:
        sys.exit("floorplan.py: east margin too small for the straps")

    rows = place_rows(macros, core, grid)
    inner = {half: [macro for macro in rows if re.search(fr"u_mem_win_h{half}_", macro.name)] for half in (0, 1)}
    outer = {half: [macro for macro in rows if re.search(fr"u_mem_(luma|gain)_h{half}", macro.name)] for half in (0, 1)}
    spine = (max(macro.y + macro.height for macro in inner[1]), min(macro.y for macro in inner[0]))
    chroma = place_chroma(macros, core, grid, spine)
    placed = rows + chroma

    partial = blockages(placed, core) + channels([(outer[0], inner[0]), (outer[1], inner[1])])
    partial += inner_gaps(inner[0]) + inner_gaps(inner[1])
    inner_rows = []
    for half in (0, 1):
        inner_rows.append((min(m.x for m in inner[half]), min(m.y for m in inner[half]),
                           max(m.x + m.width for m in inner[half]), max(m.y + m.height for m in inner[half])))
    bars, pins, bands, strap_offset = supply((die_width, die_height), core, keepout, inner_rows, grid)

    with open(arguments.out, "w") as plan:
        plan.write("# Generated by flow/floorplan.py from the synthesised database; do not edit.\n")
        plan.write(f"set ::env(DIE_AREA) {tcl_list((0.0, 0.0, die_width, die_height))}\n")
        plan.write(f"set ::env(CORE_AREA) {tcl_list(core)}\n")
        plan.write(f"set ::plan_keepout {tcl_list(keepout)}\n")
        plan.write(f"set ::plan_keepout_obstruction {tcl_list((0.0, 0.0, keepout[2], keepout[3]))}\n")
        plan.write(f"set ::plan_halo {tcl_item(HALO)}\n")
        plan.write("set ::plan_macros {\n")
        for macro in placed:
            plan.write(f"  {tcl_list((macro.name, macro.master, macro.orient, macro.x, macro.y))}\n")
        plan.write("}\n")
        plan.write("set ::plan_partial_blockages {\n")
        for box in partial:
            plan.write(f"  {tcl_list(tuple(grid.fine(value) for value in box[:4]) + (box[4],))}\n")
        plan.write("}\n")
        plan.write("set ::plan_supply_bars {\n")
        for side, net, box in bars:
            plan.write(f"  {tcl_list((side, net) + box)}\n")
        plan.write("}\n")
        plan.write("set ::plan_supply_pins {\n")
        for pin in pins:
            plan.write(f"  {tcl_list(pin)}\n")
        plan.write("}\n")
        plan.write("set ::plan_capture_bands {\n")
        for band in capture_bands(placed):
            plan.write(f"  {tcl_list((band[0],) + tuple(grid.fine(value) for value in band[1:]))}\n")
        plan.write("}\n")
        plan.write(f"set ::plan_strap {tcl_list((STRAP_WIDTH, STRAP_PITCH, strap_offset))}\n")
        plan.write(f"set ::plan_rail_bars {tcl_list((RAIL_BAR_WIDTH, RAIL_BAR_PITCH))}\n")
        plan.write("set ::plan_strap_bands {\n")
        for band in bands:
            plan.write(f"  {tcl_list(band)}\n")
        plan.write("}\n")

    cells = standard_cell_area(block, grid.dbu)
    usable = core_width * core_height - KEEPOUT * KEEPOUT
    print(f"floorplan.py: die {die_width} x {die_height} um, core {core_width} x {core_height} um")
    print(f"floorplan.py: macros {macro_area:.0f} um2, synthesised cells without buffers {cells:.0f} um2, "
          f"utilisation at synthesis {100.0 * (cells + macro_area) / usable:.1f}%")


if __name__ == "__main__":
    main()
