import argparse
import collections
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


class CannotRun(Exception):
    pass


def is_sram(iterm):
    return iterm.getInst().getMaster().isBlock()


def sram_side(net):
    """'input' for a net into an SRAM pin, 'output' for one from an SRAM pin, else None."""
    sides = set()
    for iterm in net.getITerms():
        if is_sram(iterm):
            sides.add("input" if iterm.isInputSignal() else "output")
    if "input" in sides:
        return "input"
    return "output" if sides else None


def pin_areas(iterm):
    mterm = iterm.getMTerm()
    gates = []
    if mterm.hasDefaultAntennaModel():
        model = mterm.getDefaultAntennaModel()
        gates = [(area, layer.getName()) for area, layer in model.getGateArea()]
    diffs = [(area, layer.getName()) for area, layer in mterm.getDiffArea()]
    return gates, diffs


def area_text(pairs):
    return ", ".join(f"{area:g} um2 on {layer}" for area, layer in pairs) or "none"


def find_sram_pin(block, pattern):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if re.fullmatch(pattern, iterm.getMTerm().getName()) and iterm.getNet() is not None:
                return iterm
    raise CannotRun(f"no connected SRAM pin matches {pattern}")


def read_violations(path):
    """Violated lines of a check_antennas report: net -> [(pin, layer, ratio, required)]."""
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    found = collections.defaultdict(list)
    net = pin = layer = None
    ratio = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if line.startswith("Net: "):
            net, pin, layer = text[5:], None, None
        elif text.startswith("Pin: "):
            pin = text[5:].split()[0]
        elif text.startswith("Layer: "):
            layer = text[7:]
        elif "area ratio:" in text:
            ratio = float(text.split(":")[1])
        elif text.startswith("Required ratio:"):
            if "(VIOLATED)" in text:
                if net is None or pin is None or layer is None or ratio is None:
                    raise CannotRun(f"{path} line {number}: violation outside a net, pin and layer")
                required = float(text.split(":")[1].split()[0])
                found[net].append((pin, layer, ratio, required))
        elif text and not text.startswith("["):
            raise CannotRun(f"{path} line {number} not understood: {text}")
    return found


def check(design, label, report):
    returned = design.evalTclString(f"check_antennas -report_file {{{report}}}")
    try:
        count = int(returned)
    except ValueError:
        raise CannotRun(f"check_antennas returned '{returned}'")
    violations = read_violations(report)
    if len(violations) != count:
        raise CannotRun(f"{label}: check_antennas counts {count} nets, its report holds {len(violations)}")
    return violations


def summary(block, label, violations):
    pins = {(net, pin) for net, lines in violations.items() for pin, *_ in lines}
    sides = collections.Counter(sram_side(block.findNet(net)) for net in violations)
    ports = sum(1 for net in violations if block.findNet(net).getBTerms())
    worst = max((line for lines in violations.values() for line in lines), key=lambda line: line[2], default=None)
    print(f"{label}: {len(violations)} nets, {len(pins)} pins; SRAM inputs {sides['input']}, "
          f"SRAM outputs {sides['output']}, other {sides[None]}; {ports} with a block port")
    if worst:
        net = next(net for net, lines in violations.items() if worst in lines)
        print(f"  worst ratio {worst[2]:.2f} against {worst[3]:.2f} on {worst[1]}, net {net}, pin {worst[0]}")


def main():
    parser = argparse.ArgumentParser(description="What check_antennas reads at the SRAM pins, and which diodes it needs.")
    parser.add_argument("--odb", required=True, help="routed database, read only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--input-pin", default=r"A_DIN\[5\]")
    parser.add_argument("--output-pin", default=r"A_DOUT\[5\]")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.odb).is_file():
        raise CannotRun(f"no database {arguments.odb}")
    # The Tech object must outlive the design, or readDb crashes.
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    # Without wires, check_antennas reports ANT-0008 and returns no count.
    if not any(net.getWire() is not None for net in block.getNets()):
        raise CannotRun(f"{arguments.odb} has no routed net")

    # AREAS AT ONE SRAM
    for kind, pattern in (("input", arguments.input_pin), ("output", arguments.output_pin)):
        net = find_sram_pin(block, pattern).getNet()
        print(f"SRAM {kind} net {net.getName()}")
        for iterm in net.getITerms():
            gates, diffs = pin_areas(iterm)
            print(f"  {iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()}): "
                  f"gate {area_text(gates)}; diffusion {area_text(diffs)}")
        report = out / f"sram_{kind}_net.rpt"
        design.evalTclString(f"check_antennas -verbose -net {{{net.getName()}}} -report_file {{{report}}}")
        print(f"  verbose report in {report}")

    # WITH THE DIODES
    diodes = [inst for inst in block.getInsts() if inst.getName().startswith("macro_diode_")]
    if not diodes:
        raise CannotRun("no macro_diode_ instance in the database")
    diode_nets = collections.Counter()
    for inst in diodes:
        net = inst.findITerm("A").getNet()
        if net is None:
            raise CannotRun(f"{inst.getName()} is not connected")
        diode_nets[net.getName()] += 1
    kinds = collections.Counter(sram_side(block.findNet(name)) for name in diode_nets.elements())
    print(f"{len(diodes)} macro_diode_ instances on {len(diode_nets)} nets: {kinds['input']} on SRAM input nets, "
          f"{kinds['output']} on SRAM output nets, {kinds[None]} elsewhere")
    with_diodes = check(design, "with diodes", out / "with_diodes.rpt")
    summary(block, "with diodes", with_diodes)

    # WITHOUT THE DIODES
    # The diodes are deleted in memory only. Their wires stay, so each net
    # keeps its metal and loses only the diode's diffusion.
    for inst in diodes:
        odb.dbInst.destroy(inst)
    without_diodes = check(design, "without diodes", out / "without_diodes.rpt")
    summary(block, "without diodes", without_diodes)

    # NETS THAT NEED A DIODE
    added = sorted(set(without_diodes) - set(with_diodes))
    cleared = sorted(set(with_diodes) - set(without_diodes))
    needed = collections.Counter()
    for name in added:
        needed[sram_side(block.findNet(name))] += diode_nets[name]
    print(f"violating only without the diodes: {len(added)} nets "
          f"({sum(1 for name in added if sram_side(block.findNet(name)) == 'input')} SRAM input, "
          f"{sum(1 for name in added if sram_side(block.findNet(name)) == 'output')} SRAM output), "
          f"carrying {sum(needed.values())} of the {len(diodes)} diodes "
          f"({needed['input']} input side, {needed['output']} output side)")
    print(f"violating only with the diodes: {len(cleared)} nets")
    with open(out / "needed_diodes.tsv", "w") as stream:
        stream.write("net\tside\tdiodes\tworst_ratio\trequired\tlayer\n")
        for name in added:
            pin, layer, ratio, required = max(without_diodes[name], key=lambda line: line[2] / line[3])
            stream.write(f"{name}\t{sram_side(block.findNet(name))}\t{diode_nets[name]}\t{ratio:.2f}\t{required:.2f}\t{layer}\n")
    print(f"nets and diodes in {out / 'needed_diodes.tsv'}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"ANTENNA STUDY FAIL: cannot run: {error}")
        status = 2
    # OpenROAD's Python shell turns sys.exit into exit code 1, so the process
    # ends here with the status itself.
    sys.stdout.flush()
    os._exit(status)
