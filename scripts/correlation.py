#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import os
import re
import sys

STAGES = ["place", "cts", "grt"]
STEP_PS = 5
WINDOW_PS = 50
SIGNOFF_FIGURE = "setup_slack_func_SS_ns"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


def read_stage(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                break
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)\s*", line)
            if not match:
                raise Failure(f"{path} line {number}: cannot read {line.strip()!r}")
            figures[match[1]] = float(match[2])
    if "setup_slack_ss_ns" not in figures:
        raise Failure(f"{path} has no setup_slack_ss_ns line")
    return figures["setup_slack_ss_ns"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_signoff(folder):
    """Worst setup slack in func at SS from the sign-off report, or None when there is no report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, path
    with open(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} cannot be read: {error}")
    if report.get("early"):
        raise Failure(f"{path} is from an early run, which times no extracted layout")
    value = report.get("figures", {}).get(SIGNOFF_FIGURE)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path} has no {SIGNOFF_FIGURE} figure (verdict {report.get('verdict')}, timing not run?)")

    # a report on an older layout would set margins from the wrong run
    for database, judged in report.get("inputs", {}).items():
        if database.endswith(".odb"):
            if not os.path.isfile(database):
                raise Failure(f"{path} judged {database}, which no longer exists")
            if digest(database) != judged:
                raise Failure(f"{path} judged an older {database}; run the sign-off again")
    return value, path


def parse_margins(items):
    margins = {}
    for item in items:
        match = re.fullmatch(r"(place|cts|grt)=(\d+)", item)
        if not match:
            raise Failure(f"--margin {item}: expected STAGE=PS with a stage of {', '.join(STAGES)}")
        margins[match[1]] = int(match[2])
    return margins


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the stages' setup slack with sign-off and propose setup margins.")
    parser.add_argument("--level", required=True, choices=["pfe_channel", "pfe_top"])
    parser.add_argument("--reports", help="folder of the stage reports (default build/LEVEL)")
    parser.add_argument("--signoff", help="sign-off output folder (default build/signoff/LEVEL)")
    parser.add_argument("--margin", action="append", default=[], help="check an applied margin, STAGE=PS, instead of proposing one")
    parser.add_argument("--out", help="table file (default build/rcfit/LEVEL/correlation.rst)")
    args = parser.parse_args()
    for name in ("reports", "signoff", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.relpath(os.path.abspath(getattr(args, name)), ROOT))
    os.chdir(ROOT)
    reports = args.reports or f"build/{args.level}"
    signoff = args.signoff or f"build/signoff/{args.level}"
    out = args.out or f"build/rcfit/{args.level}/correlation.rst"
    applied = parse_margins(args.margin)

    slack = {stage: read_stage(f"{reports}/{stage}_report.txt") for stage in STAGES}
    route_report = f"{reports}/route_report.txt"
    reference, source = read_signoff(signoff)
    if reference is not None:
        source = f"sign-off {SIGNOFF_FIGURE} in {source}"
        if os.path.exists(route_report):
            slack["route"] = read_stage(route_report)
    elif os.path.exists(route_report):
        reference = read_stage(route_report)
        source = (f"the flow's own extraction in {route_report}, since {source} does not exist. "
                  "Note that this session picks the reference register of the port budgets at SS and FF together, where "
                  "sign-off picks it at SS alone, so port paths can read a few ps apart from sign-off's")
    else:
        raise Failure(f"neither {source} nor {route_report} exists")

    rows = []
    failed = []
    for stage, value in slack.items():
        difference_ps = round((value - reference) * 1000)
        if stage == "route":
            rows.append([stage, f"{value:.3f}", f"{difference_ps:+d}", "-", "-", "-"])
            continue
        margin_ps = applied.get(stage) if applied else STEP_PS * math.ceil(max(0, difference_ps) / STEP_PS)
        if margin_ps is None:
            raise Failure(f"no --margin for {stage}")
        remaining_ps = difference_ps - margin_ps
        inside = abs(remaining_ps) <= WINDOW_PS
        if not inside:
            failed.append(stage)
        rows.append([stage, f"{value:.3f}", f"{difference_ps:+d}", f"{margin_ps}", f"{remaining_ps:+d}", "yes" if inside else "no"])

    title = f"Stage correlation of {args.level}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Reference worst setup slack at SS in func is {reference:.3f} ns, from {source}. "
                 f"Stage slack is setup_slack_ss_ns of the stage report in {reports}, "
                 "and the difference is the stage's slack less the reference.")
    lines.append("")
    lines += list_table(["Stage", "Slack (ns)", "Difference (ps)", "Margin (ps)", "With margin (ps)",
                         f"Within {WINDOW_PS} ps"], rows)
    lines.append("")
    if applied:
        lines.append("The margins are those given with --margin.")
    else:
        lines.append(f"A stage's margin is its lead over the reference, rounded up to {STEP_PS} ps, "
                     "and is never negative, so that a pessimistic stage is not relaxed.")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"FAIL {', '.join(failed)} not within {WINDOW_PS} ps of the reference with the margin applied")
        return 1
    print(f"pass every stage within {WINDOW_PS} ps of the reference with the margin applied")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
