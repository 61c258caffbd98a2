#!/usr/bin/env python3
"""Worst setup slack of each unit in a sign-off timing table (sta.tsv)."""

import sys

UNITS = ("u_capture.", "u_fft.u_ref.", "u_fft.u_res.", "u_fft.u_seq.", "u_averager.", "u_averager.u_update_xy.",
         "u_averager.u_update_xx.", "u_gain.", "u_ctrl.", "u_evaluator.", "u_evaluator.u_datapath.", "u_regs.",
         "u_bridge.")


def main(path):
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            slack, endpoint = float(fields[4]), fields[5]
            for unit in UNITS:
                if unit in endpoint and (unit not in worst or slack < worst[unit][0]):
                    worst[unit] = (slack, endpoint)
    missing = [unit for unit in UNITS if unit not in worst]
    if missing:
        sys.exit("unit_slack: no setup endpoint in " + ", ".join(missing))
    for unit in UNITS:
        slack, endpoint = worst[unit]
        print("unit %-26s worst setup %8.3f ns  %s" % (unit.rstrip("."), slack, endpoint))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_slack.py STA_TSV")
    main(sys.argv[1])
