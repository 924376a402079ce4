#!/usr/bin/env python3

import argparse
import re
import sys

KEEPOUT_UM = 250.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Plant a fault in a built netlist or database, in place, in a throw-away copy of the build.")
    commands = parser.add_subparsers(dest="command", required=True)
    tie = commands.add_parser("tie", help="tie one input pin (or one bit of a bus pin) of an instance to a constant")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--instance", required=True)
    tie.add_argument("--pin", required=True, help="PIN or PIN[BIT]")
    tie.add_argument("--value", choices=["0", "1"], required=True)
    scan = commands.add_parser("scan-break", help="tie the scan input of a chain's first flop to 0")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--chains", required=True, help="scan chain report of the stitching step")
    scan.add_argument("--chain", type=int, required=True)
    keepout = commands.add_parser("keepout-cell", help="move one standard cell into the south-west keep-out")
    keepout.add_argument("--odb", required=True)
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    return parser.parse_args(arguments)


# NETLIST EDITS

def closing(text, start):
    # The index just past the parenthesis that closes the one at start.
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def tie_pin(path, instance, pin, value):
    with open(path) as handle:
        text = handle.read()
    escaped = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance
    found = [match.start() for match in re.finditer(r"(?<=\s)" + re.escape(escaped) + r"\s+\(", text)]
    if len(found) != 1:
        raise ValueError(f"instance {instance} found {len(found)} times in {path}")
    start = text.index("(", found[0] + len(escaped))
    end = closing(text, start)
    body = text[start:end]

    name, _, bit = pin.partition("[")
    connection = re.search(r"\." + re.escape(name) + r"\s*\(", body)
    if connection is None:
        raise ValueError(f"{instance} has no connection to {name}")
    open_at = connection.end() - 1
    close_at = closing(body, open_at)
    net = body[open_at + 1:close_at - 1].strip()
    constant = f"1'b{value}"
    if bit:
        index = int(bit.rstrip("]"))
        if not (net.startswith("{") and net.endswith("}")):
            raise ValueError(f"{instance}.{name} is connected to {net}, not to a concatenation of bits")
        bits = [entry.strip() for entry in net[1:-1].split(",")]
        if not 0 <= index < len(bits):
            raise ValueError(f"{instance}.{name} has {len(bits)} bits, no bit {index}")
        old = bits[len(bits) - 1 - index]
        bits[len(bits) - 1 - index] = constant
        replaced = "{" + ", ".join(bits) + "}"
    else:
        old = net
        replaced = constant
    body = body[:open_at + 1] + replaced + body[close_at - 1:]
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{path}: {instance}.{pin} tied to {constant}, was {old}")


def first_flop(chains, chain):
    with open(chains) as handle:
        for line in handle:
            found = re.match(r"chain (\d+) length \d+ first (\S+) last \S+$", line.strip())
            if found and int(found.group(1)) == chain:
                return found.group(2).replace("\\", "")
    raise ValueError(f"chain {chain} not in {chains}")


# DATABASE EDITS

def keepout_cell(path):
    # Only inside OpenROAD: openroad -python -exit scripts/make_fault.py -- keepout-cell --odb ...
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    dbu = db.getTech().getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or re.match(r"sg13g2_(fill|decap|tap)", master.getName()):
            continue
        inst.setPlacementStatus("PLACED")
        x = core.xMin() + round(KEEPOUT_UM / 2 * dbu)
        y = core.yMin() + round(KEEPOUT_UM / 2 * dbu)
        inst.setLocation(x, y)
        odb.write_db(db, path)
        print(f"{path}: {inst.getName()} ({master.getName()}) moved to ({x / dbu:.2f}, {y / dbu:.2f}) um")
        return
    raise ValueError(f"no standard cell in {path}")


def main():
    arguments = parse_arguments()
    try:
        if arguments.command == "tie":
            tie_pin(arguments.netlist, arguments.instance, arguments.pin, arguments.value)
        elif arguments.command == "scan-break":
            tie_pin(arguments.netlist, first_flop(arguments.chains, arguments.chain), "SCD", "0")
        else:
            keepout_cell(arguments.odb)
    except (OSError, ValueError) as error:
        print(f"make_fault: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
