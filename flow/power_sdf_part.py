#!/usr/bin/env python3
"""Part of an SDF: the delays of the cells of chosen breakdown units, and of the wires into them."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--units", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chosen = set()
    with open(args.units) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["lane"] == args.lane and row["unit"] in args.unit:
                chosen.add(row["instance"])
    if not chosen:
        print(f"power_sdf_part: FAIL no cell of lane {args.lane} in {', '.join(args.unit)}")
        return 1

    kept_cells = 0
    kept_wires = 0
    block = []
    with open(args.sdf) as source, open(args.output, "w") as target:
        def flush():
            nonlocal kept_cells, kept_wires
            if not block:
                return
            instance = next((line.strip()[len("(INSTANCE"):-1].strip() for line in block
                             if line.strip().startswith("(INSTANCE")), None)
            if instance is None:
                raise SystemExit("power_sdf_part: a cell of the SDF has no INSTANCE")
            if instance == "":
                # The design's own block holds the wires; keep those that end at a chosen cell. A wire into a
                # clock pin stays untimed like the rest of the clock tree, since a delay there alone made
                # the registers behind it take their data a cycle early.
                for line in block:
                    words = line.split()
                    if words and words[0] == "(INTERCONNECT":
                        sink, _, pin = words[2].replace("\\", "").rpartition("/")
                        if sink not in chosen or pin == "CLK":
                            continue
                        kept_wires += 1
                    target.write(line)
            elif instance.replace("\\", "") in chosen:
                kept_cells += 1
                target.writelines(block)
            block.clear()

        for line in source:
            if line.strip() == "(CELL":
                flush()
                block.append(line)
            elif block:
                block.append(line)
            else:
                target.write(line)
        # The file's last line closes DELAYFILE, after the last cell.
        closing = block.pop() if block and block[-1].strip() == ")" else None
        flush()
        if closing is not None:
            target.write(closing)
    print(f"power_sdf_part: {kept_cells} cell blocks and {kept_wires} wires of {len(chosen)} cells")
    if kept_cells == 0:
        print("power_sdf_part: FAIL no cell of the SDF was kept")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
