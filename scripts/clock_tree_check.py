#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SLOW_CORNER = "slow_1p08V_125C"
SKEW_LIMIT_PS = 300.0
INSERTION_LIMIT_NS = 2.5
WIDTH_FACTOR = 2.0
TREE_CELLS = r"^sg13g2_(buf|inv|slgcp|lgcp)_"


class CannotRun(Exception):
    pass


def tcl_value(value):
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise CannotRun(f"unusable character in {text!r}")
    return "{" + text + "}"


CLOCK_TCL = r"""
read_db $::ctc(odb)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
puts "ROUTED_NETS $routed"
puts "DBU [$block getDbUnitsPerMicron]"

# SLOW CORNER
read_liberty [file join $::ctc(lib_dir) sg13g2_stdcell_$::ctc(corner).lib]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set macros [$master getName] 1 }
}
foreach macro [dict keys $macros] {
  set lib [file join $::ctc(lib_dir) ${macro}_$::ctc(corner).lib]
  if {![file exists $lib]} { error "no Liberty for macro $macro: $lib" }
  read_liberty $lib
}
read_sdc $::ctc(sdc)
if {$::ctc(spef) ne ""} {
  read_spef $::ctc(spef)
  puts "PARASITICS SPEF $::ctc(spef)"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::ctc(rcx_rules)
  # The extraction stays in the database until it is written out and read
  # back: without this, the clocks were timed on pin loads alone (run 21e:
  # 1.697 ns of insertion where sign-off's paths show up to 2.67 ns).
  write_spef clock_tree.spef
  read_spef clock_tree.spef
  puts "PARASITICS extracted from the routed wires"
} else {
  source $::ctc(rc)
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}
puts ANNOTATION
report_parasitic_annotation
puts ANNOTATION_END
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $::ctc(clock)]
if {$clock eq ""} { error "no clock $::ctc(clock) in the SDC" }

# INSERTION DELAY
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  dict set sinks [get_full_name $pin] [list register $pin]
}
foreach macro [dict keys $macros] {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {![get_property $pin is_clock]} { continue }
      if {[lsearch [lmap found [get_property $pin clocks] { get_name $found }] $::ctc(clock)] < 0} { continue }
      dict set sinks [get_full_name $pin] [list macro $pin]
    }
  }
}
dict for {name entry} $sinks {
  lassign $entry kind pin
  puts "SINK $kind $name [get_property $pin arrival_max_rise]"
}
# The -clocks option of this OpenROAD's report_clock_skew stops with an error,
# so every clock is reported.
puts SKEW_REPORT
if {[catch {report_clock_skew} error]} { puts "SKEW_REPORT_ERROR $error" }
puts SKEW_REPORT_END

# TRUNK WIDTHS
# From the net of the clock port, through buffers, inverters and clock gates,
# down to the nets that feed leaf buffers. A net with a register, a latch or
# a macro among its loads is a leaf net and is not judged.
proc walk_trunk {block} {
  set port [$block findBTerm $::ctc(port)]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on port $::ctc(port)" }
  set pending [list [$port getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set loads 0
    set sink_loads 0
    set next {}
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$iterm isOutputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      if {![regexp $::ctc(tree_cells) [[$inst getMaster] getName]]} {
        incr sink_loads
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    lappend pending {*}$next
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    if {$loads == 0 || $sink_loads > 0} {
      puts "LEAF [$net getName] $loads $sink_loads"
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "TRUNK [$net getName] $loads $rule_name unrouted"
      continue
    }
    puts "TRUNK [$net getName] $loads $rule_name routed"
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} { continue }
        set layer [$shape getTechLayer]
        puts "SEGMENT [$net getName] [$layer getName] [$layer getWidth] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    foreach pin $pins { puts "PIN [$net getName] $pin" }
  }
}

if {$::ctc(widths) && $routed > 0} { walk_trunk $block }
puts SESSION_DONE
"""


def run_session(arguments, work, widths):
    sdc = Path(arguments.sdc) if arguments.sdc else Path(arguments.odb).with_suffix(".sdc")
    if not Path(arguments.odb).is_file():
        raise CannotRun(f"no database {arguments.odb}")
    if not sdc.is_file():
        raise CannotRun(f"no SDC for {arguments.odb} (looked for {sdc}); give --sdc")
    if arguments.spef and not Path(arguments.spef).is_file():
        raise CannotRun(f"no parasitics file {arguments.spef}")
    settings = {
        "odb": Path(arguments.odb).resolve(),
        "sdc": sdc.resolve(),
        "spef": Path(arguments.spef).resolve() if arguments.spef else "",
        "lib_dir": PLATFORM / "lib",
        "corner": SLOW_CORNER,
        "rc": PLATFORM / "setRC.tcl",
        "rcx_rules": PLATFORM / "rcx_patterns.rules",
        "clock": arguments.clock,
        "port": arguments.port,
        "tree_cells": arguments.tree_cells,
        "widths": int(widths),
    }
    header = "".join(f"set ::ctc({name}) {tcl_value(value)}\n" for name, value in settings.items())
    script = work / "clock_tree.tcl"
    script.write_text(header + CLOCK_TCL)
    log = work / "clock_tree.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(script)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work).returncode
    except FileNotFoundError:
        raise CannotRun("openroad is not on the PATH")
    text = log.read_text()
    if status != 0 or "SESSION_DONE" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise CannotRun(f"openroad stopped (exit {status}); see {log}\n{tail}")
    return text


def judge_timing(log, arguments, say, failures):
    parasitics = re.search(r"^PARASITICS (.*)$", log, re.M).group(1)
    sinks = re.findall(r"^SINK (\S+) (\S+) ?(\S*)$", log, re.M)
    if not sinks:
        raise CannotRun(f"no register or macro clock pin of {arguments.clock} found")
    missing = [name for kind, name, value in sinks if not re.fullmatch(r"-?[0-9.]+(e-?\d+)?", value)]
    if missing:
        raise CannotRun(f"{len(missing)} clock pins of {arguments.clock} have no arrival (first: {missing[0]})")
    arrivals = {name: float(value) for kind, name, value in sinks}
    registers = [arrivals[name] for kind, name, value in sinks if kind == "register"]
    macros = [arrivals[name] for kind, name, value in sinks if kind == "macro"]
    everything = list(arrivals.values())
    earliest = min(arrivals, key=arrivals.get)
    latest = max(arrivals, key=arrivals.get)
    skew_ps = (arrivals[latest] - arrivals[earliest]) * 1e3

    annotation = re.search(r"^ANNOTATION$(.*?)^ANNOTATION_END$", log, re.M | re.S)
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation.group(1) if annotation else "")
    if not unannotated:
        raise CannotRun("no parasitic annotation report in the session log")
    say(f"Clock {arguments.clock}, {SLOW_CORNER}, propagated, parasitics {parasitics}, "
        f"{unannotated.group(1)} drivers without parasitics")
    say(f"{'Sinks':24}{'Count':>7}{'Min ns':>9}{'Mean ns':>9}{'Max ns':>9}")
    for label, values in (("registers", registers), ("macro clock pins", macros), ("all", everything)):
        if values:
            say(f"{label:24}{len(values):>7}{min(values):>9.3f}{statistics.fmean(values):>9.3f}{max(values):>9.3f}")
    say(f"Earliest: {earliest} {arrivals[earliest]:.3f} ns")
    say(f"Latest:   {latest} {arrivals[latest]:.3f} ns")
    skew_ok = skew_ps <= arguments.skew_limit_ps
    insertion_ok = arrivals[latest] <= arguments.insertion_limit_ns
    say(f"Skew (latest - earliest arrival): {skew_ps:.0f} ps, limit {arguments.skew_limit_ps:.0f} ps  "
        f"{'PASS' if skew_ok else 'FAIL'}")
    say(f"Insertion delay (latest arrival): {arrivals[latest]:.3f} ns, limit {arguments.insertion_limit_ns:.2f} ns  "
        f"{'PASS' if insertion_ok else 'FAIL'}")
    section = re.search(r"^SKEW_REPORT$(.*?)^SKEW_REPORT_END$", log, re.M | re.S)
    found = re.search(rf"^Clock {re.escape(arguments.clock)}$.*?^\s*(-?[0-9.]+)\s+setup skew", section.group(1) if section else "", re.M | re.S)
    if found:
        say(f"report_clock_skew, for reference: {found.group(1)} ns")
    if not skew_ok:
        failures.append(f"skew {skew_ps:.0f} ps over {arguments.skew_limit_ps:.0f} ps")
    if not insertion_ok:
        failures.append(f"insertion delay {arrivals[latest]:.3f} ns over {arguments.insertion_limit_ns:.2f} ns")


def near(box, pins, reach):
    x1, y1, x2, y2 = box
    for left, bottom, right, top in pins:
        if x1 <= right + reach and x2 >= left - reach and y1 <= top + reach and y2 >= bottom - reach:
            return True
    return False


def judge_widths(log, arguments, dbu, say, failures):
    trunks = re.findall(r"^TRUNK (\S+) (\d+) (\S+) (\S+)$", log, re.M)
    leaves = re.findall(r"^LEAF (\S+) (\d+) (\d+)$", log, re.M)
    if not trunks:
        raise CannotRun(f"no trunk net found below port {arguments.port}")
    segments = {}
    for net, layer, minimum, *box in re.findall(r"^SEGMENT (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        segments.setdefault(net, []).append((layer, int(minimum), tuple(int(value) for value in box)))
    pins = {}
    for net, *box in re.findall(r"^PIN (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        pins.setdefault(net, []).append(tuple(int(value) for value in box))

    reach = round(arguments.taper_um * dbu)
    say(f"Trunk nets of {arguments.port}: {len(trunks)}; leaf nets below them: {len(leaves)}")
    say(f"Each wire segment must be at least {WIDTH_FACTOR:g} x its layer's minimum width. A narrower segment "
        f"within {arguments.taper_um:g} um of a pin of the net is a pin taper and is listed, not judged.")
    say(f"{'Net':44}{'Loads':>6}  {'Rule':14}{'Segments':>9}{'Narrow':>8}{'Taper':>7}{'Length um':>11}  Result")
    narrow_total = 0
    taper_total = 0
    for net, loads, rule, state in trunks:
        if state != "routed":
            say(f"{net:44}{loads:>6}  {rule:14}{'-':>9}{'-':>8}{'-':>7}{'-':>11}  FAIL unrouted")
            failures.append(f"trunk net {net} is not routed")
            continue
        shapes = segments.get(net, [])
        narrow = []
        taper = []
        length = 0.0
        for layer, minimum, box in shapes:
            width = min(box[2] - box[0], box[3] - box[1])
            length += max(box[2] - box[0], box[3] - box[1]) / dbu
            if width >= WIDTH_FACTOR * minimum:
                continue
            if near(box, pins.get(net, []), reach):
                taper.append((layer, width, box))
            else:
                narrow.append((layer, width, box))
        passed = bool(shapes) and not narrow
        say(f"{net:44}{loads:>6}  {rule:14}{len(shapes):>9}{len(narrow):>8}{len(taper):>7}{length:>11.1f}  "
            f"{'PASS' if passed else 'FAIL'}")
        for layer, width, box in narrow[:arguments.list]:
            say(f"    narrow {layer} {width / dbu:.3f} um at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) - ({box[2] / dbu:.3f}, {box[3] / dbu:.3f})")
        if not shapes:
            failures.append(f"trunk net {net} has no wire segment")
        narrow_total += len(narrow)
        taper_total += len(taper)
    if narrow_total:
        failures.append(f"{narrow_total} trunk wire segments narrower than {WIDTH_FACTOR:g} x minimum width")
    say(f"Narrow segments: {narrow_total}; pin tapers: {taper_total}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database after the tree (4_cts) or routed (5_route, 6_final)")
    parser.add_argument("--sdc", help="constraints (default: beside the database)")
    parser.add_argument("--spef", help="parasitics of a routed database (default: extracted afresh)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--skew-limit-ps", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--insertion-limit-ns", type=float, default=INSERTION_LIMIT_NS)
    parser.add_argument("--no-widths", action="store_true", help="leave out the trunk width check")
    parser.add_argument("--taper-um", type=float, default=0.5)
    parser.add_argument("--tree-cells", default=TREE_CELLS, help="masters the walk passes through")
    parser.add_argument("--list", type=int, default=5, help="narrow segments listed per net")
    parser.add_argument("--out", default="build/clock_tree_check")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    say = lines.append
    try:
        log = run_session(arguments, work, not arguments.no_widths)
        dbu = int(re.search(r"^DBU (\d+)$", log, re.M).group(1))
        routed = int(re.search(r"^ROUTED_NETS (\d+)$", log, re.M).group(1))
        say(f"Database: {arguments.odb} ({'routed' if routed else 'not routed'})")
        judge_timing(log, arguments, say, failures)
        say("")
        if arguments.no_widths:
            say("Trunk widths: not checked (--no-widths)")
        elif not routed:
            say("Trunk widths: cannot run, the database has no routed wires")
            failures.append("trunk widths cannot be checked on a database without routing (give --no-widths to leave them out)")
        else:
            judge_widths(log, arguments, dbu, say, failures)
    except CannotRun as error:
        print("\n".join(lines))
        print(f"CLOCK TREE CHECK FAIL: cannot run: {error}")
        return 2
    report = "\n".join(lines + [f"FAIL {failure}" for failure in failures]
                       + [f"CLOCK TREE CHECK {'FAIL' if failures else 'PASS'}"])
    (work / "clock_tree_check.rpt").write_text(report + "\n")
    print(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
