#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ["func", "bist", "shift"]
CORNERS = ["SS", "TT", "FF"]

# warnings that every session prints and that change no figure
KNOWN_WARNINGS = {
    # the kit's Liberty has timing groups on some output pins
    "1212",
    # clk and reg_clk are asynchronous and bounded by set_max_delay alone
    "1010",
    # the clock gates that scan_en holds open get SE at 0 by case analysis
    "1521",
}

SLACK_LINE = re.compile(
    r"^(max|min) worst (-?\d+\.\d+) tns (-?\d+\.\d+) violators (\d+) endpoint (\S+)$")
SLEW_LINE = re.compile(r"^slew worst (-?\d+\.\d+) violators (\d+)$")
SLEW_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
COVERAGE_LINE = re.compile(
    r"^(unannotated_nets|open_outputs|unclocked_registers|registers) (\d+)(?: (\S+))?$")


def read_session(folder):
    problems = []
    figures = {}

    status_file = folder / "exit_status"
    if not status_file.is_file():
        return None, ["session did not run"]
    status = status_file.read_text().strip()
    if status == "124":
        problems.append("sta stopped by the time-out")
    elif status != "0":
        problems.append(f"sta stopped with status {status}")

    log_file = folder / "sta.log"
    if log_file.is_file():
        for line in log_file.read_text(errors="replace").splitlines():
            if line.startswith("Error"):
                problems.append(line.strip())
            found = re.match(r"^Warning (\d+):", line)
            if found and found.group(1) not in KNOWN_WARNINGS:
                problems.append(f"unexpected warning: {line.strip()}")
    else:
        problems.append("no sta.log")

    slack_file = folder / "slack.rpt"
    if slack_file.is_file():
        for line in slack_file.read_text().splitlines():
            found = SLEW_LINE.match(line)
            if found:
                figures["slew_slack"] = float(found.group(1))
                figures["slew_violators"] = int(found.group(2))
                continue
            found = SLACK_LINE.match(line)
            if not found:
                problems.append(f"unparsed line in slack.rpt: {line!r}")
                continue
            side = "setup" if found.group(1) == "max" else "hold"
            figures[f"{side}_wns"] = float(found.group(2))
            figures[f"{side}_tns"] = float(found.group(3))
            figures[f"{side}_violators"] = int(found.group(4))
            figures[f"{side}_endpoint"] = found.group(5)
    for side in ("setup", "hold"):
        if f"{side}_wns" not in figures:
            problems.append(f"no {side} slack in slack.rpt")
    if "slew_violators" not in figures:
        problems.append("no slew line in slack.rpt")

    # the worst slew pin, from the first row of sta's table
    slew_file = folder / "slew.rpt"
    if slew_file.is_file():
        rows = [SLEW_ROW.match(line.strip()) for line in slew_file.read_text().splitlines()]
        rows = [row for row in rows if row]
        if rows:
            figures["slew_pin"] = rows[0].group(1)
            figures["slew_ps"] = float(rows[0].group(3))
        elif figures.get("slew_violators", 0) > 0:
            problems.append("no pin row in slew.rpt")
    else:
        problems.append("no slew.rpt")

    coverage_file = folder / "coverage.rpt"
    if coverage_file.is_file():
        for line in coverage_file.read_text().splitlines():
            found = COVERAGE_LINE.match(line)
            if not found:
                problems.append(f"unparsed line in coverage.rpt: {line!r}")
                continue
            figures[found.group(1)] = int(found.group(2))
            if found.group(3):
                figures[found.group(1) + "_first"] = found.group(3)
    for key in ("unannotated_nets", "unclocked_registers", "registers"):
        if key not in figures:
            problems.append(f"no {key} in coverage.rpt")

    for side in ("setup", "hold"):
        if figures.get(f"{side}_wns", 0.0) < 0.0:
            problems.append(
                f"negative {side} slack {figures[f'{side}_wns']:.2f} ps at {figures[f'{side}_endpoint']}")
    if figures.get("slew_violators", 0) > 0:
        problems.append(
            f"{figures['slew_violators']} pins over the slew limit, worst {figures.get('slew_pin', '-')} "
            f"at {figures.get('slew_ps', 0.0):.1f} ps (slack {figures['slew_slack']:.2f} ps)")
    if figures.get("unannotated_nets", 0) > 0:
        problems.append(
            f"{figures['unannotated_nets']} nets without parasitics, {figures.get('unannotated_nets_first', '')} first")
    if figures.get("unclocked_registers", 0) > 0:
        problems.append(f"{figures['unclocked_registers']} registers without a clock edge")
    if figures.get("registers", 1) == 0:
        problems.append("no registers timed")
    return figures, problems


def cell(figures, key, digits=2):
    if figures is None or key not in figures:
        return "-"
    value = figures[key]
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    header = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_violators",
              "hold_wns_ps", "hold_tns_ps", "hold_violators", "slew_violators", "registers", "result",
              "setup_endpoint", "hold_endpoint"]
    rows = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            figures, problems = read_session(arguments.folder / f"{mode}_{corner}")
            for problem in problems:
                failures.append(f"{mode} {corner}: {problem}")
            rows.append([mode, corner,
                         cell(figures, "setup_wns"), cell(figures, "setup_tns"),
                         cell(figures, "setup_violators"),
                         cell(figures, "hold_wns"), cell(figures, "hold_tns"),
                         cell(figures, "hold_violators"), cell(figures, "slew_violators"),
                         cell(figures, "registers"),
                         "FAIL" if problems else "PASS",
                         cell(figures, "setup_endpoint"), cell(figures, "hold_endpoint")])

    with open(arguments.folder / "summary.tsv", "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    widths = [max(len(row[index]) for row in [header] + rows) for index in range(11)]
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row[:11], widths)))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"flat timing: {len(failures)} failures")
        return 1
    print("flat timing: every mode and corner met setup, hold and slew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
