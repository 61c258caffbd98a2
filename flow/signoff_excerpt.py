#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: its verdict lines and selected items, with paths relative to the checkout."""

import argparse
import json
import os
import re
import sys

ITEMS = ("recovery/func/slow", "setup/func/slow", "removal/func/fast", "hold/func/fast", "setup/shift/slow",
         "slew/func/slow", "capacitance/func/slow", "port_skew/func/slow", "drop/", "total", "all", "control",
         "lines", "branches", "registers", "random", "top/", "rules")


def relative(text, checkout):
    # The checkout's build folder may be a link; its target is named as the checkout sees it
    build = os.path.join(checkout, "build")
    target = os.path.realpath(build)
    if target != build:
        text = text.replace(target.rstrip("/") + "/", "build/")
    return text.replace(checkout.rstrip("/") + "/", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the run's printed output")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("--header", default="", help="first paragraph of the excerpt")
    options = parser.parse_args()
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    with open(options.log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL|N/A|OPEN|SKIP)\s", line) or line.startswith(
        ("SIGNOFF", "figures:", "        note:", "        fail", "        open"))]
    if not any(line.startswith("SIGNOFF") for line in verdicts):
        sys.exit("signoff_excerpt: no verdict line in " + options.log)

    with open(options.report) as handle:
        report = json.load(handle)
    selected = []
    for group, check in report["checks"].items():
        for item in check.get("items", []):
            if item["name"].startswith(ITEMS):
                selected.append("%-10s %s: %s" % (group, item["name"], item.get("text", "")[:200]))

    figures = ["%-28s %s" % (name, value) for name, value in report.get("figures", {}).items()]
    if not figures:
        sys.exit("signoff_excerpt: no figures in " + options.report)

    out = []
    if options.header:
        out += [options.header, ""]
    out += verdicts + ["", "Figures (report.json):"] + figures + ["", "Selected items (report.json):"] + selected
    sys.stdout.write(relative("\n".join(out), checkout) + "\n")


if __name__ == "__main__":
    main()
