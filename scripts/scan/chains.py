"""Scan chain tracing through a two-level netlist"""

import math
import re
from collections import defaultdict

from netlist import NetlistError

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")

# cells that pass a signal from one pin to another, and whether they invert it
PASS_THROUGH = [
    (re.compile(r"sg13g2_buf_\d+\Z"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1\Z"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+\Z"), "A", "Y", True),
    (re.compile(r"sg13g2_IOPadIn\Z"), "pad", "p2c", False),
    (re.compile(r"sg13g2_IOPadOut\d+mA\Z"), "c2p", "pad", False),
]

# cells that pass a clock, with the pin that it takes in shift
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_1\Z")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d\Z")

# ports held at 1 in shift
SHIFT_HIGH = ("test_mode", "scan_en", "rst_n")


class ChainError(Exception):
    pass


def pass_through(cell):
    for pattern, source, sink, inverting in PASS_THROUGH:
        if pattern.match(cell):
            return source, sink, inverting
    return None


class Level:
    """Connectivity of one module, with aliases from assignments joined."""

    def __init__(self, module, cells):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)

        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_nets = {}
        for port in module.port_order:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"{module.path}: port {port} has no direction")
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[self.find(bit)] = ("port", bit)

        for instance in module.instances:
            pins = cells.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{module.path}: no model of cell {instance.cell} ({instance.name})")
            nets = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin not in pins:
                    raise NetlistError(f"{module.path}: {instance.cell} has no pin {pin} ({instance.name})")
                direction, bounds = pins[pin]
                if bounds is None:
                    names = [pin]
                else:
                    msb, lsb = bounds
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                if len(names) != len(bits):
                    raise NetlistError(f"{module.path}: {instance.name} pin {pin} has {len(bits)} bits, not {len(names)}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    nets[name] = net
                    if direction == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads[net].append((instance, name))
            self.pin_nets[instance.name] = nets

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        return self.pin_nets[instance.name].get(pin)

    def instances(self, pattern):
        return [instance for instance in self.module.instances if pattern.match(instance.cell)]


class Design:
    """The top level with its partition."""

    def __init__(self, top, block, cells):
        cells = dict(cells)
        cells[block.name] = {port: (block.directions[port], block.ranges.get(port)) for port in block.port_order}
        self.block = Level(block, cells)
        self.top = Level(top, cells)
        block_instances = [instance for instance in top.instances if instance.cell == block.name]
        if len(block_instances) != 1:
            raise ChainError(f"{top.name} holds {len(block_instances)} instances of {block.name}, not one")
        self.block_instance = block_instances[0]
        self.clock_edges = {}

    # Find where a signal goes next along a chain: a scan data pin, a scan
    # input of the partition or a chain's end port, through buffers and
    # inverters. Other loads are the flip-flops' own logic.
    def successors(self, level, net, inverted, end_ports, block_inputs):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in end_ports:
                if level.find(port) == net:
                    found.append(("port", port, inverted))
            for instance, pin in level.loads.get(net, ()):
                if pin == "SCD" and SCAN_FLOP.match(instance.cell):
                    found.append(("flop", instance, inverted))
                elif level is self.top and instance is self.block_instance and pin in block_inputs:
                    found.append(("block", pin, inverted))
                else:
                    through = pass_through(instance.cell)
                    if through and pin == through[0]:
                        output = level.net(instance, through[1])
                        if output is not None:
                            stack.append((output, inverted ^ through[2]))
        return found

    # Follow a clock pin back to the clk port and count its inversions.
    def clock_edge(self, level, net):
        key = (id(level), net)
        if key in self.clock_edges:
            return self.clock_edges[key]
        path = []
        inverted = False
        while True:
            path.append(net)
            driver = level.drivers.get(net)
            if driver is None:
                raise ChainError(f"clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                if level is self.block and pin == "clk":
                    level = self.top
                    net = level.net(self.block_instance, "clk")
                    continue
                if level is self.top and pin == "clk":
                    break
                raise ChainError(f"clock net {net} comes from port {pin}, not clk")
            through = pass_through(instance.cell)
            if through and pin == through[1]:
                net = level.net(instance, through[0])
                inverted ^= through[2]
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = level.net(instance, "CLK")
            elif CLOCK_MUX.match(instance.cell) and pin == "X":
                select = self.constant(level, level.net(instance, "S"))
                net = level.net(instance, "A1" if select else "A0")
            else:
                raise ChainError(f"clock net {net} is driven by {instance.cell} {instance.name} pin {pin}")
            if net is None:
                raise ChainError(f"clock path through {instance.name} is open")
        edge = "fall" if inverted else "rise"
        self.clock_edges[key] = edge
        return edge

    # Value of a select in shift: a tie cell or a test port, through buffers.
    def constant(self, level, net):
        inverted = False
        while net is not None:
            if net in ("1'b0", "1'b1"):
                return (net == "1'b1") ^ inverted
            driver = level.drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "port":
                if level is self.block and pin in SHIFT_HIGH:
                    level = self.top
                    net = level.net(self.block_instance, pin)
                    continue
                if level is self.top and pin in SHIFT_HIGH:
                    return not inverted
                break
            if instance.cell == "sg13g2_tiehi":
                return not inverted
            if instance.cell == "sg13g2_tielo":
                return inverted
            through = pass_through(instance.cell)
            if not (through and pin == through[1]):
                break
            net = level.net(instance, through[0])
            inverted ^= through[2]
        raise ChainError(f"select net {net} is not constant in shift")

    def flop_step(self, level, flop, end_ports, block_inputs):
        found = []
        for pin, inverted in (("Q", False), ("Q_N", True)):
            net = level.net(flop, pin)
            if net is not None:
                found += self.successors(level, net, inverted, end_ports, block_inputs)
        return found

    def trace(self, chain, scan_in, scan_out, chain_in, chain_out):
        """Flip-flops of one chain in shift order, each with its level and clock edge."""
        top = self.top
        block_inputs = [f"{scan_in}[{index}]" for index in range(4)]
        block_outputs = [f"{scan_out}[{index}]" for index in range(4)]
        chain_ends = [f"{chain_out}[{index}]" for index in range(4)]

        # from the scan-in pad to the partition
        found = self.successors(top, top.find(f"{chain_in}[{chain}]"), False, [], block_inputs)
        if len(found) != 1 or found[0][0] != "block" or found[0][1] != block_inputs[chain]:
            raise ChainError(f"{chain_in}[{chain}] reaches {describe(found)}, not {scan_in}[{chain}] of the partition")
        inverted = found[0][2]

        flops = []
        seen = set()
        level = self.block
        net = self.block.find(block_inputs[chain])
        found = self.successors(level, net, inverted, block_outputs, [])
        while True:
            if len(found) != 1:
                last = flops[-1][1].name if flops else f"{scan_in}[{chain}]"
                raise ChainError(f"after {last} ({len(flops)} flip-flops in) the chain reaches {describe(found)}")
            kind, target, inverted = found[0]
            if kind == "flop":
                if target.name in seen:
                    raise ChainError(f"the chain returns to {target.name}")
                seen.add(target.name)
                edge = self.clock_edge(level, level.net(target, "CLK"))
                flops.append((level.module.name, target, edge))
                ends = block_outputs if level is self.block else chain_ends
                found = self.flop_step(level, target, ends, [])
            elif kind == "port" and level is self.block:
                if target != block_outputs[chain]:
                    raise ChainError(f"the chain leaves the partition on {target}, not {block_outputs[chain]}")
                level = self.top
                net = top.net(self.block_instance, target)
                if net is None:
                    raise ChainError(f"{target} of the partition is not connected")
                found = self.successors(level, net, inverted, chain_ends, [])
            elif kind == "port":
                if target != chain_ends[chain]:
                    raise ChainError(f"the chain ends on {target}, not {chain_ends[chain]}")
                return flops, inverted
            else:
                raise ChainError(f"the chain reaches {describe(found)}")

    def scan_flops(self):
        counts = {}
        for level in (self.block, self.top):
            counts[level.module.name] = (
                [instance.name for instance in level.instances(SCAN_FLOP)],
                [instance.name for instance in level.instances(PLAIN_FLOP)],
            )
        return counts


def describe(found):
    if not found:
        return "nothing"
    names = []
    for kind, target, _ in found:
        names.append(target.name if kind == "flop" else f"{kind} {target}")
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def shift_length(edges):
    """Cycles from a bit driven a quarter period after a rising edge of clk
    to the first pad sample, taken three quarters after an edge, that shows it."""
    time = 0.25
    for edge in edges:
        phase = 0.0 if edge == "rise" else 0.5
        time = phase + math.floor(time - phase) + 1
    return math.ceil(time - 0.75)
