"""Flush a pseudo-random pattern through every scan chain of a stitched netlist in Verilator."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

EXTRA_BITS = 256
HERE = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"chain file {path} not found")
    chains = {}
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            index, scan_in, scan_out, length = int(fields[1]), fields[2], fields[3], int(fields[4])
            if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                fail(f"chain {index} runs from {scan_in} to {scan_out}")
            chains[index] = length
        elif fields[0] == "cell":
            cells.setdefault(int(fields[1]), []).append(fields[3])
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains {sorted(chains)}")
    return chains, cells


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\n\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        fail(f"instance {name} not found in the netlist")
    return match


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)", connections, re.DOTALL)
    if not match:
        fail(f"pin {pin} not found")
    net = match.group(1).strip()
    return net + " " if net.startswith("\\") else net


def break_chain(text, cells):
    """Feeds one flop in the middle of chain 0 from two places earlier, so that the chain is one stage short."""
    order = cells.get(0, [])
    if len(order) < 8:
        fail("chain 0 is too short to break")
    victim = order[len(order) // 2]
    source = order[len(order) // 2 - 2]
    source_q = pin_net(instance_span(text, source).group(1), "Q")
    span = instance_span(text, victim)
    connections = re.sub(r"\.SCD\((.*?)\)", lambda _: f".SCD({source_q})", span.group(1), count=1, flags=re.DOTALL)
    print(f"broken chain: scan input of {victim} taken from {source}")
    return text[: span.start(1)] + connections + text[span.end(1) :]


def top_ports(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.DOTALL)
    if not match:
        fail(f"module {top} not found in the netlist")
    ports = {}
    for direction, width, names in re.findall(
        r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.MULTILINE
    ):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def write_header(path, top, ports, chains, clocks):
    for needed in ["scan_in", "scan_out", "scan_en", "test_mode", *clocks]:
        if needed not in ports:
            fail(f"port {needed} not found on {top}")
    resets = [name for name, direction in ports.items() if direction == "input" and name.endswith("rst_n")]
    lengths = ", ".join(str(chains[k]) for k in sorted(chains))
    lines = [
        f'#include "V{top}.h"',
        f"#define SCAN_MODEL V{top}",
        f"#define SCAN_CHAINS {len(chains)}",
        f"#define SCAN_EXTRA_BITS {EXTRA_BITS}",
        f"static const int scan_lengths[] = {{{lengths}}};",
        f"static void set_static_inputs(V{top} &model) {{",
        "  model.test_mode = 1;",
        "  model.scan_en = 1;",
        *[f"  model.{name} = 1;" for name in resets],
        "}",
        f"static void set_clocks(V{top} &model, int level) {{",
        *[f"  model.{name} = level;" for name in clocks],
        "}",
        f"static void set_scan_in(V{top} &model, uint64_t bits) {{ model.scan_in = bits; }}",
        f"static uint64_t get_scan_out(V{top} &model) {{ return model.scan_out; }}",
    ]
    path.write_text("\n".join(lines) + "\n")
    print(f"reset pins held released: {' '.join(resets) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", type=Path, required=True, help="chain file of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, comma separated")
    parser.add_argument("--partition-netlist", type=Path, action="append", default=[])
    parser.add_argument("--liberty", type=Path, action="append", required=True, help="Liberty of cells to model")
    parser.add_argument("--macro-liberty", type=Path, action="append", default=[], help="Liberty of a blackbox")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--break-chain", action="store_true", help="feed one flop from the wrong place")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    for path in [args.netlist, *args.liberty, *args.partition_netlist, *args.macro_liberty]:
        if not path.is_file():
            fail(f"{path} not found")
    for tool in ["verilator", "yosys"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    chains, cells = read_chains(args.chains)
    args.work.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    models = args.work / "cell_models.v"
    blackboxes = args.work / "blackboxes.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    script += "".join(f"read_liberty -lib {path}; " for path in args.macro_liberty)
    script += f"write_verilog -noattr {models}; write_verilog -noattr -blackboxes {blackboxes}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # NETLIST
    text = args.netlist.read_text()
    if args.break_chain:
        text = break_chain(text, cells)
    netlist = args.work / "netlist.v"
    netlist.write_text(text)
    clocks = [name for name in args.clocks.split(",") if name]
    write_header(args.work / "scan_ports.h", args.top, top_ports(text, args.top), chains, clocks)

    # BUILD
    build = args.work / "obj"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--top-module", args.top,
        "--Mdir", str(build), "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
        "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", f"-O0 -I{args.work.resolve()}",
        str(HERE / "tb/scan/scan_shift.cpp"), str(models), str(blackboxes), str(HERE / "tb/scan/clock_gate_cells.v"),
        *[str(path) for path in args.partition_netlist], str(netlist),
    ]
    with open(args.work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator failed, see {args.work / 'verilator.log'}")
    built = time.time()

    # SHIFT
    result = subprocess.run([str(build / "scan_shift")])
    print(f"build {built - start:.0f} s, shift {time.time() - built:.0f} s")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
