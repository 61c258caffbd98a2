#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, for a corner of wire RC."""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("factor", type=float)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    in_cap = False
    nets = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*SPEF") and args.factor != 1.0:
                target.write(line)
                line = ("// Estimate: the nominal extraction with every capacitance times %g. "
                        "Resistance is as extracted.\n" % args.factor)
            elif line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = "%.6g" % (float(fields[2]) * args.factor)
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                fields[-1] = "%.6g" % (float(fields[-1]) * args.factor)
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        raise SystemExit("scale_spef: no net in %s" % args.source)
    print("scale_spef: %d nets of %s scaled by %g into %s" % (nets, args.source, args.factor, args.target))


if __name__ == "__main__":
    main()
