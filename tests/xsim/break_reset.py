#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist_edit import connections, instance_of, module_names, net_key, read_cell_outputs, statements

# Cells that pass one input straight to their output, traced through to the register behind a port.
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$|sg13g2_dlygate\w+$|sg13g2_IOPadOut\w+$")
PASSING_INPUTS = ("A", "c2p")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)


def stop(message):
    print(f"break_reset: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Ties off the reset of the register behind one output port.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="an output port or one bit of it, such as scan_out[1]")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    models = [os.path.join(libs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(libs, "sg13g2_io", "verilog", "sg13g2_io.v")]
    for path in [arguments.netlist] + models:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    outputs = read_cell_outputs(models)

    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = module_names(text)
    if len(modules) != 1:
        stop(f"{arguments.netlist} holds {len(modules)} modules: the netlist must be flat")

    # DRIVERS OF EVERY NET
    drivers = {}
    aliases = {}
    spans = {}
    for begin, end in statements(text):
        statement = text[begin:end]
        match = ASSIGN.match(statement)
        if match:
            aliases[net_key(match.group(1))] = net_key(match.group(2))
            continue
        instance = instance_of(statement)
        if not instance:
            continue
        cell, name, body = instance
        pins = connections(statement, body)
        spans[name] = (begin, end, cell, pins)
        for pin, start, stop_at in pins:
            if cell not in outputs or pin in outputs[cell]:
                drivers.setdefault(net_key(statement[start:stop_at]), []).append((name, pin))

    # TRACE BACK TO THE REGISTER
    net = net_key(arguments.port)
    path = [net]
    while True:
        if net in aliases:
            net = aliases[net]
            path.append(net)
            continue
        found = drivers.get(net, [])
        if len(found) != 1:
            stop(f"net {net} has {len(found)} drivers (path {' <- '.join(path)})")
        name, pin = found[0]
        begin, end, cell, pins = spans[name]
        if cell not in outputs:
            stop(f"{net} is driven by {name}, an instance of {cell}: the netlist must be flat")
        if PASSING.match(cell):
            inputs = [(start, stop_at) for input_pin, start, stop_at in pins if input_pin in PASSING_INPUTS]
            if len(inputs) != 1:
                stop(f"{name} ({cell}) has no single input to follow")
            start, stop_at = inputs[0]
            net = net_key(text[begin + start:begin + stop_at])
            path.append(f"{name} <- {net}")
            continue
        if not {"D", "RESET_B"} <= {input_pin for input_pin, _, _ in pins}:
            stop(f"{net} comes from {name} ({cell}), which is not a register with a reset")
        break

    # RESET TIED INACTIVE AND D UNKNOWN
    statement = text[begin:end]
    for input_pin, start, stop_at in sorted(pins, key=lambda entry: -entry[1]):
        if input_pin == "RESET_B":
            statement = statement[:start] + "1'b1" + statement[stop_at:]
        elif input_pin == "D":
            statement = statement[:start] + "1'bx" + statement[stop_at:]
    with open(arguments.output, "w") as handle:
        handle.write(text[:begin] + statement + text[end:])
    print(f"break_reset: {name} ({cell}) behind {arguments.port}: RESET_B tied high, D unknown")
    print("break_reset: path " + " <- ".join(path))


if __name__ == "__main__":
    main()
