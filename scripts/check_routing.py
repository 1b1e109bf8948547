#!/usr/bin/env -S openroad -python -no_splash -exit
"""Routing layers of a routed level"""
import argparse
import sys
import tomllib
from collections import defaultdict

import odb

from floorplan_area import InputError, read_block

SUPPLY_TYPES = ("POWER", "GROUND")
DECODER = odb.dbWireDecoder
LAYER_OPCODES = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)
KNOWN_OPCODES = set(LAYER_OPCODES) | {DECODER.POINT, DECODER.POINT_EXT, DECODER.VIA, DECODER.TECH_VIA,
                                      DECODER.RECT, DECODER.ITERM, DECODER.BTERM, DECODER.RULE}


class Tally:
    def __init__(self):
        self.wires = defaultdict(int)
        self.vias = defaultdict(int)
        self.nets = set()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def place(block, x, y):
    return f"({microns(block, x):.2f}, {microns(block, y):.2f}) um"


def stop(level, message, status=2):
    print(f"ERROR {message}", flush=True)
    print(f"check_routing: {level} FAIL ({message})", flush=True)
    sys.exit(status)


# A via's layers come from its own boxes, which hold the cut and both metals
# whether the via is the technology's or one that the router generated.
def via_layers(via):
    if via is None:
        return None
    layers = [box.getTechLayer() for box in via.getBoxes()]
    if not layers or None in layers:
        return None
    return layers


def via_name(layers):
    cuts = [layer.getName() for layer in layers if layer.getType() == "CUT"]
    if len(cuts) == 1:
        return cuts[0]
    return "-".join(sorted({layer.getName() for layer in layers}))


class Survey:
    def __init__(self, block, top_layer):
        self.block = block
        self.top_number = top_layer.getNumber()
        self.signal = Tally()
        self.supply = Tally()
        self.offences = {}
        self.unparsed = []

    def above(self, layers):
        high = [layer for layer in layers if layer.getNumber() > self.top_number]
        return max(high, key=lambda layer: layer.getNumber()) if high else None

    def offence(self, net, layer, kind, x, y):
        key = (net.getName(), layer.getName(), kind)
        if key not in self.offences:
            self.offences[key] = [0, place(self.block, x, y)]
        self.offences[key][0] += 1

    def wire(self, net, tally, layer, box):
        tally.wires[layer.getName()] += 1
        tally.nets.add(net.getName())
        if tally is self.signal and layer.getNumber() > self.top_number:
            self.offence(net, layer, "wire", *self.centre(box))

    def via(self, net, tally, via, x, y):
        layers = via_layers(via)
        if layers is None:
            self.unparsed.append(f"net {net.getName()}: a via at {place(self.block, x, y)} without layers")
            return
        tally.vias[via_name(layers)] += 1
        tally.nets.add(net.getName())
        high = self.above(layers)
        if tally is self.signal and high is not None:
            self.offence(net, high, f"{via_name(layers)} via", x, y)

    # Decode the whole wire once to refuse an opcode that the path reader
    # would pass over, then take its segments and vias path by path.
    def routed(self, net, tally):
        wire = net.getWire()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == DECODER.END_DECODE:
                break
            if opcode not in KNOWN_OPCODES:
                self.unparsed.append(f"net {net.getName()}: wire opcode {opcode}")
                return
            if opcode in LAYER_OPCODES and decoder.getLayer() is None:
                self.unparsed.append(f"net {net.getName()}: a path without a layer")
                return

        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                kind = shape.getType()
                if kind == odb.dbShape.SEGMENT and shape.getTechLayer() is not None:
                    self.wire(net, tally, shape.getTechLayer(), shape)
                elif kind == odb.dbShape.VIA:
                    self.via(net, tally, shape.getVia(), *self.centre(shape))
                elif kind == odb.dbShape.TECH_VIA:
                    self.via(net, tally, shape.getTechVia(), *self.centre(shape))
                else:
                    x, y = self.centre(shape)
                    self.unparsed.append(f"net {net.getName()}: shape of type {kind} at {place(self.block, x, y)}")

    def special(self, net, tally):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    self.via(net, tally, via, *box.getViaXY())
                elif box.getTechLayer() is not None:
                    self.wire(net, tally, box.getTechLayer(), box)
                else:
                    x, y = self.centre(box)
                    self.unparsed.append(f"net {net.getName()}: special shape without a layer at "
                                         f"{place(self.block, x, y)}")

    @staticmethod
    def centre(shape):
        return (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2


# parts of a rectangle outside another
def subtract(piece, cut):
    x0, y0, x1, y1 = piece
    a0, b0, a1, b1 = cut
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [piece]
    parts = [(x0, y0, a0, y1), (a1, y0, x1, y1), (max(x0, a0), y0, min(x1, a1), b0), (max(x0, a0), b1, min(x1, a1), y1)]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def covered(box, pads):
    pieces = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    for pad in pads:
        pieces = [part for piece in pieces for part in subtract(piece, (pad.xMin(), pad.yMin(), pad.xMax(), pad.yMax()))]
    return not pieces


# A port's pin above the top layer is the bond pad of its own pad cell, and
# anywhere else it is a signal on that layer. The pin may span the pad cell
# and its bond pad, so it is held to the union of both.
def check_pins(block, survey):
    on_pads = 0
    stray = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in SUPPLY_TYPES:
            continue
        pads = [iterm.getInst().getBBox() for iterm in net.getITerms()
                if iterm.getInst().getMaster().isPad() or iterm.getInst().getMaster().isCover()]
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getNumber() <= survey.top_number:
                    continue
                if covered(box, pads):
                    on_pads += 1
                else:
                    x, y = Survey.centre(box)
                    stray.append(f"FAIL  pin {bterm.getName()}: on {layer.getName()} at {place(block, x, y)}, "
                                 f"off its own pad")
    return on_pads, stray


def layer_text(tally, tech):
    order = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
    wires = ", ".join(f"{name} {tally.wires[name]}" for name in sorted(tally.wires, key=lambda name: order[name]))
    vias = ", ".join(f"{name} {tally.vias[name]}" for name in sorted(tally.vias, key=lambda name: order.get(name, 999)))
    return wires or "none", vias or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["retrack", "raintree"])
    parser.add_argument("--db", help="routed database or DEF, by default the level's final database")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="technology LEF first, then cell views, for a DEF")
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args(sys.argv[1:])
    level = arguments.level
    path = arguments.db or f"{arguments.build}/{level}/final/6_final.odb"
    print(f"check_routing: {level}, {path}", flush=True)

    # top layer of the specification
    try:
        limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(level, f"cannot read the limits: {error}")
    top_name = limits.get("routing", {}).get("top_layer")
    if top_name is None:
        stop(level, "the limits give no routing top_layer")

    # routed database
    try:
        block = read_block(path, arguments.lef)
    except InputError as error:
        stop(level, str(error))
    tech = block.getTech()
    top_layer = tech.findLayer(top_name)
    if top_layer is None:
        stop(level, f"the technology has no layer {top_name}")
    above = [layer.getName() for layer in tech.getLayers() if layer.getNumber() > top_layer.getNumber()]
    print(f"read {block.getName()}: {len(block.getNets())} nets, {len(block.getBTerms())} ports, "
          f"{len(block.getInsts())} instances; layers above {top_name}: {', '.join(above) or 'none'}", flush=True)

    # signal and supply routing
    survey = Survey(block, top_layer)
    signal_nets = 0
    special_signal = []
    for net in block.getNets():
        supply = net.getSigType() in SUPPLY_TYPES
        tally = survey.supply if supply else survey.signal
        if not supply:
            signal_nets += 1
            if net.getSWires():
                special_signal.append(net.getName())
        if net.getWire() is not None:
            survey.routed(net, tally)
        survey.special(net, tally)
    for label, tally in (("signal", survey.signal), ("supply", survey.supply)):
        wires, vias = layer_text(tally, tech)
        print(f"{label} nets routed: {len(tally.nets)}", flush=True)
        print(f"{label} wires by layer: {wires}", flush=True)
        print(f"{label} vias by cut layer: {vias}", flush=True)
    print(f"signal nets: {signal_nets}, with special wiring: {len(special_signal)}" +
          (f" ({', '.join(sorted(special_signal)[:5])})" if special_signal else ""), flush=True)

    # nothing to judge is not a pass
    if survey.unparsed:
        for line in survey.unparsed:
            print(f"ERROR {line}", flush=True)
        stop(level, f"{len(survey.unparsed)} wire shapes not understood")
    if not survey.signal.wires:
        stop(level, f"no routed signal wire in {path}")

    # signal pins above the top layer
    on_pads, stray = check_pins(block, survey)
    print(f"signal pins above {top_name}: {on_pads + len(stray)}, {on_pads} on their own pads", flush=True)
    for line in stray:
        print(line, flush=True)

    # signal wires and vias above the top layer
    for (net, layer, kind), (count, first) in sorted(survey.offences.items()):
        plural = "s" if count > 1 else ""
        where = "on" if kind == "wire" else "up to"
        print(f"FAIL  net {net}: {count} {kind}{plural} {where} {layer}, first at {first}", flush=True)

    nets = {net for net, _, _ in survey.offences}
    if nets or stray:
        faults = []
        if nets:
            faults.append(f"{len(nets)} signal net{'s' if len(nets) > 1 else ''} routed above {top_name}")
        if stray:
            faults.append(f"{len(stray)} signal pin{'s' if len(stray) > 1 else ''} above {top_name} off the pads")
        print(f"check_routing: {level} FAIL ({', '.join(faults)})", flush=True)
        sys.exit(1)
    print(f"check_routing: {level} PASS (no signal wire, via or pin above {top_name} outside the pads)", flush=True)
    sys.exit(0)


# A crash is reported as a check that could not run, not as a finding.
try:
    main()
except Exception as error:
    print(f"ERROR {type(error).__name__}: {error}", flush=True)
    print(f"check_routing: FAIL (the check stopped: {type(error).__name__})", flush=True)
    sys.exit(2)
