#!/usr/bin/env python3
"""Tables of the power breakdown: power by unit and by kind, unit activity and macro accesses per block."""

import argparse
import collections
import os
import re
import sys

BLOCK_CYCLES = 7280
WORD_PAIRS = 256
FFT_PASSES = 5
BINS = 512

WORKLOAD_TITLES = {"workload": "full load", "lanes03": "two lanes", "one_lane": "one lane", "idle": "idle"}
BUFFERS = ("u_ref0", "u_ref1", "u_res0", "u_res1")

LANE_ROWS = ["capture", "FFT reference datapath", "FFT residual datapath", "FFT sequencer and twiddles",
             "averager window and products", "S_xx update", "S_xy update", "memory wrappers", "macros",
             "lane control", "gain controller", "BIST", "lane port"]
SHARED_ROWS = ["evaluator", "registers", "bridge", "clock network", "spares and ties", "fill and taps",
               "top level, unassigned"]
UNIT_NAMES = {unit.replace(" ", "_"): unit for unit in LANE_ROWS + SHARED_ROWS}
KIND_ROWS = [
    "clock gates", "clock buffers", "clock wires and other clock pins", "register clock pins",
    "register data and outputs", "combinational logic", "leakage", "macro access, capture buffers",
    "macro access, working buffers", "macro access, S_xy", "macro access, S_xx", "macro edges without access",
    "macro data, address and control pins",
]


class Failure(Exception):
    pass


def read_tsv(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def read_keyed(path):
    values = {}
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = float(value)
    return values


def macro_energies(path):
    """Energy in pJ of an A_CLK rising edge in each state {A_MEN, A_WEN, A_REN} of a macro's Liberty."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"pin\s*\(\s*\"?A_CLK\"?\s*\)", text)
    following = re.search(r"pin\s*\(", text[start.end():])
    block = text[start.end():start.end() + following.start()]
    energies = [None] * 8
    for when, rise, fall in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*"?'
                                       r'([-+.0-9eE]+)"?\s*\);\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(\s*"?'
                                       r'([-+.0-9eE]+)"?\s*\);', block):
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            names = {"A_MEN": state >> 2 & 1, "A_WEN": state >> 1 & 1, "A_REN": state & 1}
            if eval(expression, {}, names):
                energies[state] = float(rise) + float(fall)
    if None in energies:
        raise Failure(f"{path}: no A_CLK energy for every enable state")
    return energies


def read_saif_toggles(path, wanted):
    """Toggles of the wanted nets in a SAIF, by net name without escapes."""
    toggles = {}
    pattern = re.compile(r"\(([^\s()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            name = match.group(1).replace("\\", "")
            if name in wanted:
                toggles[name] = int(match.group(5))
    return toggles


def table(header, rows, widths):
    lines = ["  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                       for index, (cell, width) in enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest gap of a split, percent")
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()
    folder = args.folder
    for workload in ("workload", "one_lane", "idle"):
        if workload not in args.workloads:
            raise Failure(f"workload {workload} is not among those given")

    # Cells, their units and the clock nets' capacitance
    units = {row["instance"]: row for row in read_tsv(f"{folder}/units.tsv")}
    caps = {}
    for row in read_tsv(f"{folder}/clock_caps.tsv"):
        total = float(row["wire_pf"]) + float(row["pins_pf"])
        caps[row["net"]] = float(row["register_pins_pf"]) / total if total > 0 else 0.0
    liberties = {}
    for path in args.liberty:
        match = re.search(r"(RM_\w+?)_typ", os.path.basename(path))
        if match:
            liberties[match.group(1)] = macro_energies(path)

    report = []
    figures = {}
    failures = []

    for workload in args.workloads:
        totals = read_keyed(f"{folder}/{workload}.totals")
        duration = totals["duration_ps"]
        instances = read_tsv(f"{folder}/{workload}.instances.tsv")
        macro_rest = {row["instance"]: tuple(float(row[key]) for key in ("internal_mw", "switching_mw", "leakage_mw"))
                      for row in read_tsv(f"{folder}/{workload}.macros.tsv")}
        clock_only = {row["instance"]: float(row["internal_mw"]) for row in read_tsv(f"{folder}/{workload}.clock_only.tsv")}
        access_path = f"{folder}/{workload}.accesses"
        if not os.path.exists(access_path):
            raise Failure(f"{access_path} is missing")
        access_lines = open(access_path).read().splitlines()

        # Counted accesses of each macro
        counts = {}
        partial = {}
        probe = {}
        for line in access_lines:
            match = re.match(r"POWER ACCESS lsm_tb\.dut\.(\S+)\.power_macro (\S+) ([0-9]+) ((?:[0-9]+ ?){8})$", line)
            if match:
                if int(match.group(3)):
                    raise Failure(f"{workload}: {match.group(1)} has enables at x")
                counts[match.group(1)] = (match.group(2), [int(value) for value in match.group(4).split()])
                continue
            match = re.match(r"POWER PARTIAL lsm_tb\.dut\.(\S+)\.power_macro ([0-9]+)$", line)
            if match:
                partial[match.group(1)] = int(match.group(2))
                continue
            match = re.match(r"POWER UNIT (\S+) (\S+) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$", line)
            if match:
                lane = None if match.group(1) == "-" else int(match.group(1))
                unit = UNIT_NAMES.get(match.group(2))
                if unit is None:
                    raise Failure(f"{workload}: unknown unit {match.group(2)} in the register probe")
                probe[(lane, unit)] = [int(match.group(n)) for n in range(3, 7)]
                continue
            if not line.startswith("[") and line.strip():
                raise Failure(f"{workload}: unparsed line {line!r}")
        if not probe:
            raise Failure(f"{workload}: no register probe in {access_path}")

        by_unit = collections.Counter()
        by_kind = collections.Counter()
        by_served = collections.defaultdict(collections.Counter)
        by_rule = collections.Counter()
        rule_cells = collections.Counter()
        cells_sum = 0.0
        seen = set()
        for row in instances:
            name = row["instance"]
            internal, switching, leakage = (float(row[key]) for key in ("internal_mw", "switching_mw", "leakage_mw"))
            total = internal + switching + leakage
            info = units.get(name)
            if info is None:
                lane, unit, kind, rule = None, "fill and taps", "physical", "physical cell"
            else:
                lane = None if info["lane"] == "-" else int(info["lane"])
                unit, kind, rule = info["unit"], info["kind"], info["rule"]
                seen.add(name)
            by_unit[(lane, unit)] += total
            by_rule[rule] += total
            rule_cells[rule] += 1
            by_kind["leakage"] += leakage
            if kind == "macro":
                if name not in macro_rest:
                    raise Failure(f"{workload}: macro {name} has no power without its clock pin")
                internal, switching, leakage = macro_rest[name]
                total = internal + switching + leakage
                by_unit[(lane, unit)] += total - (float(row["internal_mw"]) + float(row["switching_mw"])
                                                  + float(row["leakage_mw"]))
                by_rule[rule] += total - (float(row["internal_mw"]) + float(row["switching_mw"]) + float(row["leakage_mw"]))
                by_kind["macro data, address and control pins"] += internal + switching
                continue
            cells_sum += total
            if kind in ("clock gate", "clock buffer"):
                serve = info["serves"].split(":", 1) if info["serves"] != "-" else ["-", "clock network"]
                share = caps.get(info["output_net"], 0.0)
                # The clock tree builder names the buffers that drive registers clkbuf_leaf.
                level = "leaf buffers" if name.startswith("clkbuf_leaf") else "upper tree"
                served_key = (None if serve[0] == "-" else int(serve[0]), serve[1])
                by_served[served_key][level] += total - switching * share
                by_served[served_key]["pin share"] += switching * share
                by_kind["clock gates" if kind == "clock gate" else "clock buffers"] += internal
                by_kind["register clock pins"] += switching * share
                by_kind["clock wires and other clock pins"] += switching * (1.0 - share)
            elif kind == "register":
                if name not in clock_only:
                    raise Failure(f"{workload}: register {name} has no clock-only power")
                by_kind["register clock pins"] += clock_only[name]
                by_kind["register data and outputs"] += internal - clock_only[name] + switching
                by_served[(lane, unit)]["register clock pins"] += clock_only[name]
                by_served[(lane, unit)]["register data"] += internal - clock_only[name] + switching + leakage
            else:
                by_kind["combinational logic"] += internal + switching
                by_served[(lane, unit)]["logic"] += total
        missing = set(units) - seen
        if missing:
            raise Failure(f"{workload}: {len(missing)} cells of the netlist have no power, e.g. {sorted(missing)[0]}")

        # Macro accesses by role, at the Liberty energy of each counted edge
        lane_macro = collections.Counter()
        accesses = collections.defaultdict(collections.Counter)
        macro_total = 0.0
        for instance, (master, states) in counts.items():
            if master not in liberties:
                raise Failure(f"no typical Liberty of {master}")
            energies = liberties[master]
            match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)\.u_macro", instance)
            lane, wrapper = int(match.group(1)), match.group(2)
            reads, writes, idle = states[5], states[6], sum(states) - states[5] - states[6]
            scale = 1000.0 / duration
            if wrapper in BUFFERS:
                captured = partial.get(instance)
                if captured is None:
                    raise Failure(f"{workload}: no partial-write count of {instance}")
                by_kind["macro access, capture buffers"] += captured * energies[6] * scale
                by_kind["macro access, working buffers"] += ((writes - captured) * energies[6]
                                                             + reads * energies[5]) * scale
                accesses[lane]["capture writes"] += captured
                accesses[lane]["working writes"] += writes - captured
                accesses[lane]["working reads"] += reads
            else:
                role = "S_xy" if wrapper == "u_sxy" else "S_xx"
                by_kind[f"macro access, {role}"] += (writes * energies[6] + reads * energies[5]) * scale
                accesses[lane][f"{role} writes"] += writes
                accesses[lane][f"{role} reads"] += reads
            by_kind["macro edges without access"] += sum(count * energy for count, energy in
                                                         zip(states, energies) if count) * scale \
                - (reads * energies[5] + writes * energies[6]) * scale
            counted = sum(count * energy for count, energy in zip(states, energies)) * scale
            by_unit[(lane, "macros")] += counted
            by_served[(lane, "memory wrappers")]["macro access"] += counted
            macro_total += counted

        # Clock edges delivered to each register and its changes, from the same run's SAIF
        wanted = set()
        for info in units.values():
            if info["kind"] == "register":
                wanted.update((info["clock_net"], info["output_net"]))
        toggles = read_saif_toggles(f"{folder}/{workload}.saif", wanted)
        edges = collections.Counter()
        changes = collections.Counter()
        for info in units.values():
            if info["kind"] != "register":
                continue
            key = (None if info["lane"] == "-" else int(info["lane"]), info["unit"])
            edges[key] += toggles.get(info["clock_net"], 0) / 2.0
            changes[key] += toggles.get(info["output_net"], 0)

        # The probe counts the same changes from its samples, so both must come from one run.
        probed = sum(value[3] for value in probe.values())
        saif_changes = sum(changes.values())
        if abs(probed - saif_changes) > 0.01 * max(saif_changes, 1):
            failures.append(f"{workload}: the register probe counts {probed:,} changes and the SAIF {saif_changes:,}")

        reference_cells = totals["total_sta_mw"] - totals["macros_sta_mw"]
        macros_rest = sum(value for (lane, unit), value in by_unit.items() if unit == "macros") - macro_total
        reference = reference_cells + macros_rest + macro_total
        unit_sum = sum(by_unit.values())
        kind_sum = sum(by_kind.values())
        figures[workload] = dict(duration=duration, cycles=round(duration / 7692.0), cells=reference_cells,
                                 macros=macros_rest + macro_total, total=reference, unit_sum=unit_sum,
                                 kind_sum=kind_sum, by_unit=by_unit, by_kind=by_kind, by_rule=by_rule,
                                 rule_cells=rule_cells, probe=probe, accesses=accesses,
                                 edges=edges, changes=changes, by_served=by_served, probed=probed)
        for label, value in (("units", unit_sum), ("kinds", kind_sum)):
            gap = 100.0 * abs(value - reference) / reference
            figures[workload][f"{label}_gap"] = gap
            if gap > args.tolerance:
                failures.append(f"{workload}: the split by {label} gives {value:.3f} mW against {reference:.3f} mW "
                                f"({gap:.2f}%, more than {args.tolerance}%)")
        figures[workload]["cells_gap"] = 100.0 * abs(cells_sum - reference_cells) / reference_cells

    write_report(args, figures, failures)
    if failures:
        for failure in failures:
            print(f"power_report: FAIL {failure}")
        return 1
    print("power_report: pass")
    return 0


def minimum_accesses():
    """Fewest accesses per block of one lane that the algorithm needs, by role."""
    return {
        "capture writes": 2 * WORD_PAIRS,
        "working writes": 2 * FFT_PASSES * WORD_PAIRS,
        "working reads": 2 * FFT_PASSES * WORD_PAIRS + 2 * WORD_PAIRS,
        "S_xy writes": BINS,
        "S_xy reads": 2 * BINS,
        "S_xx writes": BINS,
        "S_xx reads": 2 * BINS,
    }


def write_report(args, figures, failures):
    workloads = args.workloads
    titles = [WORKLOAD_TITLES.get(workload, workload) for workload in workloads]
    lines = [f"Power breakdown of lsm at the typical corner (1.20 V, 25 C), final layout with extracted wires",
             f"Generated by make {args.target} (flow/power_units.py, flow/power_breakdown.tcl, flow/power_report.py).",
             "Cells take the timer's figure for the zero-delay activity of each window; macro accesses count at the",
             "Liberty's A_CLK energy of each counted edge, as in make power. Figures in mW unless named otherwise.", ""]

    lines += table(["Workload", "Window (cycles)", "Cells", "Macros", "Total", "Units gap", "Kinds gap"],
                   [[title, f"{figures[w]['cycles']:,}", f"{figures[w]['cells']:.3f}", f"{figures[w]['macros']:.3f}",
                     f"{figures[w]['total']:.3f}", f"{figures[w]['units_gap']:.3f}%", f"{figures[w]['kinds_gap']:.3f}%"]
                    for w, title in zip(workloads, titles)], [10, 15, 9, 8, 9, 9, 9])

    # By unit
    for workload, title in zip(workloads, titles):
        by_unit = figures[workload]["by_unit"]
        lines += ["", f"By unit, {title}"]
        rows = []
        lane_totals = [0.0] * args.lanes
        for unit in LANE_ROWS:
            values = [by_unit.get((lane, unit), 0.0) for lane in range(args.lanes)]
            lane_totals = [a + b for a, b in zip(lane_totals, values)]
            rows.append([unit] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
        rows.append(["lane total"] + [f"{value:.3f}" for value in lane_totals] + [f"{sum(lane_totals):.3f}"])
        for unit in SHARED_ROWS:
            value = by_unit.get((None, unit), 0.0)
            if unit in ("fill and taps", "top level, unassigned") and value == 0.0:
                continue
            rows.append([unit] + [""] * args.lanes + [f"{value:.3f}"])
        rows.append(["total"] + [""] * args.lanes + [f"{figures[workload]['unit_sum']:.3f}"])
        lines += table(["Unit"] + [f"Lane {lane}" for lane in range(args.lanes)] + ["All"], rows,
                       [30] + [8] * args.lanes + [9])

    # Each unit with the clock tree that serves it, by kind
    for workload, title in zip(workloads, titles):
        served = figures[workload]["by_served"]
        lines += ["", f"Lane 0 and shared units with the clock cells below them, {title}: the clock tree above the",
                  "leaf buffers, the leaf buffers, the clock nets' switching into the register clock pins, the clock",
                  "pins' own energy with the data held, the registers' data, the logic and the macro accesses"]
        rows = []
        columns = ["upper tree", "leaf buffers", "pin share", "register clock pins", "register data", "logic",
                   "macro access"]
        for key in sorted(served, key=lambda key: (-1 if key[0] is None else key[0], key[1])):
            if key[0] not in (0, None) or sum(served[key].values()) < 0.0005:
                continue
            values = [served[key].get(column, 0.0) for column in columns]
            rows.append([key[1] if key[0] is None else f"lane 0 {key[1]}"] + [f"{value:.3f}" for value in values]
                        + [f"{sum(values):.3f}"])
        lines += table(["Unit", "Upper tree", "Leaves", "Pin share", "Clock pins", "Reg. data", "Logic", "Macros",
                        "Total"], rows, [36, 10, 7, 9, 10, 9, 7, 7, 7])

    # By kind
    lines += ["", "By kind"]
    rows = []
    for kind in KIND_ROWS:
        rows.append([kind] + [f"{figures[w]['by_kind'].get(kind, 0.0):.3f}" for w in workloads])
    rows.append(["total"] + [f"{figures[w]['kind_sum']:.3f}" for w in workloads])
    lines += table(["Kind"] + titles, rows, [37] + [10] * len(workloads))

    # Assignment rules
    first = workloads[0]
    lines += ["", f"Assignment of cells to units ({titles[0]})"]
    rows = []
    for rule in ("name", "clock network", "load", "source", "spare or tie", "physical cell", "none"):
        if figures[first]["rule_cells"].get(rule):
            rows.append([rule, f"{figures[first]['rule_cells'][rule]:,}", f"{figures[first]['by_rule'][rule]:.3f}"])
    lines += table(["Rule", "Cells", "Power"], rows, [15, 8, 9])

    # Activity of lane 0's units and the shared ones
    for workload, title in zip(workloads, titles):
        periods = figures[workload]["cycles"] / BLOCK_CYCLES
        probe = figures[workload]["probe"]
        lines += ["", f"Unit activity per block period of {BLOCK_CYCLES:,} cycles, {title} (lane 0 and shared units)"]
        rows = []
        for (lane, unit), (registers, cycles, busy, flips) in sorted(
                probe.items(), key=lambda item: (-1 if item[0][0] is None else item[0][0], item[0][1])):
            if lane not in (0, None):
                continue
            edges = figures[workload]["edges"].get((lane, unit), 0.0)
            changes = figures[workload]["changes"].get((lane, unit), 0)
            useful = f"{100.0 * changes / edges:.2f}%" if edges else "-"
            rows.append([f"{unit}" if lane is None else f"lane 0 {unit}", f"{registers:,}", f"{busy / periods:,.0f}",
                         f"{edges / periods:,.0f}", f"{changes / periods:,.0f}", useful])
        lines += table(["Unit", "Registers", "Busy cycles", "Clock edges", "Changes", "Changes/edges"], rows,
                       [36, 9, 11, 12, 10, 13])

    # Macro accesses per block against the fewest the algorithm needs
    lines += ["", "Macro accesses per block and lane, against the fewest that the algorithm needs"]
    rows = []
    least = minimum_accesses()
    for workload, title in zip(workloads, titles):
        periods = figures[workload]["cycles"] / BLOCK_CYCLES
        for lane, counts in sorted(figures[workload]["accesses"].items()):
            if sum(counts.values()) == 0 or lane != min(l for l, c in figures[workload]["accesses"].items()
                                                         if sum(c.values())):
                continue
            for role in least:
                rows.append([f"{title}, lane {lane}", role, f"{counts[role] / periods:,.0f}", f"{least[role]:,}"])
    lines += table(["Run", "Role and access", "Measured", "Least"], rows, [20, 16, 9, 7])

    lines += ["", "Register changes, probe against SAIF: " + ", ".join(
        f"{title} {figures[w]['probed']:,} and {sum(figures[w]['changes'].values()):,}" for w, title in zip(workloads, titles))]
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    else:
        lines += [f"Each split adds up to the total within {args.tolerance}%."]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_report: FAIL {failure}")
        sys.exit(1)
