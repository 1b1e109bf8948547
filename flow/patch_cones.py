#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import fnmatch
import json
import pathlib
import re
import subprocess
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def flatten(netlist, libs, json_path):
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += (f"read_verilog {netlist}; hierarchy -top raintree; "
               f"setattr -mod -unset keep_hierarchy *; flatten; write_json {json_path}")
    print(f"patch: flattening {netlist}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"patch: yosys failed:\n{result.stderr[-2000:]}")
    with open(json_path) as handle:
        return json.load(handle)["modules"]["raintree"]


def layout_name(cell_name, cell):
    path = cell.get("attributes", {}).get("hdlname")
    return "/".join(path.split()) if path else cell_name


def base_name(name):
    return SUFFIX.sub("", name)


def is_register(cell):
    ports = cell.get("port_directions")
    return ports is not None and ("CLK" in ports or "GATE" in ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--registers", required=True, help="changed registers and kept nets, by layout name")
    args = parser.parse_args()
    args.register = []
    args.stop = []
    with open(args.registers) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("static", "tap"):
                continue
            if len(words) != 2 or words[0] not in ("register", "stop"):
                sys.exit(f"patch: cannot read '{line.strip()}' in {args.registers}")
            getattr(args, words[0] if words[0] == "stop" else "register").append(words[1])

    plan_path = pathlib.Path(args.plan)
    module = flatten(args.netlist, args.lib, plan_path.with_suffix(".json"))
    cells = module["cells"]

    # drivers and names of every bit
    driver = {}
    loose = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions is None or directions.get(port) == "":
                    loose.setdefault(bit, (name, port))
                elif directions.get(port) == "output":
                    driver[bit] = (name, port)
    for port in module["ports"].values():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver.setdefault(bit, ("", "port"))
    names = {}
    for net_name, net in module["netnames"].items():
        path = net.get("attributes", {}).get("hdlname")
        layout = "/".join(path.split()) if path else net_name.replace(".", "/")
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(layout)
    stops = set(args.stop)

    # changed registers by their layout names
    registers = {}
    for name, cell in cells.items():
        if is_register(cell):
            base = base_name(layout_name(name, cell))
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in args.register):
                registers[base] = name
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(base, pattern) for base in registers):
            sys.exit(f"patch: no register of the netlist matches {pattern}")
    print(f"patch: {len(registers)} changed registers", flush=True)

    # Walk each input back to registers, macros, ports, constants and kept
    # nets. The mapper's buffers are left out, since the patch buffers its
    # nets by hand.
    copied = {}
    nets = {}
    lines = []

    def source(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                sys.exit(f"patch: undriven input bit {bit}")
            return f"{{tie {bit}}}"
        kept = names.get(bit, set()) & stops
        if kept:
            return f"{{net {sorted(kept)[0]}}}"
        if bit not in driver:
            if bit in loose:
                cell_name, port = loose[bit]
                return f"{{pin {layout_name(cell_name, cells[cell_name])} {port}}}"
            sys.exit(f"patch: no driver for {sorted(names.get(bit, {'?'}))}")
        cell_name, port = driver[bit]
        if cell_name == "":
            sys.exit(f"patch: a cone reaches the input port {sorted(names.get(bit, {'?'}))}")
        cell = cells[cell_name]
        if is_register(cell):
            return f"{{register {base_name(layout_name(cell_name, cell))} {port}}}"
        if not cell["type"].startswith("sg13g2_") or cell["type"].startswith("sg13g2_IOPad"):
            return f"{{pin {layout_name(cell_name, cell)} {port}}}"
        if cell["type"].startswith("sg13g2_buf_"):
            return source(cell["connections"]["A"][0])
        copy(cell_name)
        if bit not in nets:
            nets[bit] = len(nets)
            lines.append(f"patch_net {nets[bit]}")
            lines.append(f"patch_pin cell {copied[cell_name]} {port} {{new {nets[bit]}}}")
        return f"{{new {nets[bit]}}}"

    def copy(cell_name):
        if cell_name in copied:
            return
        cell = cells[cell_name]
        copied[cell_name] = len(copied)
        lines.append(f"patch_cell {copied[cell_name]} {cell['type']}")
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                lines.append(f"patch_pin cell {copied[cell_name]} {port} {source(bits[0])}")

    for base in sorted(registers):
        cell = cells[registers[base]]
        lines.append(f"patch_register {{{base}}} {cell['type']} {{{layout_name(registers[base], cell)}}}")
    for base in sorted(registers):
        cell = cells[registers[base]]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and port != "CLK":
                lines.append(f"patch_pin register {{{base}}} {port} {source(bits[0])}")

    # write the plan
    with open(plan_path, "w") as plan:
        plan.write(f"# Cones of the changed registers, written by flow/patch_cones.py from {args.netlist}\n")
        plan.write(f"# {len(registers)} registers, {len(copied)} cells, {len(nets)} nets\n")
        plan.write("\n".join(lines) + "\n")
    print(f"patch: {len(copied)} cells and {len(nets)} nets in the cones of {len(registers)} registers", flush=True)
    for name in sorted(copied, key=copied.get):
        print(f"patch: cell {copied[name]} {cells[name]['type']} from {layout_name(name, cells[name])}")


if __name__ == "__main__":
    main()
