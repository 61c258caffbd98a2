#!/usr/bin/env python3
"""Worst setup slack of each breakdown unit, from a sign-off timing table (sta.tsv) and the breakdown's units."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--units", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units = {}
    with open(args.units) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            units[row["instance"]] = (row["lane"], row["unit"])

    worst = {}
    counted = 0
    unknown = 0
    with open(args.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            slack, endpoint = float(fields[4]), fields[5]
            instance = endpoint.rsplit("/", 1)[0].replace("\\", "")
            key = units.get(instance)
            if key is None:
                unknown += 1
                continue
            counted += 1
            unit = key[1]
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, key[0], endpoint)
    if counted == 0:
        print(f"power_slack: FAIL no setup endpoint of {args.table} is a cell of the breakdown")
        return 1

    lines = [args.title, "", f"{'Unit':<30} {'Worst setup (ns)':>16}  {'Lane':>4}  Endpoint"]
    for unit, (slack, lane, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        lines.append(f"{unit:<30} {slack:>16.3f}  {lane:>4}  {endpoint}")
    lines += ["", f"{counted:,} setup endpoints, {unknown:,} at ports or outside the breakdown's cells"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
