#!/usr/bin/env python3
# Stage slack against extracted slack

import argparse
import math
import os
import re
import sys

COLUMNS = ["stage", "corner", "clock", "endpoint", "slack_ps", "less_margin_ps"]

# Flow stage of each report, by the prefix of its stage name
MARGIN_KEYS = [("2_", "floorplan"), ("3_", "place"), ("4_", "cts"), ("5_1_", "grt"), ("5_", "route")]


def margin_key(stage):
    for prefix, key in MARGIN_KEYS:
        if stage.startswith(prefix):
            return key
    return None


def read_margins(path, problems):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return {}
    margins = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*set\s+(?:::)?stage_margins\s+\{([^{}]*)\}\s*", line)
        words = match.group(1).split() if match else []
        try:
            if not match or margins is not None or len(words) % 2:
                raise ValueError
            margins = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {line}")
    if margins is None:
        problems.append(f"{path}: no stage_margins setting")
        return {}
    return margins


def read_table(path, problems):
    """Return {corner: {(clock, endpoint): (slack, less_margin)}} and the stage names in the rows."""
    corners = {}
    stages = set()
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return corners, stages
    if not lines or lines[0].split("\t") != COLUMNS:
        problems.append(f"{path}:1: unexpected header: {lines[0] if lines else '(empty file)'}")
        return corners, stages
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not all(fields[:4]):
                raise ValueError
            slack = float(fields[4])
            less_margin = float(fields[5])
            if not (math.isfinite(slack) and math.isfinite(less_margin)):
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        stage, corner, clock, endpoint = fields[:4]
        rows = corners.setdefault(corner, {})
        if (clock, endpoint) in rows:
            problems.append(f"{path}:{number}: endpoint listed twice: {endpoint}")
            continue
        rows[(clock, endpoint)] = (slack, less_margin)
        stages.add(stage)
    if not corners:
        problems.append(f"{path}: no endpoints")
    return corners, stages


def main():
    parser = argparse.ArgumentParser(description="Compare each stage's slack less its margin with the extracted slack")
    parser.add_argument("--final", required=True, help="endpoint table of the extracted layout")
    parser.add_argument("--margins", required=True, help="stage margins file of the technology set-up")
    parser.add_argument("--limit", type=float, default=20.0, help="ps")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints per corner, all clocks together")
    parser.add_argument("--write", help="stage margins table to write with the margins that the stage tables need")
    parser.add_argument("stage_tables", nargs="+")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")
    problems = []

    # Read the margins and the extracted slack
    margins = read_margins(args.margins, problems)
    print(f"stage_margins: margins {margins} from {args.margins}")
    final, _ = read_table(args.final, problems)

    # Take the worst extracted endpoints of each corner, all clocks together
    # Equal slacks are ordered by clock and endpoint, so that the cut at the last place is repeatable.
    worst = {}
    for corner, rows in sorted(final.items()):
        worst[corner] = sorted(rows.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
        clocks = {}
        for (clock, _), _ in worst[corner]:
            clocks[clock] = clocks.get(clock, 0) + 1
        shares = ", ".join(f"{clock} {clocks.get(clock, 0)}" for clock in sorted({clock for clock, _ in rows}))
        print(f"stage_margins: {corner}: {len(worst[corner])} worst of {len(rows)} extracted endpoints, "
              f"{worst[corner][0][1][0]:.1f} to {worst[corner][-1][1][0]:.1f} ps ({shares})")

    # Compare every stage at the worst extracted endpoints
    # An endpoint that a stage does not list had at least the largest slack that the stage lists for
    # its clock and corner, which bounds the difference from below. It fails when even that bound is
    # over the limit, and is left unresolved otherwise, which also fails.
    print(f"{'stage':<14} {'corner':<6} {'margin':>6} {'matched':>7} {'worst':>9} {'over':>5} {'unlisted':>8}  where")
    failures = 0
    needed_by_key = {}
    for path in args.stage_tables:
        corners, names = read_table(path, problems)
        stage = os.path.basename(path).removesuffix("_endpoint_slack.tsv")
        if names and names != {stage}:
            problems.append(f"{path}: rows name stage {' '.join(sorted(names))}, expected {stage}")
        key = margin_key(stage)
        if key not in margins:
            problems.append(f"{path}: no margin for stage {stage} ({key or 'unknown flow stage'})")
            continue
        margin = margins[key]
        for corner in sorted(corners):
            extra = {clock for clock, _ in corners[corner]} - {clock for clock, _ in final.get(corner, {})}
            for clock in sorted(extra):
                problems.append(f"{path}: lists {corner} {clock}, which the extracted table has not")
        needed = -math.inf
        setting = None
        mismatches = []
        unlisted_total = 0
        for corner in sorted(worst):
            listed = corners.get(corner, {})
            largest = {}
            for (clock, _), (slack, _) in listed.items():
                largest[clock] = max(largest.get(clock, -math.inf), slack)
            matched = over = unlisted = 0
            worst_difference = None
            worst_place = "-"
            bounded = False
            for (clock, endpoint), (final_slack, _) in worst[corner]:
                if (clock, endpoint) in listed:
                    slack, less_margin = listed[(clock, endpoint)]
                    if abs(slack - margin - less_margin) > 0.11:
                        mismatches.append(f"{endpoint} at {corner} has less_margin_ps {less_margin} "
                                          f"and slack_ps {slack}")
                    difference = slack - margin - final_slack
                    matched += 1
                    if margin + difference - args.limit > needed:
                        needed = margin + difference - args.limit
                        setting = (corner, clock, endpoint, slack, final_slack)
                    is_bound = False
                elif clock in largest:
                    difference = largest[clock] - margin - final_slack
                    is_bound = True
                else:
                    unlisted += 1
                    continue
                if difference > args.limit:
                    over += 1
                elif is_bound:
                    unlisted += 1
                if worst_difference is None or difference > worst_difference:
                    worst_difference = difference
                    worst_place = f"{clock} {endpoint}"
                    bounded = is_bound
            shown = "-" if worst_difference is None else f"{'>=' if bounded else ''}{worst_difference:+.1f}"
            print(f"{stage:<14} {corner:<6} {margin:6g} {matched:7d} {shown:>9} {over:5d} {unlisted:8d}  {worst_place}")
            unlisted_total += len(worst[corner]) - matched
            if over or unlisted:
                failures += 1
        if mismatches:
            problems.append(f"{path}: {len(mismatches)} rows do not take off the {key} margin of {margin:g} ps, "
                            f"first {mismatches[0]}")
        if setting:
            corner, clock, endpoint, slack, final_slack = setting
            print(f"stage_margins: {stage}: {key} margin {max(0.0, needed):.1f} ps needed, set by {corner} {clock} "
                  f"{endpoint}, {slack:.1f} ps at the stage and {final_slack:.1f} ps extracted")
        if needed > margin:
            print(f"stage_margins: {stage}: the {key} margin must be at least {needed:.1f} ps "
                  f"to clear the endpoints that it lists")
        needed_by_key[key] = max(needed_by_key.get(key, -math.inf), needed)
        if args.write and unlisted_total:
            problems.append(f"{path}: endpoints are unlisted, so no margin can be set from it")

    # Write the margins that the stages need, rounded up to 5 ps
    # A stage without a table keeps its margin.
    if args.write:
        if problems:
            print(f"stage_margins: {args.write} not written")
        else:
            written = {}
            for key, margin in margins.items():
                if key in needed_by_key:
                    margin = 5.0 * math.ceil(max(0.0, needed_by_key[key]) / 5.0 - 1e-9)
                written[key] = margin
            with open(args.write, "w") as table:
                table.write("# Stage margins in ps\n")
                table.write(f"# Written by scripts/stage_margins.py --write from {os.path.basename(args.final)} and "
                            f"{' '.join(os.path.basename(path) for path in args.stage_tables)}, "
                            f"{args.count} worst endpoints of each corner, limit {args.limit:g} ps\n")
                table.write("stage\tmargin_ps\n")
                for key, margin in written.items():
                    table.write(f"{key}\t{margin:g}\n")
            print(f"stage_margins: wrote {args.write}: {written}")
            return 0

    # Report
    print(f"Differences in ps are the stage's slack less its margin, minus the extracted slack, limit +{args.limit:g}.")
    for problem in problems:
        print(f"FAIL: {problem}")
    if failures:
        print(f"FAIL: {failures} stage and corner groups with endpoints over the limit or unlisted")
    if problems or failures:
        print(f"stage_margins: FAIL, {len(problems)} problems, {failures} groups failed")
        return 1
    print(f"stage_margins: PASS, {len(args.stage_tables)} stages within {args.limit:g} ps at the "
          f"{args.count} worst endpoints of every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
