#!/usr/bin/env python3

import argparse
import heapq
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
TYPICAL_LIB = "sg13g2_stdcell_typ_1p20V_25C.lib"
TYPICAL_CORNER = "typ_1p20V_25C"
SUPPLY_V = 1.2
LOAD_FACTOR = 1.25
DROP_LIMIT_PCT = 2.0
DERATING = 0.6
MARGIN = 0.8
TAP_RADIUS_UM = 100.0
TAPS_PER_RAIL = 5
POWER_NET = "VDD"
GROUND_NET = "VSS"
TAP_LAYER = "TopMetal1"


class CannotRun(Exception):
    pass


# TECHNOLOGY LEF

def read_tech_lef(path):
    layers = []
    current = None
    number = r"([-+0-9.eE]+)"
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"technology LEF not readable: {error}")
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        start = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if start and current is None:
            current = {"name": start.group(1), "type": None, "width": None, "resistance": None, "dc_limit": None}
            continue
        if current is None:
            continue
        if line == f"END {current['name']}":
            layers.append(current)
            current = None
            continue
        found = re.match(r"^TYPE\s+(\w+)\s*;", line)
        if found:
            current["type"] = found.group(1)
        found = re.match(rf"^WIDTH\s+{number}\s*;", line)
        if found:
            current["width"] = float(found.group(1))
        found = re.match(rf"^RESISTANCE\s+(?:RPERSQ\s+)?{number}\s*;", line)
        if found:
            current["resistance"] = float(found.group(1))
        found = re.match(rf"^DCCURRENTDENSITY\s+AVERAGE\s+{number}\s*;", line)
        if found:
            current["dc_limit"] = float(found.group(1))
    if not layers:
        raise CannotRun(f"no layers found in {path}")
    return layers


def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        raise CannotRun(f"layers {lower} and {upper} are not in the technology LEF")
    first, last = sorted((names.index(lower), names.index(upper)))
    cuts = [layer for layer in layers[first + 1:last] if layer["type"] == "CUT"]
    if len(cuts) != 1:
        raise CannotRun(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# OPENROAD SESSIONS

def tcl_value(value):
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise CannotRun(f"unusable character in {text!r}")
    return "{" + text + "}"


def run_openroad(script, settings, log, threads):
    header = "".join(f"set ::grid({name}) {tcl_value(value)}\n" for name, value in settings.items())
    tcl = log.with_suffix(".tcl")
    tcl.write_text(header + script)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=log.parent).returncode
    except FileNotFoundError:
        raise CannotRun("openroad is not on the PATH")
    text = log.read_text()
    if status != 0 or "SESSION_DONE" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise CannotRun(f"openroad stopped (exit {status}); see {log}\n{tail}")
    return text


POWER_TCL = r"""
read_db $::grid(odb)
read_liberty $::grid(cell_lib)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set macros [$master getName] 1 }
}
foreach macro [dict keys $macros] {
  set lib [file join $::grid(lib_dir) ${macro}_$::grid(corner).lib]
  if {![file exists $lib]} { error "no Liberty for macro $macro: $lib" }
  read_liberty $lib
}
puts "MACROS [dict keys $macros]"
read_sdc $::grid(sdc)
source $::grid(rc)
estimate_parasitics -placement
if {$::grid(activity) ne ""} {
  if {[string match *.saif $::grid(activity)]} {
    read_saif -scope $::grid(scope) $::grid(activity)
  } else {
    read_vcd -scope $::grid(scope) $::grid(activity)
  }
  report_activity_annotation
} elseif {$::grid(input_activity) ne ""} {
  set_power_activity -input -activity $::grid(input_activity)
}
set table [open $::grid(table) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set parts [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $parts 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$parts] \t]
}
close $table
puts "TOTAL_W $total"
puts SESSION_DONE
"""

GRID_TCL = r"""
read_db $::grid(odb)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "DBU [$block getDbUnitsPerMicron]"

# LEF RESISTANCES
# The flow's set_layer_rc values, tuned for signal wires, are stored in the
# database. The grid is solved with the technology LEF's sheet and cut values.
foreach {name value} $::grid(resistance) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "layer $name not in the database" }
  $layer setResistance $value
}

set_pdnsim_net_voltage -net $::grid(power_net) -voltage $::grid(supply)
set_pdnsim_net_voltage -net $::grid(ground_net) -voltage 0.0

# FILL CELLS
# Fill cells are deleted in memory before the solve. They draw no current,
# and their supply pins only repeat the rail metal beneath them.
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill [string map {\\ {}} [$inst getName]] 1
    odb::dbInst_destroy $inst
  }
}
puts "FILL [dict size $fill]"

# INSTANCE POWER
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set stream [open $::grid(table)]
gets $stream
set applied 0
set missing 0
set total 0.0
set powered [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [expr {$::grid(scale) * [lindex $fields 5]}]
  if {[dict exists $fill $name]} {
    if {$watts != 0} { error "fill instance $name has $watts W in the power table" }
    continue
  }
  if {![dict exists $names $name]} {
    incr missing
    if {$missing <= 5} { puts "MISSING_INSTANCE $name" }
    continue
  }
  # Zero rows are applied too. write_pg_spice looks up a current for every
  # supply pin in the grid and stops with map::at on an instance without one.
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  dict set powered $name 1
  incr applied
  set total [expr {$total + $watts}]
}
close $stream
puts "LOAD $applied $missing $total"
if {$missing > 0} { error "$missing instances of the power table are not in the database" }

set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powered $name]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in [list $::grid(power_net) $::grid(ground_net)]} {
      incr unpowered
      if {$unpowered <= 5} { puts "UNPOWERED_INSTANCE $name" }
      break
    }
  }
}
if {$unpowered > 0} { error "instances on the grid without a row in the power table: $unpowered" }

# TAPS AND SOLVE
foreach net_name [list $::grid(power_net) $::grid(ground_net)] voltage [list $::grid(supply) 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "net $net_name not in the database" }
  set sources [open $net_name.vsrc w]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::grid(tap_layer)} { continue }
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        lassign $corners x1 y1 x2 y2
        puts "TAP $net_name $x1 $y1 $x2 $y2"
        puts $sources "[expr {($x1 + $x2) / 2}],[expr {($y1 + $y2) / 2}],[expr {min($x2 - $x1, $y2 - $y1)}],$voltage"
      }
    }
  }
  close $sources
  set shapes [open $net_name.shapes w]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {![$box isVia]} {
        puts $shapes "[[$box getTechLayer] getName] $corners"
        continue
      }
      # A via's metal pads, taken at the via's outline on both layers
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        puts $shapes "[$layer getName] $corners"
      }
    }
  }
  close $shapes
  if {[file size $net_name.vsrc] == 0} { error "net $net_name has no pin on $::grid(tap_layer)" }
  analyze_power_grid -net $net_name -vsrc $net_name.vsrc -enable_em \
    -em_outfile $net_name.current.csv -voltage_file $net_name.voltage.csv
  write_pg_spice -net $net_name $net_name.sp
  puts "SOLVED $net_name"
}
puts SESSION_DONE
"""


# POWER TABLE

def write_power_table(arguments, table, work):
    """Return the total in W, the macro masters and the annotation of the activity file."""
    sdc = find_sdc(arguments.odb, arguments.sdc)
    cell_lib = PLATFORM / "lib" / TYPICAL_LIB
    if arguments.activity is not None:
        if not Path(arguments.activity).is_file() or Path(arguments.activity).stat().st_size == 0:
            raise CannotRun(f"activity file '{arguments.activity}' is missing or empty")
    settings = {
        "odb": Path(arguments.odb).resolve(),
        "sdc": sdc.resolve(),
        "cell_lib": cell_lib,
        "lib_dir": PLATFORM / "lib",
        "corner": TYPICAL_CORNER,
        "rc": PLATFORM / "setRC.tcl",
        "activity": Path(arguments.activity).resolve() if arguments.activity is not None else "",
        "scope": arguments.scope,
        "input_activity": "" if arguments.input_activity is None else arguments.input_activity,
        "table": table.resolve(),
    }
    log = run_openroad(POWER_TCL, settings, work / "power.log", arguments.threads)
    found = re.search(r"^TOTAL_W (\S+)$", log, re.M)
    if not found:
        raise CannotRun(f"no total power in {work / 'power.log'}")
    macros = re.search(r"^MACROS(.*)$", log, re.M)
    if not macros:
        raise CannotRun(f"no macro list in {work / 'power.log'}")
    return float(found.group(1)), macros.group(1).split(), annotation(arguments, log, work)


def annotation(arguments, log, work):
    """Fail when the activity file annotates no pin. OpenSTA gives every pin
    the file misses its default activity, so a wrong scope or a dump without
    time would otherwise price the whole design at that default."""
    if arguments.activity is None:
        return None
    if re.search(r"STA-1450", log):
        raise CannotRun(f"{arguments.activity} spans no time (STA-1450, see {work / 'power.log'})")
    counted = re.search(r"^Annotated (\d+) pin activities\.$", log, re.M)
    missed = re.search(r"^unannotated\s+(\d+)$", log, re.M)
    if not counted or not missed:
        raise CannotRun(f"no activity annotation summary in {work / 'power.log'}")
    annotated, unannotated = int(counted.group(1)), int(missed.group(1))
    if annotated == 0:
        raise CannotRun(f"no pin annotated from {arguments.activity} with scope '{arguments.scope}'")
    return annotated, unannotated


def find_sdc(odb, sdc):
    if sdc:
        path = Path(sdc)
    else:
        path = Path(odb).with_suffix(".sdc")
    if not path.is_file():
        raise CannotRun(f"no SDC for {odb} (looked for {path}); give --sdc")
    return path


def table_split(table, macros):
    """Total power of the macro instances and of the rest, in W."""
    split = {"macros": 0.0, "cells": 0.0}
    with open(table) as stream:
        stream.readline()
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            split["macros" if fields[1] in macros else "cells"] += float(fields[5])
    return split


def table_total(table):
    total = 0.0
    try:
        with open(table) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or header[5:6] != ["total_w"]:
                raise CannotRun(f"{table} is not an instance power table (instance ... total_w)")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    total += float(fields[5])
                except (IndexError, ValueError):
                    raise CannotRun(f"{table} line {number} unreadable: {line.strip()}")
    except OSError as error:
        raise CannotRun(f"power table not readable: {error}")
    return total


# RESULT FILES

def node_name(layer, x, y, dbu):
    return f"Node_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}"


def read_resistors(path):
    resistors = {}
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    with open(path) as stream:
        for line in stream:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                raise CannotRun(f"unreadable resistor line in {path}: {line.strip()}")
            if fields[1].startswith("Node_") and fields[2].startswith("Node_"):
                resistors[(fields[1], fields[2])] = float(fields[3][2:])
    return resistors


def read_currents(path):
    rows = []
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("Node0 Layer"):
            raise CannotRun(f"{path} has no header")
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CannotRun(f"unreadable line in {path}: {line.strip()}")
            rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def read_pin_voltages(path):
    pins = []
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    with open(path) as stream:
        stream.readline()
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) < 6:
                raise CannotRun(f"unreadable line in {path}: {line.strip()}")
            pins.append((fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
    return pins


def solver_report(log, net):
    block = re.search(rf"Net\s*:\s*{net}\n(.*?)#####", log, re.S)
    if not block:
        raise CannotRun(f"no IR report for {net} in the OpenROAD log")
    values = {}
    for key, label in (("power", "Total power"), ("worst_drop", "Worstcase IR drop")):
        found = re.search(rf"{label}\s*:\s*(\S+)", block.group(1))
        if not found:
            raise CannotRun(f"no '{label}' for {net} in the OpenROAD log")
        values[key] = float(found.group(1))
    return values


# ANALYSIS OF ONE RAIL

class Wiring:
    """The net's own supply wires, bucketed by layer and tile."""

    TILE = 20.0

    def __init__(self, path, dbu):
        self.boxes = {}
        if not path.is_file():
            raise CannotRun(f"{path} was not written")
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 5:
                    raise CannotRun(f"unreadable line in {path}: {line.strip()}")
                x1, y1, x2, y2 = (int(value) / dbu for value in fields[1:])
                for column in range(int(x1 // self.TILE), int(x2 // self.TILE) + 1):
                    for row in range(int(y1 // self.TILE), int(y2 // self.TILE) + 1):
                        self.boxes.setdefault((fields[0], column, row), []).append((x1, y1, x2, y2))

    def covers(self, layer, x, y):
        slack = 1e-3
        for left, bottom, right, top in self.boxes.get((layer, int(x // self.TILE), int(y // self.TILE)), ()):
            if left - slack <= x <= right + slack and bottom - slack <= y <= top + slack:
                return True
        return False

    def holds(self, layer, x0, y0, x1, y1):
        return self.covers(layer, x0, y0) and self.covers(layer, x1, y1)


def analyse_rail(net, supply, work, dbu, layers, taps, radius):
    by_name = {layer["name"]: layer for layer in layers}
    resistors = read_resistors(work / f"{net}.sp")
    rows = read_currents(work / f"{net}.current.csv")
    if len(resistors) != len(rows):
        raise CannotRun(f"{net}: {len(resistors)} grid resistors in the netlist but {len(rows)} currents")

    wiring = Wiring(work / f"{net}.shapes", dbu)
    worst = {}
    pins = {}
    narrow = {}
    near = {index: {} for index in range(len(taps))}
    graph = {}
    positions = {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        name0 = node_name(layer0, x0, y0, dbu)
        name1 = node_name(layer1, x1, y1, dbu)
        resistance = resistors.get((name0, name1))
        if resistance is None:
            raise CannotRun(f"{net}: no resistor for {name0} to {name1}")
        positions[name0] = (layer0, x0, y0)
        positions[name1] = (layer1, x1, y1)
        step = current * resistance
        graph.setdefault(name0, []).append((name1, step))
        graph.setdefault(name1, []).append((name0, step))

        if layer0 == layer1 and not wiring.holds(layer0, x0, y0, x1, y1):
            # A strip inside a cell's or a macro's own supply pin. That metal
            # is the library's, so it is reported but not judged.
            layer = by_name[layer0]
            length = abs(x0 - x1) + abs(y0 - y1)
            width = max(layer["width"], layer["resistance"] * length / resistance) if resistance > 0 else layer["width"]
            density = current * 1e3 / width
            if density > pins.get(layer0, (-1.0,))[0]:
                pins[layer0] = (density, (layer0, (x0 + x1) / 2, (y0 + y1) / 2, f"{width:.2f} um wide"))
            continue
        if layer0 == layer1:
            layer = by_name[layer0]
            length = abs(x0 - x1) + abs(y0 - y1)
            if length <= 0 or resistance <= 0:
                raise CannotRun(f"{net}: degenerate segment {name0} to {name1}")
            # Inside a cell's supply pin the solver can join two nodes by a
            # strip narrower than any drawn wire. Such a strip is taken at the
            # layer's minimum width, which every drawn shape has at least.
            width = layer["resistance"] * length / resistance
            if width < layer["width"]:
                narrow[layer0] = narrow.get(layer0, 0) + 1
                width = layer["width"]
            density = current * 1e3 / width
            place = (layer0, (x0 + x1) / 2, (y0 + y1) / 2, f"{width:.2f} um wide")
        else:
            layer = cut_between(layers, layer0, layer1)
            cuts = max(1, round(layer["resistance"] / resistance))
            density = current * 1e3 / cuts
            place = (layer["name"], x0, y0, f"{cuts} cuts")
        key = layer["name"]
        if key not in worst or density > worst[key][0]:
            worst[key] = (density, place)
        for index, tap in enumerate(taps):
            centre_x, centre_y = (tap[0] + tap[2]) / 2, (tap[1] + tap[3]) / 2
            if min(math.hypot(x0 - centre_x, y0 - centre_y), math.hypot(x1 - centre_x, y1 - centre_y)) <= radius:
                if key not in near[index] or density > near[index][key][0]:
                    near[index][key] = (density, place)

    # NODE VOLTAGES
    # The solver gives currents, not node voltages, per layer. Currents flow
    # only away from the taps on a supply net, so each node's drop is the
    # smallest sum of I * R over the paths from a tap, found in order of drop.
    sources = []
    top_nodes = [name for name, place in positions.items() if place[0] == TAP_LAYER]
    for tap in taps:
        inside = [name for name in top_nodes
                  if tap[0] <= positions[name][1] <= tap[2] and tap[1] <= positions[name][2] <= tap[3]]
        if not inside:
            centre_x, centre_y = (tap[0] + tap[2]) / 2, (tap[1] + tap[3]) / 2
            inside = [min(top_nodes, key=lambda name: math.hypot(positions[name][1] - centre_x, positions[name][2] - centre_y))]
        sources.extend(inside)
    drop = {}
    queue = [(0.0, name) for name in sources]
    heapq.heapify(queue)
    while queue:
        value, name = heapq.heappop(queue)
        if name in drop:
            continue
        drop[name] = value
        for other, step in graph[name]:
            if other not in drop:
                heapq.heappush(queue, (value + step, other))
    unreached = len(positions) - len(drop)
    if unreached:
        raise CannotRun(f"{net}: {unreached} grid nodes are not reached from a tap")

    layer_drop = {}
    for name, value in drop.items():
        layer = positions[name][0]
        if value > layer_drop.get(layer, (-1.0,))[0]:
            layer_drop[layer] = (value, positions[name][1], positions[name][2])
    for layer, x, y, voltage in read_pin_voltages(work / f"{net}.voltage.csv"):
        value = supply - voltage if supply > 0 else voltage
        key = f"{layer} pins"
        if value > layer_drop.get(key, (-1.0,))[0]:
            layer_drop[key] = (value, x, y)
    return worst, near, layer_drop, narrow, pins


# REPORT

def layer_rows(layers, used):
    return [layer for layer in layers if layer["name"] in used]


def analyse(arguments):
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.odb).is_file():
        raise CannotRun(f"no database {arguments.odb}")
    layers = read_tech_lef(arguments.tech_lef)
    grid_layers = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT") and layer["name"] != "Cont"]
    by_name = {layer["name"]: layer for layer in grid_layers}
    for layer in grid_layers:
        if layer["resistance"] is None or layer["dc_limit"] is None:
            raise CannotRun(f"{layer['name']} has no resistance or DC current limit in {arguments.tech_lef}")

    # Load
    if arguments.power:
        table = Path(arguments.power)
        source = f"instance power table {table}"
    else:
        table = work / "instances.tsv"
        source = f"OpenSTA at {TYPICAL_CORNER}, {activity_text(arguments)}"
        write_power_table(arguments, table, work)
    distributed = table_total(table)
    if distributed <= 0:
        raise CannotRun(f"{table} sums to no power")
    workload = arguments.workload_mw / 1e3 if arguments.workload_mw else distributed
    bist = None
    if arguments.bist is not None:
        bist_mw, bist_source = figure_mw(arguments.bist)
        if bist_mw <= 0:
            raise CannotRun(f"the BIST window's power ({bist_source}) must be above zero")
        bist = bist_mw / 1e3
    reference = max(workload, bist or 0.0)
    scale = arguments.load_factor * reference / distributed

    resistance = []
    for layer in grid_layers:
        resistance += [layer["name"], layer["resistance"]]
    settings = {
        "odb": Path(arguments.odb).resolve(),
        "resistance": " ".join(str(value) for value in resistance),
        "supply": arguments.supply,
        "power_net": POWER_NET,
        "ground_net": GROUND_NET,
        "tap_layer": TAP_LAYER,
        "table": table.resolve(),
        "scale": f"{scale:.9g}",
    }
    log = run_openroad(GRID_TCL, settings, work / "grid.log", arguments.threads)
    dbu = int(re.search(r"^DBU (\d+)$", log, re.M).group(1))
    load = re.search(r"^LOAD (\d+) (\d+) (\S+)$", log, re.M)
    if not load:
        raise CannotRun("no LOAD line in the OpenROAD log")
    applied = float(load.group(3))
    taps = {POWER_NET: [], GROUND_NET: []}
    for net, *box in re.findall(r"^TAP (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        taps[net].append(tuple(float(value) for value in box))

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    say(f"Database: {arguments.odb}")
    say(f"Power distribution: {source}, {distributed * 1e3:.2f} mW")
    say(f"Workload power: {workload * 1e3:.2f} mW ({'given' if arguments.workload_mw else 'the table sum'})")
    if bist is not None:
        say(f"BIST window power: {bist * 1e3:.2f} mW ({bist_source})")
    say(f"Reference power: {reference * 1e3:.2f} mW (the larger); instance powers scaled by "
        f"{arguments.load_factor} x {reference * 1e3:.2f} / {distributed * 1e3:.2f} = {scale:.4f}")
    say(f"Load analysed: {applied * 1e3:.2f} mW = {arguments.load_factor} x reference, "
        f"{arguments.supply:.2f} V, sources at the {TAP_LAYER} pins only, LEF resistances")
    say()

    # Drop
    limit_v = arguments.supply * arguments.drop_limit_pct / 100
    say(f"Static drop at {arguments.load_factor} x reference (limit {arguments.drop_limit_pct:.2f}% = {limit_v * 1e3:.1f} mV)")
    say(f"{'Rail':6}{'Taps':>6}{'Solved mW':>11}{'Drop mV':>10}{'Drop %':>9}  Result")
    results = {}
    for net, supply in ((POWER_NET, arguments.supply), (GROUND_NET, 0.0)):
        solved = solver_report(log, net)
        worst, near, layer_drop, narrow, pins = analyse_rail(net, supply, work, dbu, grid_layers, taps[net], arguments.radius)
        results[net] = (worst, near, layer_drop, narrow, pins)
        rebuilt = max(value[0] for value in layer_drop.values())
        if abs(rebuilt - solved["worst_drop"]) > max(0.01 * solved["worst_drop"], 1e-4):
            raise CannotRun(f"{net}: node voltages rebuilt from the currents give {rebuilt * 1e3:.3f} mV, "
                            f"the solver {solved['worst_drop'] * 1e3:.3f} mV")
        if abs(solved["power"] - applied) > 0.01 * applied:
            raise CannotRun(f"{net}: the solver drew {solved['power'] * 1e3:.2f} mW of the {applied * 1e3:.2f} mW applied")
        passed = solved["worst_drop"] <= limit_v
        tap_ok = len(taps[net]) == arguments.taps
        say(f"{net:6}{len(taps[net]):>6}{solved['power'] * 1e3:>11.2f}{solved['worst_drop'] * 1e3:>10.2f}"
            f"{100 * solved['worst_drop'] / arguments.supply:>9.3f}  {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{net} drop {solved['worst_drop'] * 1e3:.2f} mV over {limit_v * 1e3:.1f} mV")
        if not tap_ok:
            failures.append(f"{net} has {len(taps[net])} {TAP_LAYER} taps, not {arguments.taps}")
    say()

    say("Worst drop per layer, mV (node voltages rebuilt from the solver's currents)")
    say(f"{'Layer':16}{POWER_NET:>10}{GROUND_NET:>10}")
    names = [layer["name"] for layer in grid_layers if layer["type"] == "ROUTING"]
    extra = sorted({key for net in results for key in results[net][2] if key not in names})
    for name in names + extra:
        cells = [results[net][2].get(name) for net in (POWER_NET, GROUND_NET)]
        if any(cells):
            say(f"{name:16}" + "".join(f"{cell[0] * 1e3:>10.2f}" if cell else f"{'-':>10}" for cell in cells))
    say()

    say(f"Electromigration at {arguments.load_factor} x reference: LEF DC limit, {DERATING:.0%} of it (derated), "
        f"{MARGIN:.0%} of the derated limit (allowed); wires mA/um, vias mA a cut")
    say(f"{'Layer':10}{'LEF':>7}{f'{DERATING:.0%}':>8}{f'{MARGIN:.0%}':>8}{POWER_NET + ' worst':>11}{GROUND_NET + ' worst':>11}"
        f"{'Of derated':>12}  Result  Worst place")
    for layer in grid_layers:
        derated = layer["dc_limit"] * DERATING
        allowed = derated * MARGIN
        head = f"{layer['name']:10}{layer['dc_limit']:>7.3g}{derated:>8.3f}{allowed:>8.3f}"
        cells = [results[net][0].get(layer["name"]) for net in (POWER_NET, GROUND_NET)]
        if not any(cells):
            say(head + f"{'-':>11}{'-':>11}{'-':>12}  -       no grid wire on this layer")
            continue
        peak, net = max(((cell, net) for cell, net in zip(cells, (POWER_NET, GROUND_NET)) if cell), key=lambda pair: pair[0][0])
        ratio = peak[0] / derated
        passed = ratio <= MARGIN
        place = peak[1]
        say(head + "".join(f"{cell[0]:>11.4f}" if cell else f"{'-':>11}" for cell in cells)
            + f"{100 * ratio:>11.1f}%  {'PASS' if passed else 'FAIL'}    {net} ({place[1]:.1f}, {place[2]:.1f}) {place[3]}")
        if not passed:
            failures.append(f"{layer['name']} at {100 * ratio:.1f}% of the derated limit")
    for net in (POWER_NET, GROUND_NET):
        for name, (density, place) in sorted(results[net][4].items()):
            say(f"{net}: worst {name} strip inside a cell or macro pin, not judged: {density:.4f} mA/um "
                f"({100 * density / (by_name[name]['dc_limit'] * DERATING):.1f}% of derated) at ({place[1]:.1f}, {place[2]:.1f})")
        for name, count in results[net][3].items():
            say(f"{net}: {count} {name} segments narrower than {name}'s minimum width in the solver's model, taken at that width")
    say()

    say(f"Worst density within {arguments.radius:.0f} um of each tap, as a share of the derated limit")
    for net in (POWER_NET, GROUND_NET):
        worst, near, _, _, _ = results[net]
        for index, tap in enumerate(taps[net]):
            centre = f"({(tap[0] + tap[2]) / 2:.1f}, {(tap[1] + tap[3]) / 2:.1f})"
            parts = []
            for layer in grid_layers:
                cell = near[index].get(layer["name"])
                if cell:
                    parts.append(f"{layer['name']} {cell[0]:.3f} ({100 * cell[0] / (layer['dc_limit'] * DERATING):.1f}%)")
            say(f"{net} tap {centre}: " + ", ".join(parts))
    say()
    return lines, failures


def figure_mw(argument):
    try:
        return float(argument), "given"
    except ValueError:
        pass
    path = Path(argument)
    if not path.is_file():
        raise CannotRun(f"{argument} is neither a number of mW nor a file")
    if path.suffix == ".json":
        report = json.loads(path.read_text())
        value = report.get("figures", {}).get("power_mw")
        if value is None:
            value = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
        if value is None:
            raise CannotRun(f"{path} has no power_mw figure")
        return float(value), f"power_mw of {path}"
    return table_total(path) * 1e3, f"sum of {path}"


def compare(arguments):
    bist, bist_source = figure_mw(arguments.bist)
    workload, workload_source = figure_mw(arguments.workload)
    if workload <= 0:
        raise CannotRun("the workload power must be above zero")
    if bist <= 0:
        raise CannotRun(f"the BIST run's power ({bist_source}) must be above zero")
    ratio = bist / workload
    passed = ratio <= arguments.limit
    lines = [
        f"BIST run: {bist:.2f} mW ({bist_source})",
        f"Workload: {workload:.2f} mW ({workload_source})",
        f"Ratio: {ratio:.3f} (limit {arguments.limit}"
        + (", the load at which the grid is analysed)" if arguments.limit == LOAD_FACTOR else ")"),
    ]
    failures = [] if passed else [f"the BIST run draws {ratio:.3f} times the workload's power"]
    return lines, failures


def power(arguments):
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = work / "instances.tsv"
    total, macros, annotated = write_power_table(arguments, table, work)
    split = table_split(table, macros)
    lines = [f"Power at {TYPICAL_CORNER}: {total * 1e3:.2f} mW ({activity_text(arguments)}); instances in {table}",
             f"Macros {split['macros'] * 1e3:.2f} mW, standard cells {split['cells'] * 1e3:.2f} mW"]
    if annotated:
        lines.append(f"Pins annotated from the activity file: {annotated[0]}, not annotated: {annotated[1]}")
    return lines, []


def activity_text(arguments):
    if arguments.activity is not None:
        return f"activity {arguments.activity}"
    if arguments.input_activity is not None:
        return f"input activity {arguments.input_activity:g}, clocks toggling"
    return "OpenSTA default activity"


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    grid = modes.add_parser("grid", help="drop and electromigration of VDD and VSS")
    grid.add_argument("--odb", required=True)
    grid.add_argument("--power", help="instance power table of the workload (instance ... total_w)")
    grid.add_argument("--workload-mw", type=float, help="workload power; the instance powers are scaled to it")
    grid.add_argument("--bist", help="BIST window power (mW, an instance power table or a sign-off report.json); "
                      "the load is sized on the larger of it and the workload")
    grid.add_argument("--sdc", help="constraints for the power run (default: beside the database)")
    grid.add_argument("--activity", help="VCD or SAIF file for the power run")
    grid.add_argument("--scope", default="", help="instance of the design in the activity file")
    grid.add_argument("--input-activity", type=float, help="activity of every input, without an activity file")
    grid.add_argument("--load-factor", type=float, default=LOAD_FACTOR)
    grid.add_argument("--supply", type=float, default=SUPPLY_V)
    grid.add_argument("--drop-limit-pct", type=float, default=DROP_LIMIT_PCT)
    grid.add_argument("--radius", type=float, default=TAP_RADIUS_UM)
    grid.add_argument("--taps", type=int, default=TAPS_PER_RAIL)
    grid.add_argument("--tech-lef", default=str(TECH_LEF))
    grid.add_argument("--out", default="build/grid_check")
    grid.add_argument("--threads", type=int, default=4)

    table = modes.add_parser("power", help="instance power table from an activity file")
    table.add_argument("--odb", required=True)
    table.add_argument("--sdc")
    table.add_argument("--activity")
    table.add_argument("--scope", default="")
    table.add_argument("--input-activity", type=float, help="activity of every input, without an activity file")
    table.add_argument("--out", default="build/grid_check/power")
    table.add_argument("--threads", type=int, default=4)

    ratio = modes.add_parser("compare", help="BIST run power against the workload's")
    ratio.add_argument("--bist", required=True, help="mW, an instance power table or a sign-off report.json")
    ratio.add_argument("--workload", required=True, help="mW, an instance power table or a sign-off report.json")
    ratio.add_argument("--limit", type=float, default=LOAD_FACTOR)

    arguments = parser.parse_args()
    if arguments.mode == "grid" and not (arguments.power or arguments.workload_mw or arguments.activity
                                         or arguments.input_activity is not None):
        parser.error("grid needs the workload: --power, --activity or --workload-mw (or --input-activity)")
    label = {"grid": "GRID CHECK", "power": "POWER RUN", "compare": "BIST POWER CHECK"}[arguments.mode]
    try:
        lines, failures = {"grid": analyse, "power": power, "compare": compare}[arguments.mode](arguments)
    except CannotRun as error:
        print(f"{label} FAIL: cannot run: {error}")
        return 2
    if arguments.mode == "power":
        print("\n".join(lines))
        return 0
    report = "\n".join(lines + [f"FAIL {failure}" for failure in failures]
                       + [f"{label} {'FAIL' if failures else 'PASS'}"])
    if arguments.mode == "grid":
        (Path(arguments.out) / "grid_check.rpt").write_text(report + "\n")
    print(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
