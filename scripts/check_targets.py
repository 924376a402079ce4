#!/usr/bin/env python3
# Run under `openroad -python -exit scripts/check_targets.py -- ...`.

import argparse
import os
import re
import sys

import odb

KEEPOUT = 250.0
CHANNEL = 80.0
TARGET_UTILISATION = 52.0
CHAINS = 8
WEST = ["clk", "rst_n", "s_axis_*"]
EAST = ["m_axis_*"]
NORTH = ["ring_*", "jtag_*", "test_mode", "scan_*"]
NORTH_WEST = ["ring_clk", "ring_rst_n", "ring_in_*", "jtag_*", "test_mode", "scan_*"]
NORTH_EAST = ["ring_out_*"]
FILL_AND_DECAP = re.compile(r"sg13g2_(fill|decap)_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")


class Targets:
    def __init__(self, stage, pending):
        self.stage = stage
        self.pending = pending
        self.failed = 0
        self.open = 0
        self.seen = set()

    def result(self, name, passed, detail):
        listed = self.pending.get((name, self.stage))
        self.seen.add(name)
        if listed is not None and name == "utilisation" and self.stage == "routed":
            print(f"FAIL {name}: {detail}; listed as open, but the final database is held to the band with no open item")
            self.failed += 1
        elif passed and listed is not None:
            print(f"FAIL {name}: {detail}; passes, but is listed as open ({listed})")
            self.failed += 1
        elif not passed and listed is not None:
            print(f"OPEN {name}: {detail}; listed as open ({listed})")
            self.open += 1
        else:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            self.failed += not passed

    def unknown_rows(self, names):
        for (name, stage), listed in sorted(self.pending.items()):
            if name not in names or (stage == self.stage and name not in self.seen):
                print(f"FAIL open item: names no target ({listed})")
                self.failed += 1

    def check(self, name, function, *arguments):
        # A target that cannot be evaluated fails.
        try:
            passed, detail = function(*arguments)
        except Exception as error:  # noqa: BLE001
            passed, detail = False, f"not evaluated ({type(error).__name__}: {error})"
        self.result(name, passed, detail)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--freeze", action="store_true", help="hold utilisation to its target")
    parser.add_argument("--stitched", action="store_true", help="require the scan chains")
    parser.add_argument("--pending", help="open items (signoff/pending): rows 'check-targets TARGET, STAGE database: reason'")
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    return parser.parse_args(arguments)


OPEN_ITEM = re.compile(r"(?P<target>[a-z][a-z -]*?), (?P<stage>placed|tree|routed) database: \S")


def pending_rows(path):
    # Open items are rows under the key check-targets whose reason starts
    # with the target and the database's stage. An own row keyed with a colon
    # has the form of a sign-off row and is refused, as is a reason that does
    # not name a target and a stage.
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            fields = line.split(maxsplit=1)
            if not fields or not fields[0].startswith("check-targets"):
                continue
            if fields[0] != "check-targets":
                raise SystemExit(f"FAIL open item: key {fields[0]} is not check-targets\nCHECK TARGETS FAIL")
            reason = fields[1].strip() if len(fields) > 1 else ""
            match = OPEN_ITEM.match(reason)
            if match is None:
                raise SystemExit(f"FAIL open item: names no target and stage ({reason or 'no reason'})\n"
                                 "CHECK TARGETS FAIL")
            key = (match.group("target"), match.group("stage"))
            if key in rows:
                raise SystemExit(f"FAIL open item: {key[0]}, {key[1]} database listed twice\nCHECK TARGETS FAIL")
            rows[key] = f"check-targets {key[0]}, {key[1]} database"
    return rows


def stage_of(block):
    # Routed once any signal net has a wire, tree once the clock tree's buffers are in
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            return "routed"
    if any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
        return "tree"
    return "placed"


def flow_setting(config, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*\??=\s*(.*?)\s*$")
    with open(config) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                return found.group(1)
    raise KeyError(f"{name} not set in {config}")


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def port_name(bterm):
    return re.sub(r"\[\d+\]$", "", bterm.getName())


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.tech.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        x1, y1 = self.core.xMin(), self.core.yMin()
        size = round(KEEPOUT * self.dbu)
        self.keepout = (x1, y1, x1 + size, y1 + size)

    def microns(self, value):
        return value / self.dbu

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# TARGETS

def utilisation(design, freeze):
    cells = 0
    macros = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not FILL_AND_DECAP.match(master.getName()):
            cells += area
    core = design.core.dx() * design.core.dy()
    keepout = (design.keepout[2] - design.keepout[0]) * (design.keepout[3] - design.keepout[1])
    value = 100.0 * (cells + macros) / (core - keepout)
    scale = design.dbu * design.dbu
    detail = (f"{value:.1f}% (cells {cells / scale / 1e6:.3f} mm2, macros {macros / scale / 1e6:.3f} mm2, "
              f"core less keep-out {(core - keepout) / scale / 1e6:.3f} mm2)")
    if not freeze:
        return True, detail + f", reported only before freeze (target {TARGET_UTILISATION:.0f}% within a point)"
    return abs(value - TARGET_UTILISATION) <= 1.0, detail + f", target {TARGET_UTILISATION:.0f}% within a point"


def aspect(design):
    ratio = design.die.dx() / design.die.dy()
    detail = (f"die {design.microns(design.die.dx()):.2f} x {design.microns(design.die.dy()):.2f} um, "
              f"ratio {ratio:.4f}")
    return abs(ratio - 2.0) <= 0.01, detail


def keepout_clear(design):
    found = []
    for inst in design.block.getInsts():
        if overlaps(rect(inst.getBBox()), design.keepout):
            found.append(f"cell {inst.getName()}")
    for bterm in design.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(rect(box), design.keepout):
                    found.append(f"pin {bterm.getName()}")
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(rect(box), design.keepout):
                    found.append(f"supply shape of {net.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            inside = False
            while not inside and paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if overlaps(rect(shape.shape.getBox()), design.keepout):
                        inside = True
                        break
            if inside:
                found.append(f"wire of {net.getName()}")
    detail = f"keep-out ({', '.join(f'{design.microns(v):.2f}' for v in design.keepout)}) um"
    if found:
        return False, detail + f" holds {len(found)} objects, first {found[:3]}"
    return True, detail + " holds no cell, pin or wire"


def keepout_blocked(design):
    layers = [layer for layer in design.tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    routing = [layer.getName() for layer in layers if layer.getType() == "ROUTING"]
    blocked = set()
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        if covers(rect(box), design.keepout):
            blocked.add(box.getTechLayer().getName())
    placement = any(covers(rect(blockage.getBBox()), design.keepout) and not blockage.isSoft()
                    and blockage.getMaxDensity() in (0.0, 100.0)
                    for blockage in design.block.getBlockages())
    missing = [layer.getName() for layer in layers if layer.getName() not in blocked]
    detail = f"obstructions on {len(blocked)} of {len(layers)} routing and cut layers ({routing[0]}..{routing[-1]})"
    if missing:
        detail += f", missing on {missing}"
    if not placement:
        detail += ", no hard placement blockage over it"
    return not missing and placement and "TopMetal2" in blocked, detail


def pin_edges(design):
    die = rect(design.die)
    wrong = []
    placed = 0
    positions = {}
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = port_name(bterm)
        boxes = [rect(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        placed += 1
        if not all(covers(die, box) for box in boxes):
            wrong.append(f"{name} reaches outside the die")
        x = (boxes[0][0] + boxes[0][2]) / 2
        y = (boxes[0][1] + boxes[0][3]) / 2
        positions[name] = (x, y)
        edge = ("west" if boxes[0][0] <= die[0] else "east" if boxes[0][2] >= die[2]
                else "south" if boxes[0][1] <= die[1] else "north" if boxes[0][3] >= die[3] else "inside")
        expected = ("west" if matches(base, WEST) else "east" if matches(base, EAST)
                    else "north" if matches(base, NORTH) else None)
        if expected is None:
            wrong.append(f"{name} belongs to no interface")
        elif edge != expected:
            wrong.append(f"{name} on {edge}, expected {expected}")
        elif expected == "north":
            half = "west" if x < (die[0] + die[2]) / 2 else "east"
            if matches(base, NORTH_WEST) and half != "west":
                wrong.append(f"{name} in the north-east, expected north-west")
            if matches(base, NORTH_EAST) and half != "east":
                wrong.append(f"{name} in the north-west, expected north-east")
    middle = (die[1] + die[3]) / 2
    if "clk" in positions and abs(positions["clk"][1] - middle) > 0.02 * (die[3] - die[1]):
        wrong.append(f"clk at y {design.microns(positions['clk'][1]):.1f} um, not mid-west")
    detail = f"{placed} signal pins placed"
    return not wrong, detail + (f", {len(wrong)} wrong: {wrong[:4]}" if wrong else ", all on their interface's edge")


def pin_side(design, inst):
    # The edge of the placed macro that carries its signal pins.
    box = rect(inst.getBBox())
    middle = (box[1] + box[3]) / 2
    below = above = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed = iterm.getBBox()
        if (placed.yMin() + placed.yMax()) / 2 < middle:
            below += 1
        else:
            above += 1
    if below and above:
        raise ValueError(f"{inst.getName()} has pins on both long edges")
    return "south" if below else "north"


def macro_rows(design):
    macros = {}
    for inst in design.macros():
        found = re.search(r"u_mem_(win|luma|chroma|gain)_h(\d)(?:_[br]?(\d))?", inst.getName())
        if found:
            macros[inst.getName()] = (found.group(1), int(found.group(2)), found.group(3), inst)
    if len(macros) != 16:
        raise ValueError(f"{len(macros)} of 16 macros found by name")
    row_height = 3.78 * design.dbu
    core = rect(design.core)
    wrong = []
    for name, (kind, half, _, inst) in sorted(macros.items()):
        if kind == "chroma":
            continue
        facing = pin_side(design, inst)
        box = rect(inst.getBBox())
        expected = "south" if half == 0 else "north"
        if facing != expected:
            wrong.append(f"{name} faces {facing}, expected {expected}")
        outer = kind in ("luma", "gain")
        if outer and half == 0 and core[3] - box[3] > row_height:
            wrong.append(f"{name} is not at the north edge")
        if outer and half == 1 and box[1] - core[1] > row_height:
            wrong.append(f"{name} is not at the south edge")
        if half == 1 and box[0] < design.keepout[2]:
            wrong.append(f"{name} is not east of the keep-out")
    for half in (0, 1):
        inner = [rect(item[3].getBBox()) for item in macros.values() if item[0] == "win" and item[1] == half]
        outer = [rect(item[3].getBBox()) for item in macros.values()
                 if item[0] in ("luma", "gain") and item[1] == half]
        if half == 0:
            channel = min(box[1] for box in outer if box[3] - box[1] > 100 * design.dbu) - max(box[3] for box in inner)
        else:
            channel = min(box[1] for box in inner) - max(box[3] for box in outer if box[3] - box[1] > 100 * design.dbu)
        if abs(design.microns(channel) - CHANNEL) > 4.0:
            wrong.append(f"channel of half {half} is {design.microns(channel):.1f} um")
    for half in (0, 1):
        pair = {item[2]: item[3] for item in macros.values() if item[0] == "chroma" and item[1] == half}
        upper, lower = sorted(pair.values(), key=lambda inst: -inst.getBBox().yMin())
        if upper.getBBox().yMin() != lower.getBBox().yMax():
            wrong.append(f"chroma pair of half {half} is not back to back")
        if pin_side(design, upper) != "north" or pin_side(design, lower) != "south":
            wrong.append(f"chroma pair of half {half} does not face out")
    detail = "rows, channels and pin edges"
    return not wrong, detail + (f": {wrong[:4]}" if wrong else " as specified (inner rows face the spine, "
                                "outer rows their channel, chroma pairs back to back facing out)")


def routing_layers(design, config):
    top = flow_setting(config, "MAX_ROUTING_LAYER")
    used = []
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else box.getTechVia().getTopLayer() \
                    if box.getTechVia() is not None else box.getBlockVia().getTopLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    used.append(net.getName())
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    used.append(net.getName())
                    break
    for bterm in design.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2":
                    used.append(f"pin {bterm.getName()}")
    detail = f"MAX_ROUTING_LAYER {top}"
    passed = top == "TopMetal1" and not used
    return passed, detail + (f", TopMetal2 used by {sorted(set(used))[:4]}" if used else ", nothing on TopMetal2")


def supply_taps(design):
    # Five taps a rail on TopMetal1: (W/4, H), (3W/4, H), (W/4, 0), (3W/4, 0), (W, H/2).
    width, height = design.die.dx(), design.die.dy()
    points = [(width / 4, height), (3 * width / 4, height), (width / 4, 0), (3 * width / 4, 0), (width, height / 2)]
    reach = 60.0 * design.dbu
    wrong = []
    for net in ("VDD", "VSS"):
        bterm = design.block.findBTerm(net)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm is not None else []
        if any(box.getTechLayer().getName() != "TopMetal1" for box in boxes):
            wrong.append(f"{net} has a pin off TopMetal1")
        for x, y in points:
            near = [box for box in boxes
                    if abs((box.xMin() + box.xMax()) / 2 - x) <= reach and abs((box.yMin() + box.yMax()) / 2 - y) <= reach]
            if not near:
                wrong.append(f"{net} has no pin near ({design.microns(x):.0f}, {design.microns(y):.0f}) um")
        if len(boxes) != len(points):
            wrong.append(f"{net} has {len(boxes)} pins")
    detail = "five TopMetal1 pins a rail at W/4 and 3W/4 north and south and H/2 east"
    return not wrong, (f"{wrong[:4]}" if wrong else detail)


def clock_source(design, iterm, depth=0):
    # The port that clocks a pin, through buffers, inverters and clock gates.
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        follow = [pin for pin in inputs if pin.getMTerm().getName() in ("A", "CLK")]
        if len(follow) == 1:
            return clock_source(design, follow[0], depth + 1)
        return None
    return None


def scan_flops(design):
    scanned = {}
    plain = {}
    for inst in design.block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            clock = clock_source(design, inst.findITerm("CLK"))
            (scanned if SCAN_FLOP.match(master) else plain)[inst.getName()] = clock
    unscanned = [name for name, clock in plain.items() if clock != "jtag_tck"]
    foreign = [name for name, clock in scanned.items() if clock not in ("clk", "ring_clk")]
    detail = (f"{len(scanned)} scan flops (clk {sum(c == 'clk' for c in scanned.values())}, "
              f"ring_clk {sum(c == 'ring_clk' for c in scanned.values())}), {len(plain)} TAP flops left out")
    if unscanned:
        detail += f", {len(unscanned)} clk/ring_clk flops not scanned: {unscanned[:3]}"
    if foreign:
        detail += f", {len(foreign)} scan flops on another clock: {foreign[:3]}"
    return bool(scanned) and not unscanned and not foreign, detail


PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dllrq)")


def next_stop(net, seen):
    # The next scan flop or scan output behind a net, searched through
    # buffers, delay cells and lockup latches.
    queue = [net]
    while queue:
        net = queue.pop(0)
        if net is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return "output", bterm.getName()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and SCAN_FLOP.match(inst.getMaster().getName()):
                if inst.getName() not in seen:
                    return "flop", inst
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "D") \
                    and PASS_THROUGH.match(inst.getMaster().getName()):
                queue += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
    return None, None


def follow_chain(design, net, seen):
    flops = []
    while True:
        kind, found = next_stop(net, seen)
        if kind != "flop":
            return flops, found
        seen.add(found.getName())
        flops.append(found.getName())
        net = found.findITerm("Q").getNet()


def scan_chains(design, stitched):
    chains = []
    seen = set()
    for index in range(CHAINS):
        bterm = design.block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            raise ValueError(f"no port scan_in[{index}]")
        flops, end = follow_chain(design, bterm.getNet(), seen)
        chains.append((flops, end))
    lengths = [len(flops) for flops, _ in chains]
    if not any(lengths):
        return not stitched, "chains not stitched yet" + (" (required)" if stitched else ", only replacement checked")
    wrong = []
    for index, (flops, end) in enumerate(chains):
        if end != f"scan_out[{index}]":
            wrong.append(f"chain {index} ends at {end}")
        if flops and re.search(r"\.meta", flops[-1]):
            wrong.append(f"chain {index} ends on synchroniser stage {flops[-1]}")
    total = sum(1 for inst in design.block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    if sum(lengths) != total:
        wrong.append(f"chains hold {sum(lengths)} of {total} scan flops")
    if max(lengths) - min(lengths) > 1:
        wrong.append("chain lengths differ by more than one")
    detail = f"{len(chains)} chains, lengths {lengths}"
    return not wrong, detail + (f": {wrong[:4]}" if wrong else "")


def main():
    arguments = parse_arguments()
    if not os.path.exists(arguments.odb):
        print(f"FAIL database: {arguments.odb} not found")
        print("CHECK TARGETS FAIL")
        sys.exit(1)
    rows = pending_rows(arguments.pending)
    design = Design(arguments.odb)
    targets = Targets(stage_of(design.block), rows)
    print(f"database {arguments.odb}, {targets.stage}")
    checks = [
        ("utilisation", utilisation, design, arguments.freeze),
        ("die aspect", aspect, design),
        ("keep-out clear", keepout_clear, design),
        ("keep-out blocked", keepout_blocked, design),
        ("pin edges", pin_edges, design),
        ("macro rows", macro_rows, design),
        ("routing layers", routing_layers, design, arguments.config),
        ("supply taps", supply_taps, design),
        ("scan flops", scan_flops, design),
        ("scan chains", scan_chains, design, arguments.stitched),
    ]
    for name, function, *inputs in checks:
        targets.check(name, function, *inputs)
    targets.unknown_rows([name for name, *_ in checks])
    verdict = "FAIL" if targets.failed else "OPEN" if targets.open else "PASS"
    print(f"CHECK TARGETS {verdict}")
    sys.exit(1 if targets.failed else 0)


if __name__ == "__main__":
    main()
