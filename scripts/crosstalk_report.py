#!/usr/bin/env python3
"""Crosstalk timing report"""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SETUP_CORNERS = ("SS", "TT")
MODES = ("func", "shift")


def fail(message):
    print(f"crosstalk: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            fail(f"{path}: unparsed line {row}")
    return rows


def coupling_caps(spef_path, wanted):
    """Total and coupling capacitance (pF) of each wanted net in a SPEF file."""
    names = {}
    caps = {}
    net = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and line[1].isdigit():
                    index, name = line.split(None, 1)
                    name = name.strip().replace("\\", "")
                    if name in wanted:
                        names[index] = name
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = name if name in wanted else None
                if net:
                    caps[net] = [float(fields[2]), 0.0]
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    net = None
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    caps[net][1] += float(fields[3])
    return caps


def settings_value(name):
    """A number set in the layout settings."""
    path = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
    for line in path.read_text().splitlines():
        match = re.match(rf"set {name} ([-0-9.]+)\s*$", line)
        if match:
            return float(match.group(1))
    fail(f"{path} does not set {name}")


def fold(name):
    """A register's bus name with its bits folded, the class of an end or start."""
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def class_lines(path, limit):
    """Setup ends under the limit with the estimate, by class."""
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    classes = {}
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            fail(f"{path}: unparsed line {row}")
        key = (fold(row["startpoint"]), fold(row["endpoint"]))
        classes.setdefault(key, []).append(row)
    lines = [f"{len(rows)} ends under {limit:.0f} ps with the estimate, "
             f"{sum(1 for row in rows if float(row['slack']) < 0)} under zero, in {len(classes)} classes"]
    if rows:
        lines.append(f"{'ends':>5} {'<0':>5} {'estimate':>9} {'plain':>8}  start -> end")
    for key, members in sorted(classes.items(), key=lambda item: min(float(row["slack"]) for row in item[1])):
        plains = [float(row["plain_slack"]) for row in members if row["plain_slack"] != "over"]
        plain = f"{min(plains):8.1f}" if plains else "    over"
        lines.append(f"{len(members):5d} {sum(1 for row in members if float(row['slack']) < 0):5d} "
                     f"{min(float(row['slack']) for row in members):9.1f} {plain}  {key[0]} -> {key[1]}")
    return lines


def share(nets, caps):
    total = sum(caps[net][0] for net in nets if net in caps)
    coupled = sum(caps[net][1] for net in nets if net in caps)
    missing = [net for net in nets if net not in caps]
    return (coupled / total if total > 0 else 0.0), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--spef-SS", required=True)
    parser.add_argument("--spef-TT", required=True)
    parser.add_argument("--spef-FF", required=True)
    parser.add_argument("--hold-min", type=float, default=0.0)
    parser.add_argument("--setup-min", type=float, default=0.0)
    args = parser.parse_args()
    port_hold_min = settings_value("port_hold_limit")
    class_limit = settings_value("crosstalk_class_limit")
    spefs = {"SS": args.spef_SS, "TT": args.spef_TT, "FF": args.spef_FF}

    tables = {corner: read_table(args.report_dir / f"crosstalk_{corner}.tsv") for corner in CORNERS}

    # Read each SPEF once, for every corner that times on it
    wanted = {}
    for corner in CORNERS:
        nets = wanted.setdefault(spefs[corner], set())
        for row in tables[corner]:
            nets.update(row["nets"].split())
    caps_of = {}
    for spef, nets in wanted.items():
        print(f"crosstalk: reading {len(nets)} nets from {spef}")
        caps_of[spef] = coupling_caps(spef, nets)

    # Coupling shares of the listed paths' nets
    shares = {}
    for corner in CORNERS:
        caps = caps_of[spefs[corner]]
        for row in tables[corner]:
            if row["nets"]:
                nets = row["nets"].split()
                path_share, missing = share(nets, caps)
                if missing:
                    fail(f"{corner}: nets not in the SPEF: {' '.join(missing[:5])}")
                end_share, _ = share(nets[-1:], caps)
                shares[id(row)] = (path_share, end_share)

    lines = []
    lines.append("Timing with the router's crosstalk estimate (coupling on, no extra late factor)")
    lines.append("SPEF: " + ", ".join(f"{corner} {spefs[corner]}" for corner in CORNERS))
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'no crosstalk':>13} {'crosstalk':>10} {'misses':>7}  worst endpoint")
    worst_hold = None
    worst_setup = {corner: None for corner in SETUP_CORNERS}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                rows = {row["reading"]: row for row in tables[corner]
                        if row["kind"] == f"worst_{check}" and row["mode"] == mode}
                if set(rows) != {"crosstalk", "no_crosstalk"}:
                    fail(f"{mode} {corner} {check}: worst slack rows missing")
                slack = float(rows["crosstalk"]["slack"])
                if check == "hold":
                    worst_hold = slack if worst_hold is None else min(worst_hold, slack)
                if check == "setup" and corner in worst_setup:
                    previous = worst_setup[corner]
                    worst_setup[corner] = slack if previous is None else min(previous, slack)
                lines.append(f"{mode:6} {corner:6} {check:6} {float(rows['no_crosstalk']['slack']):13.1f} "
                             f"{slack:10.1f} {int(rows['crosstalk']['count']):7d}  {rows['crosstalk']['endpoint']}")

    for check, corner in (("hold", "FF"), ("hold", "TT"), ("setup", "SS"), ("setup", "TT")):
        for mode in MODES:
            rows = [row for row in tables[corner] if row["kind"] == check and row["mode"] == mode]
            if not rows:
                fail(f"{mode} {corner}: no {check} endpoints listed")
            lines.append("")
            lines.append(f"Ten worst {check} endpoints, {mode} at {corner} (slack in ps, coupling share of the path's nets and of the endpoint's net)")
            lines.append(f"{'crosstalk':>10} {'plain':>8} {'path':>6} {'end':>6}  endpoint <- startpoint")
            for row in rows:
                path_share, end_share = shares[id(row)]
                lines.append(f"{float(row['slack']):10.1f} {float(row['plain_slack']):8.1f} {path_share:6.1%} "
                             f"{end_share:6.1%}  {row['endpoint']} <- {row['startpoint']}")

    # Hold at the first register behind each input port, FF
    worst_port_hold = None
    for mode in MODES:
        rows = [row for row in tables["FF"] if row["kind"] == "port_hold" and row["mode"] == mode]
        if not rows:
            fail(f"{mode} FF: no hold rows from the input ports")
        rows = sorted(rows, key=lambda row: float(row["slack"]))[:10]
        lines.append("")
        lines.append(f"Ten worst hold ends from the input ports, {mode} at FF, with the estimate (ps)")
        for row in rows:
            slack = float(row["slack"])
            worst_port_hold = slack if worst_port_hold is None else min(worst_port_hold, slack)
            lines.append(f"{slack:10.1f}  {row['endpoint']} <- {row['startpoint']}")

    # Every setup end under the class limit at SS, by class
    for mode in MODES:
        lines.append("")
        lines.append(f"Setup ends under {class_limit:.0f} ps with the estimate, {mode} at SS, by class")
        lines.extend(class_lines(args.report_dir / f"ends_{mode}_SS.tsv", class_limit))

    lines.append("")
    verdicts = []
    for name, worst, limit in (("setup at SS", worst_setup["SS"], args.setup_min),
                               ("setup at TT", worst_setup["TT"], args.setup_min),
                               ("hold", worst_hold, args.hold_min),
                               ("hold from the input ports at FF", worst_port_hold, port_hold_min)):
        verdict = "PASS" if worst >= limit else "FAIL"
        verdicts.append(verdict)
        lines.append(f"crosstalk: {verdict} worst {name} with the estimate {worst:.1f} ps, limit {limit:.1f} ps")
    text = "\n".join(lines) + "\n"
    (args.report_dir / "crosstalk.rpt").write_text(text)
    print(text, end="")
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
