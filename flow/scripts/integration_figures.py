#!/usr/bin/env python3
"""Write the generated part of the integration notes from a run's final databases and sign-off.

Reads the FIGURE lines of flow/scripts/integration_corner.tcl at SS, TT and FF for each revision,
and the report.json of each revision's sign-off, and replaces the text between the two marker
comments of the notes. A figure that is missing, or a line that cannot be read, fails the script.
"""

import argparse
import json
import os
import re
import sys

BEGIN = ".. BEGIN FIGURES written by flow/scripts/integration_figures.py (make integration-figures)"
END = ".. END FIGURES"
CORNERS = ("SS", "TT", "FF")
REVISIONS = ("base", "eco")


class Missing(Exception):
    pass


def read_figures(path):
    """FIGURE name value lines of one log; any FAIL line fails."""
    figures = {}
    if not os.path.isfile(path):
        raise Missing(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            if line.startswith("FAIL "):
                raise Missing(f"{path}: {line.strip()}")
            if line.startswith("FIGURE "):
                parts = line.split(None, 2)
                if len(parts) != 3:
                    raise Missing(f"{path}: cannot read '{line.strip()}'")
                figures[parts[1]] = parts[2].strip()
    if not figures:
        raise Missing(f"{path}: no FIGURE line")
    return figures


def need(figures, name, source):
    if name not in figures:
        raise Missing(f"{source}: no figure {name}")
    return figures[name]


def read_signoff(path):
    if not os.path.isfile(path):
        raise Missing(f"{path}: no such file")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise Missing(f"{path}: no '{key}'")
    return report


def check_items(report, check, path):
    if check not in report["checks"]:
        raise Missing(f"{path}: no check '{check}'")
    entry = report["checks"][check]
    return entry["status"], [(item["name"], item["status"], item["text"]) for item in entry.get("items", [])]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(("   * - " if number == 0 else "     - ") + cell)
    lines.append("")
    return lines


def spread(figures, corner, clock, kind, source):
    label = corner.lower()
    low = need(figures, f"{label}_{clock}_{kind}_insertion_min_ps", source)
    high = need(figures, f"{label}_{clock}_{kind}_insertion_max_ps", source)
    mean = need(figures, f"{label}_{clock}_{kind}_insertion_mean_ps", source)
    return f"{low} to {high}, mean {mean}"


def port_cell(figures, corner, kind, check, source):
    label = corner.lower()
    slack = need(figures, f"{label}_{kind}_{check}_slack_ps", source)
    path = need(figures, f"{label}_{kind}_{check}_path", source)
    start, _, end = path.partition("->")
    port = start if kind == "input" else end
    return f"{slack} (``{port}``)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name, e.g. route-19")
    parser.add_argument("--commit", required=True, help="commit of the run's checkout")
    parser.add_argument("--base", required=True, help="folder of the base's integration logs")
    parser.add_argument("--eco", help="folder of the eco's integration logs")
    parser.add_argument("--signoff-base", required=True, help="report.json of the base's sign-off")
    parser.add_argument("--signoff-eco", help="report.json of the eco's sign-off")
    parser.add_argument("--eco-absent", help="why the run has no eco figures; the eco columns then say so")
    parser.add_argument("--notes", required=True, help="the integration notes, rewritten in place")
    arguments = parser.parse_args()

    revisions = ("base",) if arguments.eco_absent else REVISIONS
    if not arguments.eco_absent and not (arguments.eco and arguments.signoff_eco):
        print("integration-figures: --eco and --signoff-eco are needed unless --eco-absent gives the reason",
              file=sys.stderr)
        return 1
    try:
        figures = {}
        for revision, folder in (("base", arguments.base), ("eco", arguments.eco))[:len(revisions)]:
            for corner in CORNERS:
                path = os.path.join(folder, f"integration_{corner.lower()}.log")
                figures[(revision, corner)] = (read_figures(path), path)
        reports = {"base": (read_signoff(arguments.signoff_base), arguments.signoff_base)}
        if not arguments.eco_absent:
            reports["eco"] = (read_signoff(arguments.signoff_eco), arguments.signoff_eco)

        run = arguments.run
        lines = [BEGIN, "", f"Generated from run {run} (commit {arguments.commit}): each revision's final database",
                 "with its extraction, timed at each corner in a session of its own, and each revision's",
                 "sign-off. Insertion delays are the arrival of the rising edge at the clock pins from the",
                 "block's clock pin, midway between early and late, in ps.", ""]

        rows = []
        for clock, kind, what in (("clk_core", "flops", "``clk_core`` insertion, flip-flops"),
                                  ("clk_core", "sram", "``clk_core`` insertion, SRAM clock pins"),
                                  ("clk_ring", "flops", "``clk_ring`` insertion, flip-flops")):
            for corner in CORNERS:
                cells = [f"{what}, {corner}"]
                for revision in revisions:
                    values, source = figures[(revision, corner)]
                    cells.append(spread(values, corner, clock, kind, source))
                rows.append(cells)
        for kind, check, corner in (("input", "setup", "SS"), ("output", "setup", "SS"),
                                    ("input", "hold", "FF"), ("output", "hold", "FF")):
            cells = [f"worst {kind} port {check} slack, {corner}, ps"]
            for revision in revisions:
                values, source = figures[(revision, corner)]
                cells.append(port_cell(values, corner, kind, check, source))
            rows.append(cells)
        if arguments.eco_absent:
            lines += [f"The eco revision has no figures here: {arguments.eco_absent}", ""]
            lines += table(["figure", f"base, {run}"], rows, [50, 50])
        else:
            lines += table(["figure", f"base, {run}", f"eco, {run}"], rows, [40, 30, 30])

        base_ss, source = figures[("base", "SS")]
        rows = []
        for edge in ("north", "south", "west"):
            count = need(base_ss, f"pins_{edge}_count", source)
            low = need(base_ss, f"pins_{edge}_from_um", source)
            high = need(base_ss, f"pins_{edge}_to_um", source)
            axis = "y" if edge == "west" else "x"
            rows.append([edge, count, f"{axis} = {low} to {high}"])
        lines += [f"Signal pins placed on each edge, base revision of {run} (the eco keeps them):", ""]
        lines += table(["edge", "pins", "used (um)"], rows, [20, 20, 60])

        rows = []
        for revision in revisions:
            report, path = reports[revision]
            verdict = report["verdict"]
            power = report["figures"].get("power_mw")
            if power is None:
                raise Missing(f"{path}: no power_mw figure")
            status, items = check_items(report, "ir", path)
            ir_text = "; ".join(f"{name}: {text}" for name, _, text in items)
            rows.append([f"{revision}, {run}", verdict, f"{power:.1f}", f"{status}: {ir_text}"])
        lines += [f"Sign-off of each revision of {run} (its power is the workload at SS with every SRAM at",
                  "3 mW more, the load of the IR analysis):", ""]
        lines += table(["revision", "verdict", "power (mW)", "static IR drop"], rows, [16, 14, 14, 56])
        lines.append(END)
    except Missing as error:
        print(f"integration-figures: {error}", file=sys.stderr)
        return 1

    with open(arguments.notes) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        print(f"integration-figures: {arguments.notes} has not exactly one pair of figure markers", file=sys.stderr)
        return 1
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(arguments.notes, "w") as handle:
        handle.write(text)
    print(f"integration-figures: {arguments.notes} rewritten from {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
