#!/usr/bin/env python3
# Flat timing against the budgets

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import budget_sheet  # noqa: E402

# The constraints give the sheet's figures rounded to 10 ps, so a value
# within 5 ps of the sheet's is the same figure.
SAME_NS = 0.005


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
    session = {"rows": {}, "boundary": [], "links": [], "totals": {}}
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
        elif key == "row" and len(words) == 4 and words[3] == "none":
            session["rows"][(words[1], words[2])] = None
        elif key == "row" and len(words) == 13 and words[3::2][:5] == ["slack", "constraint", "kind", "from", "to"]:
            session["rows"][(words[1], words[2])] = {
                "slack": number(words[4], where),
                "constraint": number(words[6], where),
                "kind": words[8],
                "from": words[10],
                "to": words[12],
            }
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
        elif key == "scan_link" and len(words) == 10 and words[2::2] == ["hold_slack", "setup_slack", "from", "to"]:
            session["links"].append({
                "pin": words[1],
                "hold_slack": number(words[3], where),
                "setup_slack": number(words[5], where),
                "from": words[7],
                "to": words[9],
            })
        else:
            raise FigureError(f"{where} is not understood: {line}")
    for needed in ("mode", "corner", "timed_pins", "partition_clock"):
        if needed not in session:
            raise FigureError(f"{path.name} has no {needed} line")
    if len(session["totals"]) != 4:
        raise FigureError(f"{path.name} lacks a setup or hold total")
    if not session["boundary"]:
        raise FigureError(f"{path.name} has no boundary path")
    if session["mode"] == "shift" and not session["links"]:
        raise FigureError(f"{path.name} has no scan link across the partition boundary")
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


def ns(value):
    return "none" if value is None else f"{value:.2f}"


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def compare_rows(sessions, lines, misses, unmatched):
    """Each row of the budget sheet against the flat figure at its pin"""
    progress("computing the budget sheet's rows")
    sheet_rows = budget_sheet.interface_rows()
    corners = {name: budget_sheet.Corner(name) for name in budget_sheet.CORNERS}
    trees = budget_sheet.scale_tree(corners["slow"], corners["fast"])
    margins = budget_sheet.row_margins(corners, trees)

    rows = []
    for name, session in sessions.items():
        mode, corner = session["mode"], session["corner"]
        expected = set()
        for row in [row for row in sheet_rows if row.mode == mode]:
            for check, (budget, sense) in row.checks.items():
                expected.add((row.key, check))
                found = session["rows"].get((row.key, check))
                sheet = margins.get((row.key, corner), {}).get(check)
                if found is None:
                    rows.append([mode, corner, row.interface, check, ns(budget), "none", "none", ns(sheet),
                                 "NO FIGURE"])
                    unmatched.append(f"{name} {row.key} {check}: no flat figure")
                    continue

                # the constraint value at which the flat slack would be zero
                slack, value = found["slack"], found["constraint"]
                if sense == "max":
                    flat = value + slack
                    margin = flat - budget
                else:
                    flat = value - slack
                    margin = budget - flat
                verdict = "AGREES" if margin >= 0 else "MISS"
                kind = "bound" if sense == "min" and check == "setup" else row.kind
                if found["kind"] != kind:
                    verdict = "MISS"
                    misses.append(f"{name} {row.key} {check}: timed as {found['kind']}, the sheet has {kind}")
                if abs(value - budget) > SAME_NS:
                    verdict = "MISS"
                    misses.append(f"{name} {row.key} {check}: the constraints give {value:.3f} ns, "
                                  f"the sheet {budget:.3f} ns")
                if margin < 0:
                    misses.append(f"{name} {row.key} {check}: flat {flat:.3f} ns against a budget of "
                                  f"{budget:.3f} ns, {found['from']} to {found['to']}")
                rows.append([mode, corner, row.interface, check, ns(budget), ns(flat), ns(margin), ns(sheet),
                             verdict])

        # a flat figure that no row of the sheet asks for
        for (key, check), found in session["rows"].items():
            if (key, check) in expected or found is None:
                continue
            if any(row.key == key and row.mode == mode for row in sheet_rows):
                misses.append(f"{name} {key} {check}: timed in the flat run, but the sheet has no {check} budget")
            else:
                unmatched.append(f"{name} {key} {check}: no row of the sheet")
    lines.append("")
    lines.append("Budget sheet rows: the delay at the pin that the flat run meets (ns)")
    table(lines, ["mode", "corner", "interface", "check", "budget", "flat", "margin", "sheet margin", "verdict"], rows)


def compare_links(sessions, lines, misses):
    """Scan chain links from the partition into the top in shift"""
    rows = []
    for name, session in sessions.items():
        for link in session["links"]:
            verdict = "met"
            for check in ("hold", "setup"):
                value = link[f"{check}_slack"]
                if value is None or value < 0:
                    verdict = "MISS"
                    misses.append(f"{name} scan link {link['pin']} {check} {ns(value)} ns")
            rows.append([session["corner"], link["pin"], ns(link["hold_slack"]), ns(link["setup_slack"]),
                         link["to"], verdict])
    if rows:
        lines.append("")
        lines.append("Scan chains from the partition into the top, shift (ns)")
        table(lines, ["corner", "pin", "hold slack", "setup slack", "first flip-flop outside", "verdict"], rows)


def compare_boundary(sessions, budget, lines, misses):
    """Time outside the partition against its port budgets"""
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
    table(lines, ["mode", "corner", "side", "paths", "at pads", "budget", "earliest", "latest", "outside budget",
                  "failing"], rows)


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

    misses = []
    unmatched = []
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

    compare_rows(sessions, lines, misses, unmatched)
    compare_links(sessions, lines, misses)
    compare_boundary(sessions, budget, lines, misses)

    lines.append("")
    if unmatched:
        lines.append(f"{len(unmatched)} rows without a flat figure")
        lines.extend(f"UNMATCHED {item}" for item in unmatched)
    if misses:
        lines.append(f"{len(misses)} misses")
        lines.extend(f"MISS {miss}" for miss in misses)
    if not unmatched and not misses:
        lines.append("every row agrees and every path is inside its budget")

    text = "\n".join(lines) + "\n"
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text(text)
    print(text, end="")
    progress(f"summary in {arguments.summary}")
    if unmatched:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FigureError, budget_sheet.BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"flat_budget: ERROR {error}", file=sys.stderr)
        sys.exit(2)
