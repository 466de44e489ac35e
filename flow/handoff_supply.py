#!/usr/bin/env python3
# Hand-off supply summary

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

# Figures of sign-off's power and ir checks, in the order shown
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
DROP_FIGURES = ["ir_drop_pct", "ir_drop_mv"]


def report(name, passed, text):
    print(f"check {name:<22} {'PASS' if passed else 'FAIL'}  {text}", flush=True)
    return passed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--origin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    origin = Path(args.origin).read_text().strip()
    grid = json.loads(Path(args.grid).read_text())
    passed = True

    # Feed points of this layout against the committed power sources
    sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
    differ = []
    for net in ("VDD", "VSS"):
        committed = {(round(x, 3), round(y, 3)) for layer, x, y in sources[net]}
        traced = {(round(x, 3), round(y, 3)) for x, y in grid["feed_points"][net]}
        if committed != traced:
            differ.append(f"{net} {len(committed - traced)} only committed, {len(traced - committed)} only traced")
    count = {net: len(grid["feed_points"][net]) for net in ("VDD", "VSS")}
    passed &= report("feed_points", not differ, f"{count['VDD']} VDD and {count['VSS']} VSS feed points"
                     + (f"; differ from {Path(args.sources).name}: {'; '.join(differ)}" if differ
                        else f", as in {Path(args.sources).name}"))
    starved = [bump for bump in grid["bumps"] if bump["feed_points"] == 0]
    passed &= report("bumps", bool(grid["bumps"]) and not starved,
                     f"{len(grid['bumps'])} bumps, {len(starved)} without a feed point")
    pins = grid["supply_pins_m9"]
    passed &= report("supply_pins", pins.get("VDD", 0) > 0 and pins.get("VSS", 0) > 0,
                     f"M9 pin shapes: VDD {pins.get('VDD', 0)}, VSS {pins.get('VSS', 0)}")

    # Power and drop of the power-virus run, from the sign-off run that read this database
    limit = tomllib.loads(Path(args.limits).read_text()).get("limits", {}).get("ir_drop_pct")
    figures = {}
    statuses = {}
    report_path = Path(args.report)
    if not report_path.is_file():
        passed &= report("power_and_drop", False, f"no sign-off report at {report_path}, so the power and drop of "
                         "the power-virus run are missing; run make signoff on this database first")
    else:
        signoff = json.loads(report_path.read_text())
        if digest(args.db) not in signoff.get("inputs", {}).values():
            passed &= report("power_and_drop", False, f"{report_path} is of another layout: its run did not read "
                             f"{Path(args.db).name} as it stands")
        else:
            figures = {name: signoff["figures"][name] for name in POWER_FIGURES + DROP_FIGURES
                       if name in signoff.get("figures", {})}
            statuses = {name: signoff.get("checks", {}).get(name, {}).get("status", "not run") for name in ("power", "ir")}
            good = all(name in figures for name in ("power_mw", "ir_drop_pct")) and statuses["ir"] != "not run"
            passed &= report("power_and_drop", good,
                             f"power {figures.get('power_mw')} mW, drop {figures.get('ir_drop_pct')}% "
                             f"({figures.get('ir_drop_mv')} mV) against {limit}%; sign-off's power check "
                             f"{statuses['power']}, ir check {statuses['ir']}")

    # Summary
    lines = ["pta_slice supply",
             f"Written by flow/handoff_supply.py from {origin}, {Path(args.sources).name} and {report_path.name}",
             "",
             f"Bumps stand on a {grid['bump_pitch']:g} um grid from {grid['bump_start']:g} um inside the die's "
             f"south-west corner ({grid['die'][2]:g} x {grid['die'][3]:g} um), VDD first in a checkerboard. Each "
             f"feeds the M9 straps of its rail inside a {grid['feed_square']:g} um square centred on it, at their "
             "crossings with M8 straps of that rail.",
             ""]
    lines += table(["bump", "net", "x um", "y um", "feed points"],
                   [[index, bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}", bump["feed_points"]]
                    for index, bump in enumerate(grid["bumps"])])
    lines += ["", f"Supply pins: {pins.get('VDD', 0)} VDD and {pins.get('VSS', 0)} VSS straps on M9.", ""]
    straps = sorted(grid["straps"], key=lambda entry: (int(entry["layer"][1:]), entry["part"] != "core", entry["net"],
                                                       -entry["tracks"]))
    lines += table(["layer", "net", "direction", "width um", "part", "straps", "common pitch um", "length um"],
                   [[entry["layer"], entry["net"], entry["direction"], f"{entry['width']:.3f}", entry["part"],
                     entry["tracks"], f"{entry['pitch']:.3f}", f"{entry['length']:.0f}"] for entry in straps])
    added = [entry for entry in straps if entry["part"] != "core"]
    if added:
        lines += ["", "The straps whose part gives a start were added by the grid stage (flow/grid.tcl) between the "
                  "core's M6 pairs over the eastern SRAM columns; the core's own straps span the core."]
    lines += [""]
    vias = sorted(grid["vias"], key=lambda entry: (int(entry["layers"].split("-")[0][1:]), entry["net"]))
    lines += table(["vias", "net", "count"], [[entry["layers"], entry["net"], entry["count"]] for entry in vias])
    lines += [""]
    if figures:
        lines += ["Power-virus run, from sign-off's power and ir checks (SRAM power is an estimate):", ""]
        lines += table(["figure", "value"], [[name, figures[name]] for name in POWER_FIGURES + DROP_FIGURES
                                             if name in figures] + [["ir_drop_pct limit", limit]])
    else:
        lines += ["Power and drop of the power-virus run: not available (see the check above)."]
    text = "\n".join(lines) + "\n"
    print(text)

    # Write the summary only when every part is there
    if passed:
        Path(args.out).write_text(text)
        passed &= report("output", Path(args.out).stat().st_size > 0, f"{args.out} {Path(args.out).stat().st_size} bytes")
    print(f"Supply summary: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
