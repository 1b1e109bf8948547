#!/usr/bin/env python3
# Flat timing against the budgets

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import budget_sheet  # noqa: E402


class FigureError(Exception):
    pass


def progress(message):
    print(f"flat_budget: {message}", flush=True)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number")


def read_session(path):
    """Figures of one mode and corner, as flat_timing.tcl writes them"""
    if not path.is_file():
        raise FigureError(f"missing figures {path}")
    session = {"ports": {}, "boundary": [], "totals": {}}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name} line {line_number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "session" and len(words) == 4:
            session["mode"], session["corner"], session["clocks"] = words[1:]
        elif key == "wires" and len(words) >= 2:
            session["wires"] = " ".join(words[1:])
        elif key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") and len(words) == 2:
            session["totals"][key] = number(words[1], where)
        elif key == "port" and len(words) == 6 and words[2] == "setup" and words[4] == "hold":
            session["ports"][words[1]] = (number(words[3], where), number(words[5], where))
        elif key == "partition_clock" and len(words) == 7:
            session["partition_clock"] = number(words[4], where), number(words[6], where)
        elif key == "boundary" and len(words) == 15 and words[3::2][:4] == [
                "max_outside", "max_slack", "min_outside", "min_slack"]:
            session["boundary"].append({
                "direction": words[1],
                "pin": words[2],
                "max_outside": number(words[4], where),
                "max_slack": number(words[6], where),
                "min_outside": number(words[8], where),
                "min_slack": number(words[10], where),
                "from": words[12],
                "to": words[14],
            })
        elif key == "boundary_pins" and len(words) == 5:
            session["timed_pins"] = int(words[2])
        else:
            raise FigureError(f"{where} is not understood: {line}")
    for needed in ("mode", "corner", "timed_pins", "partition_clock"):
        if needed not in session:
            raise FigureError(f"{path.name} has no {needed} line")
    if len(session["totals"]) != 4:
        raise FigureError(f"{path.name} lacks a setup or hold total")
    if not session["boundary"]:
        raise FigureError(f"{path.name} has no boundary path")
    return session


def partition_budget(path):
    """The partition's port budgets, from its sign-off configuration"""
    if not path.is_file():
        raise FigureError(f"missing partition budget {path}")
    ports = tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
    for entry in ports:
        if entry.get("name") == ["*"] and "input_ns" in entry and "output_ns" in entry:
            return {"input": tuple(entry["input_ns"]), "output": tuple(entry["output_ns"])}
    raise FigureError(f"{path} has no port budget for every port")


def sheet_margins():
    """Setup and hold margins of each pad group, from the budget sheet"""
    corners = {name: budget_sheet.Corner(name) for name in budget_sheet.CORNERS}
    trees = budget_sheet.scale_tree(corners["slow"], corners["fast"])
    chosen = budget_sheet.constraint_windows(budget_sheet.board_windows())
    inputs = {
        "adc_fall": ("adc_fall", chosen["adc"], budget_sheet.ADC_PERIOD / 2.0),
        "adc_rise": ("adc_rise", chosen["adc"], budget_sheet.ADC_PERIOD / 2.0),
        "cmd": ("cmd", chosen["cmd"], budget_sheet.CMD_PERIOD),
        "scan_in": ("shift", chosen["shift_in"], budget_sheet.SHIFT_PERIOD),
    }
    margins = {}
    for name, corner in corners.items():
        tree = trees[name]
        for port, divide in (("res", 2), ("rg", 4)):
            setup, hold, _ = budget_sheet.forwarded_output(corner, tree, divide, chosen[port])
            margins[(port, name)] = (setup, hold)
        for group, (path_name, window, to_capture) in inputs.items():
            cells = budget_sheet.cells_for_hold(corners, trees, window, path_name, to_capture)
            clock_path = budget_sheet.input_clock_paths(corner, tree)[path_name]
            margins[(group, name)] = budget_sheet.input_capture(corner, window, to_capture, clock_path, cells)
        margins[("scan_out", name)] = budget_sheet.scan_out(corner, tree, chosen["shift_out"])
    return margins


def ns(value):
    return "none" if value is None else f"{value:.2f}"


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Compare flat timing with the interface and partition budgets")
    parser.add_argument("--figures", type=Path, default=Path("build/flat"))
    parser.add_argument("--sessions", nargs="+", default=["func_slow", "func_fast", "shift_slow", "shift_fast"])
    parser.add_argument("--partition-budget", type=Path, default=Path("signoff/retrack.toml"))
    parser.add_argument("--summary", type=Path, default=Path("build/flat/summary.txt"))
    arguments = parser.parse_args()

    sessions = {}
    for name in arguments.sessions:
        progress(f"reading the {name} figures")
        sessions[name] = read_session(arguments.figures / f"timing_{name}.txt")
    budget = partition_budget(arguments.partition_budget)
    progress("computing the budget sheet's margins")
    margins = sheet_margins()

    misses = []
    lines = []

    # whole chip
    rows = []
    for name, session in sessions.items():
        totals = session["totals"]
        rows.append([session["mode"], session["corner"], session["clocks"], ns(totals["setup_wns"]),
                     ns(totals["setup_tns"]), ns(totals["hold_wns"]), ns(totals["hold_tns"])])
        for check in ("setup", "hold"):
            if totals[f"{check}_wns"] < 0:
                misses.append(f"{name} {check} WNS {totals[f'{check}_wns']:.3f} ns")
    lines.append("Whole chip (ns)")
    table(lines, ["mode", "corner", "clocks", "setup WNS", "setup TNS", "hold WNS", "hold TNS"], rows)

    # pad groups against the sheet
    rows = []
    for name, session in sessions.items():
        corner = session["corner"]
        for group, (setup, hold) in session["ports"].items():
            sheet = margins.get((group, corner))
            sheet_setup, sheet_hold = sheet if sheet else (None, None)
            verdict = "met"
            for check, value in (("setup", setup), ("hold", hold)):
                if value is not None and value < 0:
                    verdict = "missed"
                    misses.append(f"{name} {group} {check} {value:.3f} ns")
            if verdict == "met" and sheet and any(
                    flat is not None and flat < planned for flat, planned in ((setup, sheet_setup), (hold, sheet_hold))):
                verdict = "met, under the sheet"
            rows.append([session["mode"], corner, group, ns(sheet_setup), ns(setup), ns(sheet_hold), ns(hold), verdict])
    lines.append("")
    lines.append("Pad paths: the budget sheet's margin against the flat slack (ns)")
    table(lines, ["mode", "corner", "pads", "sheet setup", "flat setup", "sheet hold", "flat hold", "verdict"], rows)

    # partition boundary against its port budgets
    rows = []
    for name, session in sessions.items():
        for direction in ("input", "output"):
            low, high = budget[direction]
            paths = [path for path in session["boundary"] if path["direction"] == direction]
            late = [path for path in paths if path["max_outside"] is not None]
            early = [path for path in paths if path["min_outside"] is not None]
            over = [path for path in late if path["max_outside"] > high]
            under = [path for path in early if path["min_outside"] < low]
            failing = [path for path in paths if (path["max_slack"] is not None and path["max_slack"] < 0)
                       or (path["min_slack"] is not None and path["min_slack"] < 0)]
            worst_late = max(late, key=lambda path: path["max_outside"], default=None)
            worst_early = min(early, key=lambda path: path["min_outside"], default=None)
            rows.append([session["mode"], session["corner"], direction, len(paths), len(paths) - len(late),
                         f"{low:.2f} to {high:.2f}",
                         f"{ns(worst_early['min_outside'])} ({worst_early['pin']})" if worst_early else "none",
                         f"{ns(worst_late['max_outside'])} ({worst_late['pin']})" if worst_late else "none",
                         len(over) + len(under), len(failing)])
            if over:
                worst = max(over, key=lambda path: path["max_outside"])
                misses.append(f"{name} {direction}s: {len(over)} take more than {high:.2f} ns outside, "
                              f"{worst['pin']} {worst['max_outside']:.3f} ns")
            if under:
                worst = min(under, key=lambda path: path["min_outside"])
                misses.append(f"{name} {direction}s: {len(under)} take less than {low:.2f} ns outside, "
                              f"{worst['pin']} {worst['min_outside']:.3f} ns")
            if failing:
                worst = min(failing, key=lambda path: min(value for value in (path["max_slack"], path["min_slack"])
                                                          if value is not None))
                misses.append(f"{name} {direction}s: {len(failing)} paths with negative slack, {worst['pin']} "
                              f"{ns(worst['max_slack'])} setup, {ns(worst['min_slack'])} hold")
    lines.append("")
    lines.append("Partition boundary: time outside the partition against its port budget (ns)")
    table(lines, ["mode", "corner", "side", "paths", "at pads", "budget", "earliest", "latest", "outside budget", "failing"],
          rows)

    lines.append("")
    if misses:
        lines.append(f"{len(misses)} misses")
        lines.extend(f"MISS {miss}" for miss in misses)
    else:
        lines.append("every path is inside its budget")

    text = "\n".join(lines) + "\n"
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text(text)
    print(text, end="")
    progress(f"summary in {arguments.summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FigureError, budget_sheet.BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"flat_budget: ERROR {error}", file=sys.stderr)
        sys.exit(2)
