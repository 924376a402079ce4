#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import sys

import netlist_sim

# Fail bit of each macro in BIST_STATUS (bit 0 is done)
FAIL_BITS = {
    "u_mem_win_h0_b0": 1, "u_mem_win_h0_b1": 2, "u_mem_win_h0_b2": 3,
    "u_mem_luma_h0_r0": 4, "u_mem_luma_h0_r1": 5,
    "u_mem_chroma_h0_0": 6, "u_mem_chroma_h0_1": 7, "u_mem_gain_h0": 8,
    "u_mem_win_h1_b0": 9, "u_mem_win_h1_b1": 10, "u_mem_win_h1_b2": 11,
    "u_mem_luma_h1_r0": 12, "u_mem_luma_h1_r1": 13,
    "u_mem_chroma_h1_0": 14, "u_mem_chroma_h1_1": 15, "u_mem_gain_h1": 16,
}
STATUS_LINE = re.compile(r"^BIST STATUS ([01xz]{17}) at ([\d.]+) ns$")
REQUEST_LINE = re.compile(r"^BIST request at ([\d.]+) ns, BIST_CTRL captured (\S)$")
FAULT = re.compile(r"^(\w+):(\d+):([01])$")
CORE = "i_SRAM_1P_behavioral_bm_bist"
WINDOW = re.compile(r"^(\d+):(\d+)$")
ACTIVITY_LINE = re.compile(r"^ACTIVITY (from|to) ([\d.]+) ns$")
SCOPE = "bist_tb/dut"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Memory BIST through the TAP on the netlist: clean, with a stuck read bit in one macro, "
                    "and with read bits 0 and 1 of another macro shorted.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or an OpenROAD database")
    parser.add_argument("--fault", default="u_mem_luma_h0_r1:17:0",
                        help="MACRO:BIT:VALUE, a read data bit of one macro held at VALUE in the second run")
    parser.add_argument("--short", default="u_mem_chroma_h1_0",
                        help="MACRO whose read data bits 0 and 1 are shorted as a wired AND in the third run")
    parser.add_argument("--activity", metavar="FOLDER",
                        help=f"write the clean run's switching activity of {SCOPE} (its nets and its cells' pins) "
                             "over --window into FOLDER as a VCD named after the window, bist_clk262-2309.vcd by "
                             f"default; give {SCOPE} as the scope when reading it")
    parser.add_argument("--window", default="262:2048", metavar="START:CYCLES",
                        help="clk cycles after the BIST request at which the dump starts, and its length. The "
                             "first pass (half 0, solid background) starts 6 cycles after the request, so the "
                             "default, cycles 262 to 2309, is its elements 1 to 4, where half 0's macros read and "
                             "then write each address; the 64-word gain macro is enabled for a quarter of it")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run at once")
    parser.add_argument("--work", default=os.path.join(netlist_sim.ROOT, "build", "sims", "bist_netlist"))
    return parser.parse_args()


def fault_module(work, fault):
    """A second top that forces one A_DOUT bit of one macro's model for the whole run."""
    found = FAULT.match(fault)
    if found is None or found.group(1) not in FAIL_BITS:
        raise netlist_sim.SimulationError(f"fault '{fault}' is not MACRO:BIT:VALUE with a known macro")
    macro, bit, value = found.group(1), int(found.group(2)), found.group(3)
    width = 48 if "chroma" in macro else 64
    if bit >= width:
        raise netlist_sim.SimulationError(f"{macro} has {width} data bits")
    path = os.path.join(work, "stuck_bit.v")
    with open(path, "w") as handle:
        handle.write("module stuck_bit;\n")
        handle.write(f"  initial force bist_tb.dut.\\{macro}.u_macro .A_DOUT[{bit}] = 1'b{value};\n")
        handle.write("endmodule\n")
    return path, FAIL_BITS[macro]


def short_module(work, macro):
    """A third top that ties read data bits 0 and 1 of one macro's model together as a wired AND."""
    if macro not in FAIL_BITS:
        raise netlist_sim.SimulationError(f"short '{macro}' is not a known macro")
    width = 48 if "chroma" in macro else 64
    core = f"bist_tb.dut.\\{macro}.u_macro .{CORE}"
    path = os.path.join(work, "short_bits.v")
    with open(path, "w") as handle:
        handle.write("module short_bits;\n")
        # Icarus does not follow a hierarchical right-hand side of a force, so the force is renewed at each read.
        handle.write(f"  always @({core}.dr_r)\n")
        handle.write(f"    force {core}.A_DOUT = {{{core}.dr_r[{width - 1}:2], {{2{{&{core}.dr_r[1:0]}}}}}};\n")
        handle.write("endmodule\n")
    return path, FAIL_BITS[macro]


def activity_plan(folder, window):
    found = WINDOW.match(window)
    if found is None or int(found.group(2)) == 0:
        raise netlist_sim.SimulationError(f"window '{window}' is not START:CYCLES")
    start, cycles = int(found.group(1)), int(found.group(2))
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(os.path.abspath(folder), f"bist_clk{start}-{start + cycles - 1}.vcd")
    if os.path.exists(path):
        os.remove(path)
    return path, [f"+activity={path}", f"+activity_start={start}", f"+activity_cycles={cycles}"]


def close_activity(path, lines):
    """Cut the dump at its $dumpoff and check that it spans the window the bench reported.

    $dumpoff sets every signal to x at the window's end, and OpenSTA would
    count each as half a transition, so that block is removed and the dump
    ends on the window's last timestamp.
    """
    times = dict(found.groups() for found in map(ACTIVITY_LINE.match, lines) if found)
    if set(times) != {"from", "to"}:
        raise netlist_sim.SimulationError("the clean run did not report its activity window")
    start, end = (round(float(times[key]) * 1000) for key in ("from", "to"))
    if not os.path.isfile(path):
        raise netlist_sim.SimulationError(f"no activity dump {path}")
    unit = first = last = cut = None
    with open(path, "r+b") as handle:
        offset = 0
        previous = b""
        for line in handle:
            if previous.strip() == b"$timescale":
                unit = line.strip()
            if line.startswith(b"#"):
                last = int(line[1:])
                first = last if first is None else first
            elif line.strip() == b"$dumpoff":
                cut = offset
                break
            offset += len(line)
            previous = line
        if cut is None:
            raise netlist_sim.SimulationError(f"{path} has no $dumpoff; the window did not close")
        handle.truncate(cut)
    if unit != b"1ps":
        raise netlist_sim.SimulationError(f"{path} has time unit {unit!r}, expected 1ps")
    if (first, last) != (start, end):
        raise netlist_sim.SimulationError(f"{path} spans {first} to {last} ps, the bench reported {start} to {end} ps")
    return start / 1000, end / 1000, os.path.getsize(path)


def run(work, name, sources, tops, plusargs=()):
    image, build_seconds = netlist_sim.compile_bench(work, name, tops, sources)
    lines, run_seconds = netlist_sim.run_bench(work, name, image, plusargs)
    return lines, build_seconds, run_seconds


def judge(lines, expected_fail_bits):
    """Return a list of problems; an empty list is a pass."""
    problems = [line for line in lines if line.startswith("BIST ERROR")]
    if "BIST END" not in lines:
        return problems + ["no BIST END line"]
    requests = [REQUEST_LINE.match(line) for line in lines if line.startswith("BIST request")]
    if len(requests) != 1 or requests[0] is None:
        return problems + ["no BIST request line"]
    if requests[0].group(2) != "0":
        problems.append(f"BIST_CTRL captured {requests[0].group(2)}, expected 0")
    statuses = [STATUS_LINE.match(line) for line in lines if line.startswith("BIST STATUS")]
    if not statuses or None in statuses:
        return problems + ["BIST_STATUS lines missing or unparsed"]
    for found in statuses:
        bits = found.group(1)[::-1]
        fail_bits = {bit for bit in range(1, 17) if bits[bit] != "0"}
        if bits[0] == "0" and fail_bits:
            problems.append(f"fail bits {sorted(fail_bits)} read while done is low at {found.group(2)} ns")
    last = statuses[-1].group(1)[::-1]
    if set(last) - {"0", "1"}:
        problems.append(f"unknown bits in the last BIST_STATUS read {statuses[-1].group(1)}")
    if last[0] != "1":
        problems.append(f"done never read as 1 (last read {last[0]} at {statuses[-1].group(2)} ns)")
    fail_bits = {bit for bit in range(1, 17) if last[bit] != "0"}
    if fail_bits != expected_fail_bits:
        problems.append(f"fail bits {sorted(fail_bits)}, expected {sorted(expected_fail_bits)}")
    return problems


def main():
    arguments = parse_arguments()
    try:
        work = netlist_sim.work_folder(arguments.work)
        netlist = netlist_sim.verilog_netlist(os.path.abspath(arguments.netlist), work)
        stuck, fault_bit = fault_module(work, arguments.fault)
        short, short_bit = short_module(work, arguments.short)
        sources = [os.path.join(netlist_sim.ROOT, "tb", "netlist", "bist_tb.sv"), netlist]
        sources += netlist_sim.cell_models(work) + netlist_sim.memory_models()
        activity, plusargs = activity_plan(arguments.activity, arguments.window) if arguments.activity else (None, [])
        runs = {
            "clean": (sources, ["bist_tb"], set()),
            "fault": (sources + [stuck], ["bist_tb", "stuck_bit"], {fault_bit}),
            "short": (sources + [short], ["bist_tb", "short_bits"], {short_bit}),
        }
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {name: pool.submit(run, work, name, run_sources, tops, plusargs if name == "clean" else ())
                       for name, (run_sources, tops, _) in runs.items()}
            results = {name: future.result() for name, future in futures.items()}
    except (netlist_sim.SimulationError, OSError) as error:
        print(f"BIST NETLIST FAIL: not evaluated ({error})")
        return 1

    print(f"netlist {netlist}")
    failed = 0
    for name, (_, _, expected) in runs.items():
        lines, build_seconds, run_seconds = results[name]
        what = {
            "clean": "no fault",
            "fault": f"{arguments.fault} (fail bit {fault_bit})",
            "short": f"{arguments.short} bits 0 and 1 wired AND (fail bit {short_bit})",
        }[name]
        statuses = [line for line in lines if line.startswith("BIST STATUS")]
        print(f"{name}: {what}, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
        for line in [line for line in lines if line.startswith("BIST request")] + statuses[-1:]:
            print(f"  {line}")
        problems = judge(lines, expected)
        if name == "clean" and activity:
            try:
                start, end, size = close_activity(activity, lines)
                print(f"  activity {activity}, {start:.3f} to {end:.3f} ns, {size / 1e6:.1f} MB, scope {SCOPE}")
            except (netlist_sim.SimulationError, OSError) as error:
                problems.append(f"activity dump: {error}")
        for problem in problems:
            print(f"  FAIL {problem}")
        if not problems:
            print("  PASS")
        failed += bool(problems)
    print("BIST NETLIST PASS" if failed == 0 else f"BIST NETLIST FAIL: {failed} of {len(runs)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
