#!/usr/bin/env python3
# Interface budget sheet

import argparse
import bisect
import math
import os
import re
import sys
from pathlib import Path


class BudgetError(Exception):
    pass


def progress(message):
    print(f"budget: {message}", flush=True)


NOTES = set()


def note(message):
    if message not in NOTES:
        NOTES.add(message)
        print(f"budget: note: {message}", flush=True)


# Liberty reader

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name=None):
        for group in self.children(kind):
            if name is None or (group.args and group.args[0] == name):
                return group
        return None


def parse_statements(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value_tokens = []
            position += 1
            while tokens[position] != ";":
                value_tokens.append(tokens[position].strip('"'))
                position += 1
            group.attributes[name] = " ".join(value_tokens)
            position += 1
            continue
        if tokens[position] != "(":
            raise BudgetError(f"unparsed Liberty text near '{name} {tokens[position]}'")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, args)
            position = parse_statements(tokens, position + 1, child)
            group.groups.append(child)
        else:
            group.attributes.setdefault(name, args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return position


def read_liberty(path):
    if not path.is_file():
        raise BudgetError(f"missing Liberty file {path}")
    progress(f"reading {path.name}")
    tokens = tokenize(path.read_text())
    root = Group("root", [])
    parse_statements(tokens, 0, root)
    library = root.child("library")
    if library is None:
        raise BudgetError(f"no library group in {path}")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, template):
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
        index_1 = group.attributes.get("index_1") or template.attributes.get("index_1")
        index_2 = group.attributes.get("index_2") or template.attributes.get("index_2")
        rows = [numbers(row) for row in group.attributes["values"]]
        self.axes = [numbers(index_1[0]), numbers(index_2[0]) if index_2 else [0.0]]
        self.variables = variables
        self.values = rows

    def lookup(self, what, **point):
        coordinates = []
        for axis, variable in zip(self.axes, self.variables):
            if variable is None:
                coordinates.append(axis[0])
                continue
            key = variable.split("_")[0] if variable.startswith(("related", "constrained")) else variable.split("_")[-1]
            value = point[key]
            if value < axis[0] or value > axis[-1]:
                note(f"{what}: {variable} {value:.3f} lies outside {axis[0]} to {axis[-1]}, extrapolated")
            coordinates.append(value)
        return interpolate(self.axes, self.values, coordinates)


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def interpolate(axes, values, coordinates):
    row_low, row_high, row_frac = bracket(axes[0], coordinates[0])
    col_low, col_high, col_frac = bracket(axes[1], coordinates[1])

    def at(row, column):
        return values[row][column]

    low = at(row_low, col_low) + col_frac * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_frac * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_frac * (high - low)


class Library:
    def __init__(self, path):
        self.path = path
        self.group = read_liberty(path)
        self.templates = {template.args[0]: template for template in self.group.children("lu_table_template")}

    def cell(self, name):
        cell = self.group.child("cell", name)
        if cell is None:
            raise BudgetError(f"cell {name} not found in {self.path.name}")
        return cell

    def pin(self, cell_name, pin_name):
        pin = self.cell(cell_name).child("pin", pin_name)
        if pin is None:
            raise BudgetError(f"pin {cell_name}/{pin_name} not found in {self.path.name}")
        return pin

    def capacitance(self, cell_name, pin_name):
        return float(self.pin(cell_name, pin_name).attributes["capacitance"])

    def table(self, cell_name, pin_name, related, timing_type, table_name):
        for timing in self.pin(cell_name, pin_name).children("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type", "combinational") != timing_type:
                continue
            group = timing.child(table_name)
            if group is None:
                continue
            return Table(group, self.templates[group.args[0]])
        raise BudgetError(f"no {timing_type} {table_name} from {related} to {cell_name}/{pin_name} in {self.path.name}")

    def arc(self, cell_name, pin_name, related, edge, transition, load, timing_type="combinational"):
        what = f"{cell_name} {related}->{pin_name} {edge}"
        delay = self.table(cell_name, pin_name, related, timing_type, f"cell_{edge}")
        slew = self.table(cell_name, pin_name, related, timing_type, f"{edge}_transition")
        point = {"transition": transition, "capacitance": load}
        return delay.lookup(what, **point), slew.lookup(what, **point)

    def constraint(self, cell_name, pin_name, timing_type, edge, data_transition, clock_transition):
        table = self.table(cell_name, pin_name, "CLK", timing_type, f"{edge}_constraint")
        return table.lookup(f"{cell_name} {timing_type} {edge}", constrained=data_transition, related=clock_transition)


# Specification

PERIOD = 8.333
SHIFT_PERIOD = 40.0
ADC_PERIOD = 40.0
CMD_PERIOD = 40.0
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
DERATE = 0.05
INSERTION_CAP = 3.5
BOARD_LOAD_PF = 10.0
SHIFT_BUDGET = 0.25 * SHIFT_PERIOD

SPEC_WINDOWS = {
    "adc": (2.0, 9.0),
    "cmd": (0.0, 18.0),
    "res": (0.0, 7.5),
    "rg": (0.0, 13.0),
    "shift_in": (0.0, SHIFT_BUDGET),
    "shift_out": (0.0, SHIFT_BUDGET),
}

# Board and neighbours, assumed

VELOCITY_PS_MM = (6.0, 7.0)
TRACES_MM = {
    "adc": (30.0, 1.0),
    "cmd": (80.0, 2.0),
    "res": (80.0, 2.0),
    "rg": (60.0, 2.0),
}
ADC_OUTPUT = (2.0, 9.0)
TRACKER_OUTPUT = (2.0, 15.0)
TRACKER_SETUP_HOLD = (3.0, 1.0)
RANGE_GATE_SETUP_HOLD = (4.0, 1.5)
TESTER_DRIVE = (3.0, 7.0)
TESTER_STROBE = (30.0, 34.0)
PRF_TRACE_MM = 60.0
RESET_TRACE_MM = 80.0
STATUS_TRACE_MM = 80.0

# On-chip structure, assumed

FLOP = "sg13g2_sdfrbpq_1"
PAD_IN = "sg13g2_IOPadIn"
PAD_OUT = "sg13g2_IOPadOut16mA"
CLOCK_MUX = "sg13g2_mux2_2"
CLOCK_BUFFER = "sg13g2_buf_8"
CLOCK_INVERTER = "sg13g2_inv_4"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DRIVER = "sg13g2_buf_4"
WIRE_PF = 0.025
TREE_LOAD_PF = 0.15
HOLD_TARGET = 0.3

CORNERS = {
    "slow": ("sg13g2_io_slow_1p08V_3p0V_125C.lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "fast": ("sg13g2_io_fast_1p32V_3p6V_m40C.lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise BudgetError("PDK_ROOT is not set")
    return Path(root, "ihp-sg13g2", "libs.ref", *parts)


def late(value):
    return value * (1.0 + DERATE)


def early(value):
    return value * (1.0 - DERATE)


def board_skew(name):
    length, mismatch = TRACES_MM[name]
    slowest, fastest = VELOCITY_PS_MM[1], VELOCITY_PS_MM[0]
    worst_late = ((length + mismatch) * slowest - (length - mismatch) * fastest) / 1000.0
    worst_early = ((length - mismatch) * fastest - (length + mismatch) * slowest) / 1000.0
    return worst_early, worst_late


class Corner:
    """Delays of one corner, read from the kit's Liberty"""

    def __init__(self, name):
        io_file, cell_file = CORNERS[name]
        self.name = name
        self.io = Library(kit_path("sg13g2_io", "lib", io_file))
        self.cells = Library(kit_path("sg13g2_stdcell", "lib", cell_file))
        self.derive()

    def derive(self):
        io, cells = self.io, self.cells
        flop_d = cells.capacitance(FLOP, "D")

        # drive the input pad from the board
        pad_in_cap = io.capacitance(PAD_IN, "pad")
        _, self.driver_slew = cells.arc(DRIVER, "X", "A", "rise", 0.1, pad_in_cap)

        # load the input pad with a flip-flop or a delay cell
        core_load = max(flop_d, cells.capacitance(DELAY_CELL, "A")) + WIRE_PF
        self.pad_in = {}
        self.pad_in_slew = {}
        for edge in ("rise", "fall"):
            self.pad_in[edge], self.pad_in_slew[edge] = io.arc(PAD_IN, "p2c", "pad", edge, self.driver_slew, core_load)

        # drive the output pad from a flip-flop
        pad_out_cap = io.capacitance(PAD_OUT, "c2p") + WIRE_PF
        self.clock_slew = 0.15
        self.clk_to_q = {}
        q_slew = {}
        for edge in ("rise", "fall"):
            self.clk_to_q[edge], q_slew[edge] = cells.arc(
                FLOP, "Q", "CLK", edge, self.clock_slew, pad_out_cap, "rising_edge")

        # load the output pad with the board
        self.pad_out = {}
        for edge in ("rise", "fall"):
            self.pad_out[edge], _ = io.arc(PAD_OUT, "pad", "c2p", edge, q_slew[edge], BOARD_LOAD_PF)

        # time the test clock mux and a two-level local tree
        mux_load = cells.capacitance(CLOCK_BUFFER, "A") + WIRE_PF
        self.mux = max(cells.arc(CLOCK_MUX, "X", "A0", edge, self.pad_in_slew[edge], mux_load)[0]
                       for edge in ("rise", "fall"))
        buffer_first, buffer_slew = cells.arc(
            CLOCK_BUFFER, "X", "A", "rise", 0.1, TREE_LOAD_PF)
        buffer_second, _ = cells.arc(CLOCK_BUFFER, "X", "A", "rise", buffer_slew, TREE_LOAD_PF)
        self.local_tree = buffer_first + buffer_second
        self.inverter = max(cells.arc(CLOCK_INVERTER, "Y", "A", edge, 0.1, TREE_LOAD_PF)[0]
                            for edge in ("rise", "fall"))
        self.buffer_delay = buffer_first

        # time the delay cell for input hold
        self.delay_cell = min(cells.arc(DELAY_CELL, "X", "A", edge, 0.2, flop_d + WIRE_PF)[0]
                              for edge in ("rise", "fall"))
        self.delay_cell_late = max(cells.arc(DELAY_CELL, "X", "A", edge, 0.2, flop_d + WIRE_PF)[0]
                                   for edge in ("rise", "fall"))

        # read the capture flip-flop's setup and hold
        self.setup = max(cells.constraint(FLOP, "D", "setup_rising", edge, 0.2, self.clock_slew)
                         for edge in ("rise", "fall"))
        self.hold = max(cells.constraint(FLOP, "D", "hold_rising", edge, 0.2, self.clock_slew)
                        for edge in ("rise", "fall"))


def scale_tree(slow, fast):
    slow_tree = INSERTION_CAP - slow.pad_in["rise"]
    ratio = fast.buffer_delay / slow.buffer_delay
    return {"slow": slow_tree, "fast": slow_tree * ratio}


# Port windows

def board_windows():
    windows = {}

    # add trace skew to the ADC and the tracker link, which send their own clock
    skew_early, skew_late = board_skew("adc")
    windows["adc"] = (ADC_OUTPUT[0] + skew_early, ADC_OUTPUT[1] + skew_late)
    skew_early, skew_late = board_skew("cmd")
    windows["cmd"] = (TRACKER_OUTPUT[0] + skew_early, TRACKER_OUTPUT[1] + skew_late)

    # turn receiver setup and hold into output delays
    skew_early, skew_late = board_skew("res")
    windows["res"] = (skew_early - TRACKER_SETUP_HOLD[1], TRACKER_SETUP_HOLD[0] + skew_late)
    skew_early, skew_late = board_skew("rg")
    windows["rg"] = (skew_early - RANGE_GATE_SETUP_HOLD[1], RANGE_GATE_SETUP_HOLD[0] + skew_late)

    # take the tester's windows, calibrated to the pins
    windows["shift_in"] = TESTER_DRIVE
    windows["shift_out"] = (SHIFT_PERIOD - TESTER_STROBE[1], SHIFT_PERIOD - TESTER_STROBE[0])
    return windows


def constraint_windows(windows):
    chosen = {}
    for name, (board_min, board_max) in windows.items():
        spec_min, spec_max = SPEC_WINDOWS[name]
        chosen[name] = (min(board_min, spec_min), max(board_max, spec_max))
    return chosen


# Interface rows

class Row:
    """One line of the sheet: an interface in one mode, with its delay at the pin"""

    def __init__(self, key, interface, mode, reference, kind, board, spec, derivation, assumed, bound=None):
        self.key = key
        self.interface = interface
        self.mode = mode
        self.reference = reference
        self.kind = kind
        self.board = board
        self.spec = spec
        self.derivation = derivation
        self.assumed = assumed

        # A window takes the harder of the board's and the specification's
        # figures. A bound is the on-chip time from the pin, and the flat
        # figure of every check but a window's setup is the tighter the lower.
        if kind == "bound":
            self.constraint = (None, min(board[1], spec[1]))
            self.checks = {"setup": (self.constraint[1], "min")}
        else:
            self.constraint = (min(board[0], spec[0]), max(board[1], spec[1]))
            self.checks = {"setup": (self.constraint[1], "max"), "hold": (self.constraint[0], "min")}
        if kind == "output" and bound is not None:
            self.checks["setup"] = (bound, "min")


def flight(length):
    return tuple(length * velocity / 1000.0 for velocity in VELOCITY_PS_MM)


def interface_rows():
    windows = board_windows()
    skews = {name: board_skew(name)[1] for name in TRACES_MM}
    prf_flight = flight(PRF_TRACE_MM)
    reset_flight = flight(RESET_TRACE_MM)
    status_flight = flight(STATUS_TRACE_MM)
    tester_out = windows["shift_out"]
    rows = [
        Row("adc_fall", "ADC, I on the falling edge", "func", "adc_clk pin, rising launch", "input",
            windows["adc"], SPEC_WINDOWS["adc"],
            f"ADC output 2 to 9 ns, trace skew {skews['adc']:.2f} ns",
            "ADC figures as the specification's, traces"),
        Row("adc_rise", "ADC, Q on the rising edge", "func", "adc_clk pin, falling launch", "input",
            windows["adc"], SPEC_WINDOWS["adc"],
            f"ADC output 2 to 9 ns, trace skew {skews['adc']:.2f} ns",
            "ADC figures as the specification's, traces"),
        Row("cmd", "command link", "func", "cmd_clk pin, rising", "input",
            windows["cmd"], SPEC_WINDOWS["cmd"],
            f"tracker output 2 to 15 ns, trace skew {skews['cmd']:.2f} ns",
            "tracker output, traces"),
        Row("prf_sync", "PRF sync", "func", "none, to its synchronizer", "bound",
            (None, PERIOD), (None, PERIOD),
            f"asynchronous, flight {prf_flight[0]:.2f} to {prf_flight[1]:.2f} ns not counted, one clk period",
            "trace"),
        Row("reset", "reset", "func", "none, to the reset synchronizers", "bound",
            (None, PERIOD), (None, PERIOD),
            f"asynchronous, flight {reset_flight[0]:.2f} to {reset_flight[1]:.2f} ns not counted, one clk period",
            "trace"),
        Row("res", "result link", "func", "res_clk pin", "output",
            windows["res"], SPEC_WINDOWS["res"],
            f"tracker setup 3.0 ns, hold 1.0 ns, trace skew {skews['res']:.2f} ns",
            "tracker setup and hold, traces"),
        Row("rg", "range-gate port", "func", "rg_clk pin", "output",
            windows["rg"], SPEC_WINDOWS["rg"],
            f"receiver setup 4.0 ns, hold 1.5 ns, trace skew {skews['rg']:.2f} ns",
            "receiver setup and hold, traces"),
        Row("status", "status", "func", "clk pin, from the flip-flop's clock pin", "output",
            (0.0, PERIOD), (0.0, PERIOD),
            f"host synchronizes, flight {status_flight[0]:.2f} to {status_flight[1]:.2f} ns not counted, "
            f"settled within one clk period",
            "host synchronizer, trace", bound=PERIOD),
        Row("scan_in", "tester, scan-in adc_data[3:0]", "shift", "clk pin, rising", "input",
            windows["shift_in"], SPEC_WINDOWS["shift_in"],
            "tester drive 3 to 7 ns, calibrated to the pins",
            "tester drive and calibration"),
        Row("tester_in", "tester, other inputs", "shift", "clk pin, rising", "input",
            windows["shift_in"], SPEC_WINDOWS["shift_in"],
            "tester drive 3 to 7 ns, calibrated to the pins",
            "tester drive and calibration"),
        Row("reset_shift", "reset in shift", "shift", "none, held high", "bound",
            (None, SHIFT_BUDGET), (None, SHIFT_BUDGET),
            "held high by the tester, bounded to its budget",
            "tester holds rst_n high"),
        Row("scan_out", "tester, scan-out res_data[3:0]", "shift", "clk pin, rising", "output",
            tester_out, SPEC_WINDOWS["shift_out"],
            "tester strobe 30 to 34 ns, calibrated to the pins",
            "tester strobe and calibration"),
        Row("tester_out", "tester, other outputs", "shift", "clk pin, rising", "output",
            tester_out, SPEC_WINDOWS["shift_out"],
            "tester strobe 30 to 34 ns, calibrated to the pins",
            "tester strobe and calibration"),
    ]
    return rows


# Chip margins

def forwarded_output(corner, tree, divide, window):
    """Falling-edge launch against a forwarded clock on a divided clk"""
    min_delay, max_delay = window
    clock_rise = corner.pad_in["rise"] + tree
    clock_fall = corner.pad_in["fall"] + tree + corner.inverter
    forwarded = corner.clk_to_q["rise"] + corner.pad_out["rise"]
    data_late = max(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    data_early = min(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    half = PERIOD / 2.0

    setup = (divide * PERIOD + early(clock_rise + forwarded)) - max_delay - SETUP_UNCERTAINTY \
        - (half + late(clock_fall + data_late))
    hold = (half + early(clock_fall + data_early)) - late(clock_rise + forwarded) + min_delay - HOLD_UNCERTAINTY
    launch_offset = half + corner.pad_in["fall"] + corner.inverter - corner.pad_in["rise"]
    return setup, hold, launch_offset


def rising_launch_output(corner, tree, divide, window, cycles_before):
    """The launch that the falling edge replaces, for comparison"""
    min_delay, max_delay = window
    clock_rise = corner.pad_in["rise"] + tree
    forwarded = corner.clk_to_q["rise"] + corner.pad_out["rise"]
    data_late = max(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    data_early = min(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    launch = cycles_before * PERIOD
    setup = (divide * PERIOD + early(clock_rise + forwarded)) - max_delay - SETUP_UNCERTAINTY \
        - (launch + late(clock_rise + data_late))
    hold = (launch + early(clock_rise + data_early)) - late(clock_rise + forwarded) + min_delay - HOLD_UNCERTAINTY
    return setup, hold


def input_capture(corner, window, period_to_capture, clock_path, delay):
    """Input against its clock pin, with delay cells in front of the capture flip-flop"""
    min_delay, max_delay = window
    data_late = max(corner.pad_in.values()) + delay * corner.delay_cell_late
    data_early = min(corner.pad_in.values()) + delay * corner.delay_cell
    setup = period_to_capture + early(clock_path) - SETUP_UNCERTAINTY - corner.setup - (max_delay + late(data_late))
    hold = min_delay + early(data_early) - late(clock_path) - HOLD_UNCERTAINTY - corner.hold
    return setup, hold


def input_clock_paths(corner, tree):
    local = corner.mux + corner.local_tree
    return {
        "adc_fall": corner.pad_in["fall"] + local + corner.inverter,
        "adc_rise": corner.pad_in["rise"] + local,
        "cmd": corner.pad_in["rise"] + local,
        "shift": corner.pad_in["rise"] + tree,
    }


def scan_out(corner, tree, window):
    """Scan-out from the falling-edge res_data flip-flops against the clk pin"""
    min_delay, max_delay = window
    clock_fall = corner.pad_in["fall"] + tree
    data_late = max(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    data_early = min(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall"))
    half = SHIFT_PERIOD / 2.0
    setup = SHIFT_PERIOD - max_delay - SETUP_UNCERTAINTY - (half + late(clock_fall + data_late))
    hold = (half + early(clock_fall + data_early)) + min_delay - HOLD_UNCERTAINTY
    return setup, hold


def cells_for_hold(corners, trees, window, name, period_to_capture):
    """Fewest delay cells that leave the hold target at both corners"""
    for count in range(0, 16):
        holds = []
        for corner in corners.values():
            clock_path = input_clock_paths(corner, trees[corner.name])[name]
            holds.append(input_capture(corner, window, period_to_capture, clock_path, count)[1])
        if min(holds) >= HOLD_TARGET:
            return count
    raise BudgetError(f"no delay of up to 15 cells closes hold on {name}")


def bound_input(corner, bound):
    """Asynchronous input into its first flip-flop, with no credit for the clock"""
    return bound - late(max(corner.pad_in.values())) - corner.setup


def bound_output(corner, bound):
    """Output from the flip-flop's clock pin, with no credit for the tree"""
    return bound - late(max(corner.clk_to_q[edge] + corner.pad_out[edge] for edge in ("rise", "fall")))


def on_chip_clock(key, corner, tree):
    """The on-chip clock path that a row's margin counts, from the clock pin"""
    paths = input_clock_paths(corner, tree)
    clock_rise = corner.pad_in["rise"] + tree
    clock_fall = corner.pad_in["fall"] + tree
    figures = {
        "adc_fall": ("adc_clk pad, mux, tree, inverter", paths["adc_fall"]),
        "adc_rise": ("adc_clk pad, mux, tree", paths["adc_rise"]),
        "cmd": ("cmd_clk pad, mux, tree", paths["cmd"]),
        "res": ("clk pad and tree, data with an inverter", clock_rise),
        "rg": ("clk pad and tree, data with an inverter", clock_rise),
        "scan_in": ("clk pad and tree", paths["shift"]),
        "tester_in": ("clk pad, mux, tree, inverter", paths["adc_fall"]),
        "scan_out": ("clk pad falling, tree", clock_fall),
        "tester_out": ("clk pad falling, tree", clock_fall),
    }
    if key not in figures:
        return "none"
    label, value = figures[key]
    return f"{label} {value:.2f}"


def row_margins(corners, trees):
    """Setup and hold margin of each row at each corner, None where not modelled"""
    chosen = {row.key: row.constraint for row in interface_rows()}
    windows = constraint_windows(board_windows())
    captures = {
        "adc_fall": [("adc_fall", windows["adc"], ADC_PERIOD / 2.0)],
        "adc_rise": [("adc_rise", windows["adc"], ADC_PERIOD / 2.0)],
        "cmd": [("cmd", windows["cmd"], CMD_PERIOD)],
        "scan_in": [("shift", windows["shift_in"], SHIFT_PERIOD)],
        "tester_in": [("adc_fall", windows["shift_in"], SHIFT_PERIOD / 2.0),
                      ("adc_rise", windows["shift_in"], SHIFT_PERIOD),
                      ("cmd", windows["shift_in"], SHIFT_PERIOD)],
    }
    margins = {}
    for name, corner in corners.items():
        tree = trees[name]

        # forwarded outputs and scan-out
        for key, divide in (("res", 2), ("rg", 4)):
            setup, hold, _ = forwarded_output(corner, tree, divide, chosen[key])
            margins[(key, name)] = {"setup": setup, "hold": hold}
        for key in ("scan_out", "tester_out"):
            setup, hold = scan_out(corner, tree, chosen[key])
            margins[(key, name)] = {"setup": setup, "hold": hold}

        # inputs with the delay cells that hold needs
        for key, paths in captures.items():
            setups, holds = [], []
            for path_name, window, to_capture in paths:
                cells = cells_for_hold(corners, trees, window, path_name, to_capture)
                clock_path = input_clock_paths(corner, tree)[path_name]
                setup, hold = input_capture(corner, window, to_capture, clock_path, cells)
                setups.append(setup)
                holds.append(hold)
            margins[(key, name)] = {"setup": min(setups), "hold": min(holds)}

        # bounds on the asynchronous pins and status
        margins[("prf_sync", name)] = {"setup": bound_input(corner, PERIOD)}
        margins[("reset", name)] = {"setup": bound_input(corner, PERIOD)}
        margins[("reset_shift", name)] = {"setup": bound_input(corner, SHIFT_BUDGET)}
        margins[("status", name)] = {"setup": bound_output(corner, PERIOD), "hold": None}
    return margins


# Core and die

SRAMS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"raintree": 1, "retrack": 0},
    "RM_IHPSG13_1P_256x32_c2_bm_bist": {"raintree": 3, "retrack": 0},
    "RM_IHPSG13_1P_512x32_c2_bm_bist": {"raintree": 2, "retrack": "lanes"},
    "RM_IHPSG13_1P_256x16_c2_bm_bist": {"raintree": 0, "retrack": 2},
}
UTILIZATION = 0.52
HALO = 40.0
PARTITION_CLEARANCE = 70.0
CORE_TO_PADS = 70.0
GRID = 10.0
PADS_BY_EDGE = {"west": 15, "south": 15, "east": 10, "north": 10}
SUPPLY_PADS_PER_EDGE = 4


def lef_size(path, macro):
    if not path.is_file():
        raise BudgetError(f"missing LEF file {path}")
    text = path.read_text()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise BudgetError(f"no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def platform_setting(name):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise BudgetError("FLOW_HOME is not set")
    path = Path(home, "platforms", "ihp-sg13g2", "config.mk")
    if not path.is_file():
        raise BudgetError(f"missing {path}")
    match = re.search(rf"export\s+{name}\s*\?=\s*(\S+)", path.read_text())
    if not match:
        raise BudgetError(f"{name} not set in {path}")
    return match.group(1)


def round_up(value):
    return math.ceil(value / GRID) * GRID


def core_and_die(arguments):
    progress("reading SRAM and pad sizes")
    sizes = {}
    for macro in SRAMS:
        sizes[macro] = lef_size(kit_path("sg13g2_sram", "lef", f"{macro}.lef"), macro)
    io_lef = kit_path("sg13g2_io", "lef", "sg13g2_io.lef")
    pad_width, pad_depth = lef_size(io_lef, PAD_IN)
    corner_size, _ = lef_size(io_lef, "sg13g2_Corner")
    bond_pad = float(platform_setting("IO_BONDPAD_SIZE"))
    seal_ring = float(platform_setting("IO_SEALRING_OFFSET"))

    # sum the macro area by level
    macro_area = {"raintree": 0.0, "retrack": 0.0}
    for macro, counts in SRAMS.items():
        width, height = sizes[macro]
        for level, count in counts.items():
            count = arguments.lanes if count == "lanes" else count
            macro_area[level] += count * width * height
    cell_area = {
        "raintree": arguments.cells_top * arguments.cell_area,
        "retrack": arguments.cells_retrack * arguments.cell_area,
    }

    # size the partition from its SRAM strip and its area
    # The erf tables sit side by side on the north edge and the decay tables are
    # turned and stacked on the east edge, so the strip sets the width.
    erf_width, _ = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    _, decay_turned_width = sizes["RM_IHPSG13_1P_256x16_c2_bm_bist"]
    strip = arguments.lanes * erf_width + decay_turned_width + arguments.lanes * HALO
    partition_area = (macro_area["retrack"] + cell_area["retrack"]) / UTILIZATION
    partition_width = round_up(strip)
    partition_height = round_up(partition_area / partition_width)

    # size the core for both levels and for the top's own region
    total = sum(macro_area.values()) + sum(cell_area.values())
    side_all = math.sqrt(total / UTILIZATION)
    reserved = (partition_width + PARTITION_CLEARANCE) * (partition_height + PARTITION_CLEARANCE)
    top_region = (macro_area["raintree"] + cell_area["raintree"]) / UTILIZATION
    side_top = math.sqrt(top_region + reserved)
    core_side = round_up(max(side_all, side_top))
    top_utilization = (macro_area["raintree"] + cell_area["raintree"]) / (core_side ** 2 - reserved)

    # add the pad ring, bond pads and seal ring
    ring = CORE_TO_PADS + pad_depth + bond_pad + seal_ring
    die_side = core_side + 2.0 * ring
    row_length = die_side - 2.0 * (bond_pad + seal_ring) - 2.0 * corner_size
    slots = int(row_length // pad_width)
    return {
        "sizes": sizes,
        "macro_area": macro_area,
        "cell_area": cell_area,
        "partition": (partition_width, partition_height, partition_area),
        "strip": strip,
        "side_all": side_all,
        "side_top": side_top,
        "core_side": core_side,
        "top_utilization": top_utilization,
        "ring": ring,
        "die_side": die_side,
        "row_length": row_length,
        "slots": slots,
        "pad": (pad_width, pad_depth, corner_size, bond_pad, seal_ring),
    }


# Report

def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def ns(value):
    return f"{value:.2f}"


def ns_or_dash(value):
    return "-" if value is None else ns(value)


def main():
    parser = argparse.ArgumentParser(description="Interface budgets, core and die size")
    parser.add_argument("--cell-area", type=float, default=20.0, help="average cell area in um2")
    parser.add_argument("--cells-top", type=int, default=16000)
    parser.add_argument("--cells-retrack", type=int, default=17000)
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()

    corners = {name: Corner(name) for name in CORNERS}
    trees = scale_tree(corners["slow"], corners["fast"])
    failures = []

    # print the kit's delays
    rows = []
    for corner in corners.values():
        rows.append([corner.name, ns(corner.driver_slew), ns(corner.pad_in["rise"]), ns(corner.pad_in["fall"]),
                     ns(corner.pad_out["rise"]), ns(corner.pad_out["fall"]), ns(corner.clk_to_q["rise"]),
                     ns(corner.clk_to_q["fall"]), ns(corner.mux), ns(corner.local_tree), ns(corner.inverter),
                     ns(corner.delay_cell), ns(corner.setup), ns(corner.hold), ns(trees[corner.name])])
    table("Kit delays (ns)",
          ["corner", "drv slew", "in rise", "in fall", "out rise", "out fall", "clk-q r", "clk-q f",
           "mux", "tree2", "inv", "dly cell", "setup", "hold", "clk tree"], rows)

    # compare the board's windows with the specification's
    windows = board_windows()
    chosen = constraint_windows(windows)
    rows = []
    for name, (board_min, board_max) in windows.items():
        spec_min, spec_max = SPEC_WINDOWS[name]
        inside = "yes" if board_min >= spec_min and board_max <= spec_max else "no"
        rows.append([name, ns(board_min), ns(board_max), ns(spec_min), ns(spec_max), inside,
                     ns(chosen[name][0]), ns(chosen[name][1])])
    table("Port windows (ns)",
          ["port", "board min", "board max", "spec min", "spec max", "inside", "sdc -min", "sdc -max"], rows)
    skews = {name: board_skew(name) for name in TRACES_MM}
    table("Board clock-to-data skew (ns)", ["link", "early", "late"],
          [[name, ns(early_skew), ns(late_skew)] for name, (early_skew, late_skew) in skews.items()])

    # check the falling-edge launch of the forwarded outputs
    rows = []
    for port, divide in (("res", 2), ("rg", 4)):
        for corner in corners.values():
            setup, hold, offset = forwarded_output(corner, trees[corner.name], divide, chosen[port])
            rows.append([port, corner.name, ns(offset), ns(setup), ns(hold)])
            for figure, value in ((f"{port} setup", setup), (f"{port} hold", hold)):
                if value < 0:
                    failures.append(f"{figure} at {corner.name}: {value:.2f} ns")
    table("Forwarded outputs (ns), falling-edge launch",
          ["port", "corner", "launch after fwd edge", "setup", "hold"], rows)

    # show the rising-edge launches that it replaces
    rows = []
    for corner in corners.values():
        tree = trees[corner.name]
        early_setup, _ = rising_launch_output(corner, tree, 2, chosen["res"], 1)
        _, same_hold = rising_launch_output(corner, tree, 2, chosen["res"], 0)
        _, same_hold_zero = rising_launch_output(corner, tree, 2, (0.0, 7.5), 0)
        rows.append([corner.name, ns(early_setup), ns(same_hold), ns(same_hold_zero)])
    table("res_* with a rising-edge launch (ns)",
          ["corner", "setup, launch a clk cycle early", "hold, launch with res_clk", "same, -min 0"], rows)

    # allot hold delay on the inputs
    plans = [
        ("adc I, falling capture", "adc_fall", chosen["adc"], ADC_PERIOD / 2.0),
        ("adc Q, rising capture", "adc_rise", chosen["adc"], ADC_PERIOD / 2.0),
        ("cmd, rising capture", "cmd", chosen["cmd"], CMD_PERIOD),
        ("scan-in, shift", "shift", chosen["shift_in"], SHIFT_PERIOD),
        ("adc I, with the scan-in cells", "adc_fall", chosen["adc"], ADC_PERIOD / 2.0),
    ]
    rows = []
    scan_cells = cells_for_hold(corners, trees, chosen["shift_in"], "shift", SHIFT_PERIOD)
    for label, path_name, window, to_capture in plans:
        count = cells_for_hold(corners, trees, window, path_name, to_capture)
        if label.endswith("scan-in cells"):
            count = scan_cells
        for corner in corners.values():
            clock_path = input_clock_paths(corner, trees[corner.name])[path_name]
            bare_setup, bare_hold = input_capture(corner, window, to_capture, clock_path, 0)
            setup, hold = input_capture(corner, window, to_capture, clock_path, count)
            rows.append([label, corner.name, ns(clock_path), ns(bare_hold), count,
                         ns(count * corner.delay_cell), ns(setup), ns(hold)])
            if setup < 0 or hold < 0:
                failures.append(f"{label} at {corner.name}: setup {setup:.2f}, hold {hold:.2f} ns")
    table("Inputs (ns): hold without delay, delay cells for the hold target, margins with them",
          ["input", "corner", "clock path", "hold bare", "cells", "delay", "setup", "hold"], rows)

    # check scan-out in shift
    rows = []
    for corner in corners.values():
        setup, hold = scan_out(corner, trees[corner.name], chosen["shift_out"])
        rows.append([corner.name, ns(setup), ns(hold)])
        if setup < 0 or hold < 0:
            failures.append(f"scan-out at {corner.name}: setup {setup:.2f}, hold {hold:.2f} ns")
    table("Scan-out in shift (ns)", ["corner", "setup", "hold"], rows)

    # list every interface row with its delay at the pin
    rows = []
    for row in interface_rows():
        board_min, board_max = row.board
        low, high = row.constraint
        clock = on_chip_clock(row.key, corners["slow"], trees["slow"])
        rows.append([row.key, row.mode, row.reference, ns_or_dash(board_min), ns(board_max),
                     ns_or_dash(low), ns(high), row.derivation, clock, row.assumed])
    table("Interface rows: delay at the pin (ns), on-chip clock at slow",
          ["row", "mode", "against", "board min", "board max", "budget min", "budget max", "derivation",
           "on-chip clock", "assumed"], rows)
    margins = row_margins(corners, trees)
    rows = []
    for row in interface_rows():
        for corner in corners:
            margin = margins[(row.key, corner)]
            rows.append([row.key, corner, ns_or_dash(margin.get("setup")), ns_or_dash(margin.get("hold"))])
            for check, value in margin.items():
                if value is not None and value < 0:
                    failures.append(f"{row.key} {check} at {corner}: {value:.2f} ns")
    table("Interface rows: the sheet's margins (ns)", ["row", "corner", "setup", "hold"], rows)

    # size the core and the die
    floor = core_and_die(arguments)
    rows = [[macro, f"{width:.2f} x {height:.2f}"] for macro, (width, height) in floor["sizes"].items()]
    table("SRAM sizes from the kit's LEF (um)", ["macro", "size"], rows)
    rows = []
    for level in ("raintree", "retrack"):
        rows.append([level, f"{floor['cell_area'][level]:,.0f}", f"{floor['macro_area'][level]:,.0f}",
                     f"{floor['cell_area'][level] + floor['macro_area'][level]:,.0f}"])
    table("Area by level (um2)", ["level", "cells", "SRAMs", "sum"], rows)
    width, height, area = floor["partition"]
    pad_width, pad_depth, corner_size, bond_pad, seal_ring = floor["pad"]
    table("Core and die (um)", ["figure", "value"], [
        ["retrack strip of SRAMs and halos", f"{floor['strip']:.1f}"],
        ["retrack area at 52%", f"{area:,.0f}"],
        ["retrack outline", f"{width:.0f} x {height:.0f}"],
        ["retrack utilization", f"{100.0 * area * UTILIZATION / (width * height):.1f}%"],
        ["core side, both levels at 52%", f"{floor['side_all']:.1f}"],
        ["core side, top region at 52%", f"{floor['side_top']:.1f}"],
        ["core side chosen", f"{floor['core_side']:.0f}"],
        ["top region utilization", f"{100.0 * floor['top_utilization']:.1f}%"],
        ["pad, corner, bond pad, seal ring", f"{pad_width:.0f} x {pad_depth:.0f}, {corner_size:.0f}, "
                                             f"{bond_pad:.0f}, {seal_ring:.0f}"],
        ["core edge to die edge", f"{floor['ring']:.0f}"],
        ["die side", f"{floor['die_side']:.0f}"],
        ["pad row between corners", f"{floor['row_length']:.0f}"],
        ["pad slots in a row", f"{floor['slots']}"],
    ])
    for edge, signals in PADS_BY_EDGE.items():
        needed = signals + SUPPLY_PADS_PER_EDGE
        if needed > floor["slots"]:
            failures.append(f"{edge} edge needs {needed} pads, the row holds {floor['slots']}")
    if floor["top_utilization"] > UTILIZATION + 0.005:
        failures.append(f"top region at {100.0 * floor['top_utilization']:.1f}%")

    print()
    if failures:
        for failure in failures:
            print(f"budget: FAIL {failure}")
        return 1
    progress("every margin is positive")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, KeyError, ValueError, IndexError) as error:
        print(f"budget: ERROR {error}", file=sys.stderr)
        sys.exit(2)
