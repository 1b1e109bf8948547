#!/usr/bin/env python3
"""Pad ring cases for the pad list"""
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RING = HERE.parents[2] / "flow" / "raintree" / "pads.txt"

DIE = 2800
PITCH = 100
FIRST = 380
PAD_DEPTH = 180
PAD_WIDTH = 80
BOND = 70
SEAL = 70
SUPPLIES = {"VDD": ("sg13g2_IOPadVdd", "vdd"), "VSS": ("sg13g2_IOPadVss", "vss"),
            "IOVDD": ("sg13g2_IOPadIOVdd", "iovdd"), "IOVSS": ("sg13g2_IOPadIOVss", "iovss")}
OUTPUTS = ("rg_", "res_", "status")
ORIENTATIONS = {"west": "FE", "south": "N", "east": "W", "north": "FS"}


# pads of the ring file in its own order
def read_ring():
    ring = {"west": [], "south": [], "east": [], "north": []}
    for line in RING.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, *names = line.split()
        ring[edge].extend(names)
    return ring


def plain(name):
    return re.sub(r"[\[\]]", "_", name).strip("_")


# one pad cell and its bond pad, both as DEF components
def components(edge, position, name, cell):
    instance = f"u_pad_{plain(name)}_{edge}" if name in SUPPLIES else f"u_pad_{plain(name)}"
    low = position - PAD_WIDTH // 2
    bond_low = position - BOND // 2
    inner = BOND + SEAL
    if edge == "west":
        pad, bond = (inner, low), (SEAL, bond_low)
    elif edge == "east":
        pad, bond = (DIE - inner - PAD_DEPTH, low), (DIE - inner, bond_low)
    elif edge == "south":
        pad, bond = (low, inner), (bond_low, SEAL)
    else:
        pad, bond = (low, DIE - inner - PAD_DEPTH), (bond_low, DIE - inner)
    orientation = ORIENTATIONS[edge]
    return instance, [
        f"- {instance} {cell} + PLACED ( {pad[0] * 1000} {pad[1] * 1000} ) {orientation} ;",
        f"- IO_BOND_{instance} bondpad_70x70 + PLACED ( {bond[0] * 1000} {bond[1] * 1000} ) {orientation} ;",
    ]


def write_case(path, title, drop_pad=None, drop_bond=None, drop_port=None, shift=None):
    ring = read_ring()
    lines = []
    nets = {}
    supplies = {}
    pins = []
    for edge, names in ring.items():
        for index, name in enumerate(names):
            position = FIRST + index * PITCH
            if shift and shift[0] == name:
                position += shift[1]
            if name in SUPPLIES:
                cell, pin = SUPPLIES[name]
            elif name.startswith(OUTPUTS):
                cell, pin = "sg13g2_IOPadOut16mA", "pad"
            else:
                cell, pin = "sg13g2_IOPadIn", "pad"
            if name not in SUPPLIES and name != drop_port:
                direction = "OUTPUT" if cell == "sg13g2_IOPadOut16mA" else "INPUT"
                pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
            if name == drop_pad:
                continue
            instance, placed = components(edge, position, name, cell)
            if name == drop_bond:
                placed = placed[:1]
            lines.extend(placed)
            members = [f"( {instance} {pin} )"] + ([f"( IO_BOND_{instance} pad )"] if name != drop_bond else [])
            if name in SUPPLIES:
                supplies.setdefault(name, []).extend(members)
            else:
                nets[name] = members
    for name in SUPPLIES:
        pins.append(f"- {name.lower()}_ring + NET {name.lower()}_ring + SPECIAL + DIRECTION INOUT + USE "
                    f"{'GROUND' if name.endswith('SS') else 'POWER'} ;")

    text = [f"# {title}", f"# Written by tests/cases/pad_list/make_cases.py. Do not edit.",
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN raintree ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE * 1000} {DIE * 1000} ) ;",
            f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS",
            f"PINS {len(pins)} ;", *pins, "END PINS",
            f"SPECIALNETS {len(supplies)} ;"]
    for name, members in supplies.items():
        use = "GROUND" if name.endswith("SS") else "POWER"
        text.append(f"- {name.lower()}_ring ( PIN {name.lower()}_ring ) {' '.join(members)} + USE {use} ;")
    text += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, members in nets.items():
        port = f"( PIN {name} ) " if name != drop_port else ""
        text.append(f"- {name} {port}{' '.join(members)} ;")
    text += ["END NETS", "END DESIGN", ""]
    (HERE / path).write_text("\n".join(text))
    print(f"make_cases: wrote {path}", flush=True)


if not RING.exists():
    sys.exit(f"make_cases: {RING} not found")
write_case("ring.def", "every pad of the ring, 100 um apart on a 2,800 um die")
write_case("missing.def", "the ring without the adc_data[11] pad and its bond pad", drop_pad="adc_data[11]")
write_case("unbonded.def", "the ring without the bond pad of cmd_clk", drop_bond="cmd_clk")
write_case("no_port.def", "the ring without the port rst_n", drop_port="rst_n")
write_case("overlap.def", "the ring with res_data[1] moved 40 um onto res_data[0]", shift=("res_data[1]", -40))
