import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys
import tempfile

TOP = "boonville_shp"
CLOCKS = ("clk", "ring_clk", "jtag_tck")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "capture", "shift")
KEEPOUT = 250.0
TOLERANCE = 0.005
STA_TIMEOUT = 1200

# Pin edges, first match wins
EDGES = (
    ("clk", "west"), ("rst_n", "west"), ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("ring_*", "north"), ("jtag_*", "north"), ("test_mode", "north"), ("scan_*", "north"),
)
# Ring out at the north-east, the other north pins at the north-west
NORTH_EAST = ("ring_out_*",)
SUPPLY_TAPS = 5
CHAINS = 8


class Failed(Exception):
    pass


def edge_of(name):
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def read_text(path):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Failed(f"{path} is empty")
    return text


# LEF
def parse_lef(path):
    lines = read_text(path).splitlines()
    macro = {"size": None, "pins": {}, "obs": []}
    state = []
    pin = layer = None
    found = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        where = state[-1] if state else None
        if where is None:
            if key == "MACRO":
                if words[1] != TOP:
                    raise Failed(f"{path}:{number}: macro {words[1]}, not {TOP}")
                state.append("macro")
                found = True
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise Failed(f"{path}:{number}: unparsed line: {line}")
        elif where == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
                state.append("pin")
            elif key == "OBS":
                state.append("obs")
            elif key == "END" and words[1:2] == [TOP]:
                state.pop()
            else:
                raise Failed(f"{path}:{number}: unparsed line: {line}")
        elif where == "pin":
            if key == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif key in ("DIRECTION", "SHAPE") or key.startswith("ANTENNA"):
                pass
            elif key == "PORT":
                state.append("port")
            elif key == "END" and words[1:2] == [pin]:
                state.pop()
            else:
                raise Failed(f"{path}:{number}: unparsed line: {line}")
        elif where in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if where == "port":
                    macro["pins"][pin]["rects"].append((layer, box))
                else:
                    macro["obs"].append((layer, box))
            elif key == "END":
                state.pop()
            else:
                raise Failed(f"{path}:{number}: unparsed line: {line}")
    if not found or state:
        raise Failed(f"{path}: no complete MACRO {TOP} (truncated?)")
    if macro["size"] is None:
        raise Failed(f"{path}: no SIZE")
    return macro, f"{len(macro['pins'])} pins, {len(macro['obs'])} obstructions, size {macro['size']}"


def touches(box, edge, width, height):
    x1, y1, x2, y2 = box
    return {"west": abs(x1) <= TOLERANCE, "east": abs(x2 - width) <= TOLERANCE,
            "south": abs(y1) <= TOLERANCE, "north": abs(y2 - height) <= TOLERANCE}[edge]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE \
        and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE


def check_lef(lef, ports):
    width, height = lef["size"]
    wrong = []

    # Keep-out from the south-west corner of the die
    keepouts = [box for layer, box in lef["obs"] if layer == "TopMetal2"]
    if len(keepouts) != 1:
        raise Failed(f"{len(keepouts)} keep-out obstructions on TopMetal2, expected 1")
    keepout = keepouts[0]
    if keepout[0] > TOLERANCE or keepout[1] > TOLERANCE or keepout[2] < KEEPOUT or keepout[3] < KEEPOUT \
            or keepout[2] > width / 2 or keepout[3] > height / 2:
        wrong.append(f"keep-out obstruction {keepout} is not a corner of at least {KEEPOUT} um at the south-west")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if not any(covers(box, keepout) for name, box in lef["obs"] if name == layer):
            wrong.append(f"no {layer} obstruction over the keep-out")

    # Signal pins on their edges
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        wrong.append(f"LEF pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")
    for name, pin in sorted(signals.items()):
        edge = edge_of(name)
        if edge is None:
            wrong.append(f"{name} has no edge in the pin table")
            continue
        if not pin["rects"]:
            wrong.append(f"{name} has no shape")
        for layer, box in pin["rects"]:
            if not touches(box, edge, width, height):
                wrong.append(f"{name} {box} is not on the {edge} edge")
            if overlaps(box, keepout):
                wrong.append(f"{name} {box} lies in the keep-out")
            if edge == "north":
                east = any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH_EAST)
                if east != (box[0] > width / 2):
                    wrong.append(f"{name} {box} is not on the north-{'east' if east else 'west'} half")
            if name == "clk" and abs((box[1] + box[3]) / 2 - height / 2) > 5.0:
                wrong.append(f"clk {box} is not at the middle of the west edge")

    # Supply taps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        rects = [box for layer, box in pin["rects"] if layer == "TopMetal1"] if pin and pin["use"] == use else []
        if len(rects) != SUPPLY_TAPS:
            wrong.append(f"{net}: {len(rects)} TopMetal1 taps, expected {SUPPLY_TAPS}")
    if wrong:
        raise Failed("; ".join(wrong[:8]) + (f"; and {len(wrong) - 8} more" if len(wrong) > 8 else ""))
    return f"{len(signals)} signal pins on their edges, keep-out {keepout[2]:.2f} x {keepout[3]:.2f} um obstructed"


# NETLISTS
def netlist_ports(path):
    text = read_text(path)
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)(?=^\s*\w+\s+\\?\S+\s*\()", text, re.S | re.M)
    if not header:
        raise Failed(f"{path}: no module {TOP}")
    ports = []
    for direction, low, high, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if low:
                first, last = sorted((int(low), int(high)))
                ports += [f"{name}[{bit}]" for bit in range(first, last + 1)]
            else:
                ports.append(name)
    if not ports:
        raise Failed(f"{path}: no ports")
    return text, ports


def check_netlists(views):
    logical, ports = netlist_ports(views / f"{TOP}.v")
    physical, physical_ports = netlist_ports(views / f"{TOP}_physical.v")
    counts = {}
    for name, text in (("logical", logical), ("physical", physical)):
        counts[name] = len(re.findall(r"^\s*sg13g2_(?:fill_\d+|decap_\d+|antennanp)\s", text, re.M))
    if counts["logical"]:
        raise Failed(f"{counts['logical']} fill, decap or diode cells in {TOP}.v")
    if not counts["physical"]:
        raise Failed(f"no fill or diode cells in {TOP}_physical.v")
    if physical_ports != ports:
        raise Failed(f"the ports of {TOP}.v and {TOP}_physical.v differ")
    return ports, f"{len(ports)} ports; {counts['physical']} physical cells in the physical netlist only"


# SCAN CHAINS
def check_chains(views):
    text = read_text(views / f"{TOP}_scan_chains.rpt")
    lengths = [int(length) for length in re.findall(r"^chain \d+ length (\d+) ", text, re.M)]
    if len(lengths) != CHAINS or max(lengths) - min(lengths) > 1:
        raise Failed(f"chain lengths {lengths}, expected {CHAINS} chains within one flop")
    return f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops"


# LIBERTY
def parse_liberty(path):
    text = read_text(path)
    if text.count("{") != text.count("}"):
        raise Failed(f"{path}: unbalanced braces (truncated?)")
    cell = re.search(rf'cell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not cell:
        raise Failed(f"{path}: no cell {TOP}")
    widths = {name: (int(low), int(high)) for name, low, high in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text)}
    pins, clocks = set(), set()
    for kind, name, body in re.findall(r'\n    (pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
            first, last = sorted(widths.get(bus_type.group(1) if bus_type else name, (0, -1)))
            pins.update(f"{name}[{bit}]" for bit in range(first, last + 1))
        else:
            pins.add(name)
            if re.search(r"clock\s*:\s*true", body):
                clocks.add(name)
    related = set(re.findall(r'related_pin\s*:\s*"(\w+)"', text))
    arcs = len(re.findall(r"\btiming\s*\(\s*\)", text))
    return pins, clocks, related, arcs


def check_liberty(views, lef_pins):
    notes = []
    for corner in CORNERS:
        path = views / "lib" / f"{TOP}_{corner}.lib"
        pins, clocks, related, arcs = parse_liberty(path)
        if set(CLOCKS) - clocks:
            raise Failed(f"{path.name}: clock pins {sorted(set(CLOCKS) - clocks)} missing or not clocks")
        if set(CLOCKS) - related:
            raise Failed(f"{path.name}: no arc related to {sorted(set(CLOCKS) - related)}")
        if pins != set(lef_pins):
            raise Failed(f"{path.name}: pins differ from the LEF's ({len(pins)} against {len(lef_pins)})")
        notes.append(f"{corner} {arcs} arcs")
    paths = [views / "lib" / f"{TOP}_{corner}.lib" for corner in CORNERS]
    script = "".join(f"read_liberty {path}\n" for path in paths)
    script += "".join(f'puts "VIEWS clock {corner} {clock} [llength [get_lib_pins {TOP}_{corner}/{TOP}/{clock}]]"\n'
                      for corner in CORNERS for clock in CLOCKS)
    output = run_tcl(script)
    found = re.findall(r"^VIEWS clock \S+ \S+ 1$", output, re.M)
    if len(found) != len(CORNERS) * len(CLOCKS):
        raise Failed(f"OpenSTA finds {len(found)} of {len(CORNERS) * len(CLOCKS)} clock pins in the models")
    return ", ".join(notes) + "; read by OpenSTA"


# GDS
def check_gds(views, size):
    import klayout.db as kdb

    path = views / f"{TOP}.gds"
    if not path.is_file():
        raise Failed(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failed(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise Failed(f"{path}: top cells {tops}, expected [{TOP}]")
    box = layout.top_cell().dbbox()
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE \
            or abs(box.right - size[0]) > TOLERANCE or abs(box.top - size[1]) > TOLERANCE:
        raise Failed(f"{path}: top cell spans {box}, the LEF outline is {size}")
    macros = [cell.name for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_") and not cell.bbox().empty()]
    if len(macros) < 3:
        raise Failed(f"{path}: {len(macros)} SRAM cells with layout, expected 3")
    return f"top cell {TOP}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells"


# TIMING
STA_SCRIPT = """
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design %(top)s
read_spef %(spef)s
read_sdc %(sdc)s

# Drivers without parasitics pass only where they drive no net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set counts [dict create floating 0]
foreach line [split $annotation \\n] {
  if {[regexp {^Found (\\d+) (unannotated|partially) } $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind eq "unannotated" && [regexp {^ (\\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      dict incr counts floating
    }
  }
}
puts "VIEWS annotation $counts"

foreach clock {%(clocks)s} {
  foreach side {max min} {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "VIEWS path $clock $side none"
      continue
    }
    set path [lindex $paths 0]
    puts "VIEWS path $clock $side [get_property $path slack]\\
 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
"""

LINK_SCRIPT = """
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design %(top)s
puts "VIEWS instances [llength [get_cells *]]"
"""


def run_tcl(script):
    script = "if {[catch {\n" + script + "} message]} {\n  puts \"VIEWS error $message\"\n  exit 1\n}\nputs \"VIEWS done\"\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", file.name],
                                    capture_output=True, text=True, timeout=STA_TIMEOUT)
        except FileNotFoundError:
            raise Failed("sta is not installed")
        except subprocess.TimeoutExpired:
            raise Failed(f"sta timed out after {STA_TIMEOUT} s")
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if line.startswith(("VIEWS error", "Error"))]
    if result.returncode or errors or "VIEWS done" not in output:
        raise Failed(f"sta exit {result.returncode}: {' | '.join(errors or output.splitlines()[-3:])}")
    return output


def run_sta(views, libs, corner, mode):
    sdc = views / "sdc" / f"{TOP}_{mode}.sdc"
    spef = views / "spef" / f"{TOP}_{corner}.spef"
    for path in [sdc, spef] + [pathlib.Path(lib) for lib in libs]:
        if not path.is_file():
            raise Failed(f"{path} is missing")
    script = STA_SCRIPT % {"libs": " ".join(libs), "netlist": views / f"{TOP}_physical.v", "top": TOP,
                           "spef": spef, "sdc": sdc, "clocks": " ".join(CLOCKS)}
    output = run_tcl(script)
    unknown = [line for line in output.splitlines() if re.match(r"Warning \d+: .* not found\.$", line)]
    if unknown:
        raise Failed(f"{len(unknown)} names not found, first: {unknown[0]}")
    found = re.search(r"^VIEWS annotation (.*)$", output, re.M)
    if not found:
        raise Failed("no parasitic annotation report")
    words = found.group(1).split()
    counts = dict(zip(words[::2], (int(value) for value in words[1::2])))
    if not {"unannotated", "partially"} <= set(counts):
        raise Failed(f"unparsed annotation report: {found.group(1)}")
    loaded = counts["unannotated"] - counts["floating"]
    if loaded or counts["partially"]:
        raise Failed(f"{loaded} loaded drivers without parasitics, {counts['partially']} partially annotated")
    paths = {}
    for clock, side, slack, start, end in re.findall(r"^VIEWS path (\S+) (max|min) (\S+) (\S+) (\S+)$", output, re.M):
        paths[clock, side] = (float(slack), start, end)
    missing = [clock for clock in CLOCKS if (clock, "max") not in paths]
    if missing:
        raise Failed(f"no setup path to {', '.join(missing)}")
    return f"{counts['unannotated']} drivers unannotated, none loaded; " + ", ".join(f"{clock} setup {paths[clock, 'max'][0]:.3f} hold "
                     + (f"{paths[clock, 'min'][0]:.3f}" if (clock, "min") in paths else "none") + " ns"
                     for clock in CLOCKS)


def check_link(views, libs):
    output = run_tcl(LINK_SCRIPT % {"libs": " ".join(libs), "netlist": views / f"{TOP}.v", "top": TOP})
    found = re.search(r"^VIEWS instances (\d+)$", output, re.M)
    if not found:
        raise Failed("link report missing")
    return f"{TOP}.v links with {found.group(1)} instances"


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="Liberty of the kit and the macros at a corner")
    arguments = parser.parse_args()
    libs = {corner: [path for name, path in arguments.lib if name == corner] for corner in CORNERS}

    failures = 0

    def check(name, function, *args):
        nonlocal failures
        try:
            result = function(*args)
            detail = result[-1] if isinstance(result, tuple) else result
            print(f"VIEWS {name}: pass, {detail}", flush=True)
            return result
        except Failed as error:
            failures += 1
            print(f"VIEWS {name}: FAIL, {error}", flush=True)
        except Exception as error:
            failures += 1
            print(f"VIEWS {name}: FAIL, {type(error).__name__}: {error}", flush=True)
        return None

    netlists = check("netlists", check_netlists, arguments.views)
    ports = netlists[0] if netlists else []
    check("scan chains", check_chains, arguments.views)
    lef = check("lef read", parse_lef, arguments.views / f"{TOP}.lef")
    if lef:
        lef = lef[0]
        check("lef pins", check_lef, lef, ports)
        check("gds", check_gds, arguments.views, lef["size"])
        check("liberty", check_liberty, arguments.views, list(lef["pins"]))
    else:
        failures += 3
        print("VIEWS lef pins, gds, liberty: FAIL, no LEF to compare with", flush=True)
    if libs[CORNERS[0]]:
        check("link", check_link, arguments.views, libs[CORNERS[0]])
    for corner in CORNERS:
        if not libs[corner]:
            failures += 1
            print(f"VIEWS sta {corner}: FAIL, no --lib for the corner", flush=True)
            continue
        for mode in MODES if corner == CORNERS[0] else MODES[:1]:
            check(f"sta {mode} {corner}", run_sta, arguments.views, libs[corner], corner, mode)

    print(f"VIEWS CHECK {'PASS' if not failures else f'FAIL ({failures})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
