#!/usr/bin/env python3
"""Crosstalk timing report"""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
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


def share(nets, caps):
    total = sum(caps[net][0] for net in nets if net in caps)
    coupled = sum(caps[net][1] for net in nets if net in caps)
    missing = [net for net in nets if net not in caps]
    return (coupled / total if total > 0 else 0.0), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--spef-SS", required=True)
    parser.add_argument("--spef-FF", required=True)
    parser.add_argument("--hold-min", type=float, default=0.0)
    args = parser.parse_args()
    spefs = {"SS": args.spef_SS, "FF": args.spef_FF}

    tables = {corner: read_table(args.report_dir / f"crosstalk_{corner}.tsv") for corner in CORNERS}

    # Coupling shares of the listed paths' nets, from the SPEF of each corner
    shares = {}
    for corner in CORNERS:
        wanted = set()
        for row in tables[corner]:
            wanted.update(row["nets"].split())
        print(f"crosstalk: reading {len(wanted)} nets from {spefs[corner]}")
        caps = coupling_caps(spefs[corner], wanted)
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
    lines.append("SPEF: SS " + spefs["SS"] + ", FF " + spefs["FF"])
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'no crosstalk':>13} {'crosstalk':>10} {'misses':>7}  worst endpoint")
    worst_hold = None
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
                lines.append(f"{mode:6} {corner:6} {check:6} {float(rows['no_crosstalk']['slack']):13.1f} "
                             f"{slack:10.1f} {int(rows['crosstalk']['count']):7d}  {rows['crosstalk']['endpoint']}")

    for check, corner in (("hold", "FF"), ("setup", "SS")):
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

    lines.append("")
    verdict = "PASS" if worst_hold >= args.hold_min else "FAIL"
    lines.append(f"crosstalk: {verdict} worst hold with the estimate {worst_hold:.1f} ps, limit {args.hold_min:.1f} ps")
    text = "\n".join(lines) + "\n"
    (args.report_dir / "crosstalk.rpt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
