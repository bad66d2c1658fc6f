#!/usr/bin/env python3
# Layer RC correlation limit

import argparse
import sys

COLUMNS = ["corner", "layer", "segments", "length_um", "flow_r_ohm_um", "rcx_r_ohm_um",
           "flow_c_ff_um", "rcx_c_ff_um", "rcx_ground_c_ff_um"]


def read_table(path, problems):
    rows = []
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return rows

    header_seen = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                problems.append(f"{path}:{number}: unexpected header: {line}")
                return rows
            header_seen = True
            continue
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            row["segments"] = int(row["segments"])
            for column in COLUMNS[3:]:
                row[column] = float(row[column])
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        rows.append(row)

    if not header_seen:
        problems.append(f"{path}: no header line")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's layer RC with OpenRCX")
    parser.add_argument("table", help="table written by flow_correlation.tcl")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--limit", type=float, default=5.0, help="percent")
    parser.add_argument("--write-capacitance", metavar="FILE",
                        help="write OpenRCX's C per layer for the technology set-up, then compare as usual")
    args = parser.parse_args()
    layers = args.layers.split()

    # Read the table
    problems = []
    rows = read_table(args.table, problems)
    corners = sorted({row["corner"] for row in rows})
    if not rows:
        problems.append(f"no rows in {args.table}")
    print(f"flow_correlation: {len(rows)} rows from {args.table}, corners {' '.join(corners) or 'none'}")

    # Compare each layer at each corner
    # The difference is the flow's value against OpenRCX's, in percent of OpenRCX.
    print(f"{'corner':<6} {'layer':<5} {'R flow':>8} {'R RCX':>8} {'R diff':>7} "
          f"{'C flow':>8} {'C RCX':>8} {'C diff':>7} {'coupling':>8}")
    failures = []
    for corner in corners:
        for layer in layers:
            found = [row for row in rows if row["corner"] == corner and row["layer"] == layer]
            if len(found) != 1:
                failures.append(f"{corner} {layer}: {len(found)} rows in the table")
                continue
            row = found[0]
            values = [row[column] for column in COLUMNS[3:8]]
            if row["segments"] <= 0 or min(values) <= 0:
                failures.append(f"{corner} {layer}: no wire or a value that is not positive")
                continue
            r_diff = 100.0 * (row["flow_r_ohm_um"] / row["rcx_r_ohm_um"] - 1.0)
            c_diff = 100.0 * (row["flow_c_ff_um"] / row["rcx_c_ff_um"] - 1.0)
            coupling = 100.0 * (1.0 - row["rcx_ground_c_ff_um"] / row["rcx_c_ff_um"])
            print(f"{corner:<6} {layer:<5} {row['flow_r_ohm_um']:8.2f} {row['rcx_r_ohm_um']:8.2f} {r_diff:+6.1f}% "
                  f"{row['flow_c_ff_um']:8.4f} {row['rcx_c_ff_um']:8.4f} {c_diff:+6.1f}% {coupling:7.0f}%")
            for name, diff in (("R", r_diff), ("C", c_diff)):
                if abs(diff) > args.limit:
                    failures.append(f"{corner} {layer}: {name} differs by {diff:+.1f}%, limit {args.limit:g}%")
    print("R in ohm/um, C in fF/um. OpenRCX's C includes coupling at full value, whose share is in the last column.")

    # Write the capacitance table that the technology set-up reads
    # The extraction has one rule set, so the first corner's figures serve every corner.
    if args.write_capacitance and not problems and corners:
        found = {row["layer"]: row for row in rows if row["corner"] == corners[0]}
        missing = [layer for layer in layers if layer not in found]
        if missing:
            problems.append(f"no OpenRCX capacitance for {' '.join(missing)}")
        else:
            with open(args.write_capacitance, "w") as table:
                table.write("# OpenRCX's capacitance per layer on the routed layout, coupling included\n")
                with open(args.table) as source:
                    origin = [line.strip() for line in source if line.startswith("# database")]
                table.write("# Written by scripts/flow_correlation.py --write-capacitance from the table of\n")
                table.write(f"# scripts/flow_correlation.tcl, {origin[0][2:] if origin else 'database unknown'}\n")
                table.write("layer\tcapacitance_ff_um\n")
                for layer in layers:
                    table.write(f"{layer}\t{found[layer]['rcx_c_ff_um']:.5f}\n")
            print(f"flow_correlation: wrote {args.write_capacitance}")

    # Report
    for problem in problems + failures:
        print(f"FAIL: {problem}")
    if problems or failures:
        print(f"flow_correlation: FAIL, {len(problems) + len(failures)} problems")
        return 1
    print(f"flow_correlation: PASS, {len(layers)} layers within {args.limit:g}% at {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
