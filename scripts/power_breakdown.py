#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUPS = ["SRAM", "clock tree buffers", "clock gates", "flops", "data logic", "partitions"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("tmux_part"):
        return "partitions"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flops"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree buffers"
    return "data logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of the sign-off power run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    dynamic = dict.fromkeys(GROUPS, 0.0)
    leakage = 0.0
    count = dict.fromkeys(GROUPS, 0)
    rows = 0
    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(reader.fieldnames or []) != expected:
            sys.exit(f"FAIL {args.table}: columns {reader.fieldnames}")
        for row in reader:
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                leak = float(row["leakage_w"])
            except ValueError:
                sys.exit(f"FAIL {args.table}: unparsed row {row}")
            group = group_of(row["instance"], row["cell"])
            dynamic[group] += internal + switching
            leakage += leak
            count[group] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL {args.table}: no rows")

    label = f"{args.label}: " if args.label else ""
    for group in GROUPS:
        if count[group]:
            print(f"{label}{group}: {count[group]} cells, {dynamic[group] * 1e3:.2f} mW dynamic")
    print(f"{label}leakage: {leakage * 1e3:.2f} mW")
    total = sum(dynamic.values()) + leakage
    print(f"{label}total from Liberty: {total * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
