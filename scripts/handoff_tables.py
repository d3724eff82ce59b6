#!/usr/bin/env python3
# Hand-off timing tables

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_views import CORNERS, MODES, TIMED_VIEWS, read_figures, signoff_report  # noqa: E402

DELAY = re.compile(r"^set_(input|output)_delay -clock (\S+) -(min|max) (\S+) \[get_ports (.+)\]$")
SPLIT_MARK = ".. end of the arrival tables"
WORD = re.compile(r"\{([^{}]*)\}|([^\s{}]+)")


def tcl_words(text):
    """Words of a flat Tcl list."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}") and len(WORD.findall(text)) == 1:
        text = text[1:-1]
    return [braced or bare for braced, bare in WORD.findall(text)]


def whole(value):
    return f"{round(value) or 0:d}"


def read_arrivals(folder, view):
    arrivals = {}
    for line in (folder / "work" / f"arrival_{view}.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        clock, pin, early, late, mean = tcl_words(line)
        arrivals[clock] = {"pin": pin, "early": float(early), "late": float(late), "mean": float(mean)}
    return arrivals


def read_delays(path):
    """Port delays of one SDC file: {(direction, clock, port): {side: value}}."""
    delays = {}
    for line in path.read_text().splitlines():
        match = DELAY.match(line)
        if not match:
            continue
        direction, clock, side, value, ports = match.groups()
        for port in tcl_words(ports):
            delays.setdefault((direction, clock, port), {})[side] = float(value)
    return delays


def compress(ports):
    """Bus bits in runs, written as name[high:low]."""
    buses = {}
    names = []
    for port in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match:
            if match[1] not in buses:
                buses[match[1]] = []
                names.append(("bus", match[1]))
            buses[match[1]].append(int(match[2]))
        else:
            names.append(("port", port.replace("*", "")))
    parts = []
    for kind, name in names:
        if kind == "port":
            parts.append(name)
            continue
        bits = sorted(buses[name])
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in runs:
            parts.append(f"{name}[{high}:{low}]" if high > low else f"{name}[{low}]")
    return ", ".join(parts)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def port_rows(folder, top, mode, arrivals):
    """One row for each group of ports with the same clock and budget."""
    corners = {corner: read_delays(folder / f"{top}_{mode}_{corner}.sdc") for corner in CORNERS}
    groups = {}
    for key, sides in corners["SS"].items():
        direction, clock, port = key
        values = {corner: corners[corner].get(key, {}) for corner in CORNERS}
        pinned = all(values[corner] == sides for corner in CORNERS)
        if pinned:
            budget = (sides.get("max"), sides.get("min"))
        else:
            reference = arrivals[f"{mode}_SS"][clock]
            if direction == "input":
                budget = (sides["max"] - reference["late"], sides["min"] - reference["early"])
            else:
                budget = (sides["max"] + reference["late"], sides["min"] + reference["early"])
        resolved = tuple((values[corner].get("max"), values[corner].get("min")) for corner in CORNERS)
        group = (direction, clock, round(budget[0], 1), round(budget[1], 1), pinned, resolved)
        groups.setdefault(group, []).append(port)
    rows = []
    for (direction, clock, high, low, pinned, resolved), ports in groups.items():
        budget = f"{whole(high)} / {whole(low)}" + (" at the pin" if pinned else "")
        cells = [f"{maximum:.1f} / {minimum:.1f}" for maximum, minimum in resolved]
        rows.append([compress(ports), direction, clock, budget, *cells])
    return rows


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("target")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="ctx_top")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    top = arguments.top

    # Inputs of the build
    scripts = f"the scripts of commit {commit()}"
    run = f"the {arguments.run} layout with {scripts}" if arguments.run else f"the layout with {scripts}"
    arrivals = {view: read_arrivals(folder, view) for view in TIMED_VIEWS}
    figures = read_figures(folder)
    report, reason = signoff_report(arguments.signoff, arguments.def_file)
    spef_note = (folder / "work" / "spef_source.txt").read_text().strip()
    missing = [view for view in TIMED_VIEWS if view not in figures]
    if missing:
        print(f"handoff tables: FAIL, no read-back figures of {', '.join(missing)}")
        return 1

    lines = [
        ".. Generated by scripts/handoff_tables.py (make handoff, then make port-timing) from the hand-off",
        f"   build of {run}. Do not edit.",
        "",
    ]

    # Reference arrivals
    rows = []
    for clock in arrivals["func_SS"]:
        for corner in CORNERS:
            values = arrivals[f"func_{corner}"][clock]
            signoff = "-"
            if report is not None:
                figure = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
                signoff = f"{figure * 1000:.1f}" if figure is not None else "-"
            rows.append([clock, corner, f"``{values['pin']}``", f"{values['early']:.1f}", f"{values['late']:.1f}",
                         f"{values['mean']:.1f}", signoff])
    lines += list_table(f"Reference registers and their clock arrival in the functional mode, {run}",
                        ["Clock", "Corner", "Reference register", "Early (ps)", "Late (ps)", "Mean (ps)",
                         "Sign-off mean (ps)"], rows, [10, 6, 40, 9, 9, 9, 10])
    same = all(arrivals[f"shift_{corner}"] == arrivals[f"func_{corner}"] for corner in CORNERS)
    if same:
        lines += ["The shift files use the same reference registers and arrivals.", ""]
    else:
        rows = []
        for clock in arrivals["shift_SS"]:
            for corner in CORNERS:
                values = arrivals[f"shift_{corner}"][clock]
                rows.append([clock, corner, f"``{values['pin']}``", f"{values['early']:.1f}", f"{values['late']:.1f}",
                             f"{values['mean']:.1f}"])
        lines += list_table(f"Reference registers in scan shift, {run}",
                            ["Clock", "Corner", "Reference register", "Early (ps)", "Late (ps)", "Mean (ps)"],
                            rows, [10, 6, 48, 12, 12, 12])

    # Read-back against sign-off
    rows = []
    for view in TIMED_VIEWS:
        setup, hold = figures[view]
        reference = ["-", "-"]
        if report is not None:
            reference = [f"{report['figures'][f'{kind}_slack_{view}_ns'] * 1000:.1f}" for kind in ("setup", "hold")]
        rows.append([f"``{top}_{view}.sdc``", f"{setup:.1f}", reference[0], f"{hold:.1f}", reference[1]])
    spef = "sign-off's own extraction" if spef_note == "signoff" else f"the router's extraction ({spef_note})"
    lines += list_table(f"Worst slack of each file read back with the netlist and {spef}, {run}",
                        ["File", "Setup (ps)", "Sign-off setup (ps)", "Hold (ps)", "Sign-off hold (ps)"],
                        rows, [32, 17, 17, 17, 17])
    if report is None:
        lines += [f"Sign-off's figures are left out, since {reason}.", ""]
    lines += [SPLIT_MARK, ""]

    # Port delays of each mode
    for mode in MODES:
        title = "functional mode" if mode == "func" else "scan shift"
        rows = port_rows(folder, top, mode, arrivals)
        lines += list_table(f"Port budgets and resolved delays in the {title}, -max / -min in ps, {run}",
                            ["Ports", "Direction", "Clock", "Budget", "SS", "TT", "FF"], rows,
                            [30, 9, 10, 15, 12, 12, 12])

    pathlib.Path(arguments.target).write_text("\n".join(lines).rstrip() + "\n")
    print(f"handoff tables: wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
