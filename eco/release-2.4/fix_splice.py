#!/usr/bin/env python3
"""Put the fix's routed nets into the base's DEF.

The route of the fix ran on a copy in which every other net was held as special wiring, so its DEF has
regular entries only for the changed and new nets (and for nets that have no wire at all). Those entries
replace the base's entries of the same name, new nets are added, and the rest of the base's DEF stays as
it is, byte for byte.
"""

import argparse
import re
import sys


def read_nets(path):
    """Return (text before NETS, list of (name, entry text), text after END NETS)."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"fix_splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;\n)", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    if len(entries) != int(start.group(1)):
        sys.exit(f"fix_splice: {path} declares {start.group(1)} nets and holds {len(entries)}")
    return text[:start.start()], entries, text[end.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed and new nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, base_entries, tail = read_nets(args.base)
    _, routed_entries, _ = read_nets(args.routed)
    routed = dict(routed_entries)
    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # The route's names are the DEF's, with the same escapes as the base's.
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"fix_splice: {len(missing)} changed nets are not routed, first {missing[0]}")

    names = {name for name, _ in base_entries}
    entries = [(name, routed[name] if name in changed else entry) for name, entry in base_entries]
    added = [name for name in changed if name not in names]
    entries += [(name, routed[name]) for name in added]

    with open(args.out, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(entries)} ;\n")
        for _, entry in entries:
            handle.write(entry)
        handle.write(tail)
    print(f"fix_splice: {len(changed) - len(added)} nets replaced, {len(added)} added, {len(entries)} in all")


if __name__ == "__main__":
    main()
