#!/usr/bin/env python3
"""Worst setup path at slow and worst hold path at fast in each mode, from a
sign-off run's timing reports, as reStructuredText for runs/signoff.rst.

    python3 scripts/worst_paths.py build/signoff/bicm_eco "release 1.3, run 50"
"""

import pathlib
import re
import sys

MODES = ["FUNC8", "FUNC6", "SHIFT"]
CHECKS = [("setup", "slow_1p08V_125C", "setup.rpt"), ("hold", "fast_1p32V_m40C", "hold.rpt")]


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            raise SystemExit(f"worst_paths: FAIL, a path in {report} has no slack line")
        yield float(slack.group(1)), block


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    arrival = block.split("data arrival time")[0].splitlines()
    first = next((index for index, line in enumerate(arrival) if f" {start}/" in line or f" {start} (in)" in line), None)
    if first is None:
        raise SystemExit(f"worst_paths: FAIL, no pin of {start} in its path")
    data = [line for line in arrival[first:] if line.strip()]
    if len(data) > 7:
        data = data[:3] + ["..."] + data[-3:]
    return start, end, group.group(1) if group else "", data


def main():
    folder = pathlib.Path(sys.argv[1])
    title = sys.argv[2]
    out = [title, "~" * len(title), ""]
    for mode in MODES:
        for check, corner, name in CHECKS:
            report = folder / "timing" / mode / corner / name
            if not report.is_file():
                raise SystemExit(f"worst_paths: FAIL, no report {report}")
            found = list(paths(report))
            if not found:
                raise SystemExit(f"worst_paths: FAIL, no path in {report}")
            slack, block = min(found, key=lambda item: item[0])
            start, end, group, data = summary(block)
            out.append(f"{mode}, {check} at {corner.split('_')[0]}: slack {slack:+.3f} ns, path group {group}")
            out.append("")
            out.append(f"- from ``{start}``")
            out.append(f"- to ``{end}``")
            out.append("")
            out.append("::")
            out.append("")
            for line in data:
                out.append("    " + line.strip())
            out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
