#!/usr/bin/env python3
"""Unit of every cell of the flat final netlist, its clock nets and the register probe of the power breakdown."""

import argparse
import collections
import re
import sys

# Units by instance path, the longer prefix first. {lane} stands for g_lane[i]. and names the lane.
LANE_UNITS = [
    ("u_lane.u_capture.", "capture"),
    ("u_lane.u_fft.u_ref.", "FFT reference datapath"),
    ("u_lane.u_fft.u_res.", "FFT residual datapath"),
    ("u_lane.u_fft.", "FFT sequencer and twiddles"),
    ("u_lane.u_averager.u_update_xx.", "S_xx update"),
    ("u_lane.u_averager.u_update_xy.", "S_xy update"),
    ("u_lane.u_averager.", "averager window and products"),
    ("u_lane.u_ref0.u_macro", "macros"),
    ("u_lane.u_ref1.u_macro", "macros"),
    ("u_lane.u_res0.u_macro", "macros"),
    ("u_lane.u_res1.u_macro", "macros"),
    ("u_lane.u_sxy.u_macro", "macros"),
    ("u_lane.u_sxx.u_macro", "macros"),
    ("u_lane.u_ref0.", "memory wrappers"),
    ("u_lane.u_ref1.", "memory wrappers"),
    ("u_lane.u_res0.", "memory wrappers"),
    ("u_lane.u_res1.", "memory wrappers"),
    ("u_lane.u_sxy.", "memory wrappers"),
    ("u_lane.u_sxx.", "memory wrappers"),
    ("u_lane.u_gain.", "gain controller"),
    ("u_lane.u_mbist.", "BIST"),
    ("u_lane.", "lane control"),
    ("u_port.", "lane port"),
    ("u_port_gate.", "lane port"),
]
SHARED_UNITS = [
    ("u_evaluator.", "evaluator"),
    ("u_regs.", "registers"),
    ("u_bridge.", "bridge"),
    ("u_core_reset.", "registers"),
]
CLOCK_UNIT = "clock network"
SPARE_UNIT = "spares and ties"
TOP_UNIT = "top level, unassigned"

UNIT_ORDER = [name for _, name in LANE_UNITS] + [name for _, name in SHARED_UNITS] + [CLOCK_UNIT, SPARE_UNIT, TOP_UNIT]
UNIT_ORDER = list(dict.fromkeys(UNIT_ORDER))

LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.(.*)$")
CLOCK_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)")


def read_liberty(paths):
    """Pin directions and the kind of every cell: flop, gate (integrated clock gate), latch or logic."""
    directions = {}
    kinds = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    kinds[cell] = "logic"
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    kinds[cell] = "gate"
                elif re.match(r"\s*ff\s*\(", line) and kinds[cell] == "logic":
                    kinds[cell] = "flop"
                elif re.match(r"\s*latch\s*\(", line) and kinds[cell] == "logic":
                    kinds[cell] = "latch"
    return directions, kinds


def tokens_of(text):
    """Net names of one connection: a name, an escaped name, a bit select or a concatenation."""
    names = []
    for match in re.finditer(r"\\(\S+)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)", text):
        if match.group(2):
            continue
        names.append(match.group(1) or match.group(3))
    return names


def read_netlist(path):
    """Instances as (name, master, [(pin, net)]) and the ports with their directions."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    ports = {}
    position = 0
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*")
    declaration = re.compile(r"\s*(input|output|inout|wire)\b([^;]*);")
    while True:
        match = declaration.match(body, position)
        if match:
            if match.group(1) != "wire":
                for port in match.group(2).split():
                    if not port.startswith("["):
                        ports[port.lstrip("\\")] = match.group(1)
            position = match.end()
            continue
        match = statement.match(body, position)
        if not match:
            if body[position:].strip():
                raise SystemExit(f"power_units: unparsed netlist text at {body[position:position + 80]!r}")
            break
        head, name = match.group(1), match.group(2)
        # An instance: scan its connections, skipping escaped names, which may hold any character but blanks.
        cursor = match.end()
        if body[cursor] != "(":
            raise SystemExit(f"power_units: unparsed statement {body[match.start():match.start() + 80]!r}")
        depth = 0
        connections = []
        pin = None
        start = None
        while True:
            char = body[cursor]
            if char == "\\":
                while not body[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
                if depth == 2:
                    pin = re.search(r"\.(\w+)\s*$", body[cursor - 200:cursor]).group(1)
                    start = cursor + 1
            elif char == ")":
                if depth == 2:
                    connections.append((pin, tokens_of(body[start:cursor])))
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        end = body.index(";", cursor)
        instances.append((name.lstrip("\\"), head, connections))
        position = end + 1
    return instances, ports


def unit_of_name(name):
    match = LANE_NAME.match(name)
    if match:
        lane, rest = int(match.group(1)), match.group(2)
        for prefix, unit in LANE_UNITS:
            if rest.startswith(prefix):
                return (lane, unit)
        return (lane, "lane control")
    for prefix, unit in SHARED_UNITS:
        if name.startswith(prefix):
            return (None, unit)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for units.tsv, clock_nets.txt and the probe")
    args = parser.parse_args()

    directions, kinds = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)

    # Connectivity
    driver = {}
    sinks = collections.defaultdict(list)
    outputs = {}
    inputs = {}
    for name, master, connections in instances:
        if master not in directions:
            raise SystemExit(f"power_units: {master} of {name} is in no Liberty")
        outputs[name] = []
        inputs[name] = []
        for pin, nets in connections:
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"power_units: {master} has no pin {pin} ({name})")
            for net in nets:
                if direction == "output":
                    if net in driver:
                        raise SystemExit(f"power_units: {net} has two drivers")
                    driver[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    sinks[net].append((name, pin))
                    inputs[name].append((pin, net))
    master_of = {name: master for name, master, _ in instances}

    # Clock nets: from the clock ports through buffers, inverters, delay cells and clock gates
    clock_nets = set()
    clock_cells = set()
    others_on_clock = set()
    queue = collections.deque(port for port in ("clk", "hclk") if port in ports)
    if len(queue) != 2:
        raise SystemExit("power_units: clk and hclk ports not found")
    clock_nets.update(queue)
    while queue:
        net = queue.popleft()
        for name, pin in sinks[net]:
            master = master_of[name]
            if kinds[master] in ("flop", "latch") or master.startswith("RM_"):
                continue
            if kinds[master] == "gate" and pin != "CLK":
                continue
            if not CLOCK_MASTER.match(master):
                others_on_clock.add(name)
                continue
            if name in clock_cells:
                continue
            clock_cells.add(name)
            for out in outputs[name]:
                if out not in clock_nets:
                    clock_nets.add(out)
                    queue.append(out)

    # Units. Rule order: clock network, instance name, then the first named cells that the output reaches,
    # then those that drive the cell, then spare groups and ties.
    unit = {}
    rule = {}
    for name in master_of:
        if name in clock_cells:
            unit[name], rule[name] = (None, CLOCK_UNIT), "clock network"
            continue
        named = unit_of_name(name)
        if named is not None and named[1] == "macros" and not master_of[name].startswith("RM_"):
            named = (named[0], "memory wrappers")
        if named is not None:
            unit[name], rule[name] = named, "name"

    def votes_forward():
        """Share of each unit among the named cells that an unnamed cell's output reaches first."""
        memo = {}
        order = []
        state = {}
        for start in master_of:
            if start in unit or start in state:
                continue
            stack = [(start, iter([sink for net in outputs[start] for sink, _ in sinks[net]]))]
            state[start] = 1
            while stack:
                name, loads = stack[-1]
                for sink in loads:
                    if sink in unit or sink in state:
                        continue
                    state[sink] = 1
                    stack.append((sink, iter([load for net in outputs[sink] for load, _ in sinks[net]])))
                    break
                else:
                    stack.pop()
                    order.append(name)
        for name in order:
            total = collections.Counter()
            for net in outputs[name]:
                for sink, _ in sinks[net]:
                    if sink in unit:
                        if unit[sink][1] not in (CLOCK_UNIT, "macros"):
                            total[unit[sink]] += 1.0
                        elif unit[sink][1] == "macros":
                            # A macro input belongs to the wrapper that drives it.
                            total[(unit[sink][0], "memory wrappers")] += 1.0
                    elif sink in memo:
                        for key, value in memo[sink].items():
                            total[key] += value
            weight = sum(total.values())
            memo[name] = {key: value / weight for key, value in total.items()} if weight else {}
        return memo

    def votes_backward(remaining):
        result = {}
        for start in remaining:
            seen = {start}
            frontier = [start]
            total = collections.Counter()
            while frontier and not total:
                following = []
                for name in frontier:
                    for _, net in inputs[name]:
                        source = driver.get(net)
                        if source is None:
                            continue
                        source = source[0]
                        if source in seen:
                            continue
                        seen.add(source)
                        if source in unit and rule[source] == "name":
                            total[unit[source]] += 1
                        else:
                            following.append(source)
                frontier = following
            result[start] = total
        return result

    forward = votes_forward()
    for name, share in forward.items():
        if share:
            best = max(sorted(share, key=str), key=lambda key: share[key])
            unit[name], rule[name] = best, "load"
    remaining = [name for name in master_of if name not in unit]
    for name, total in votes_backward(remaining).items():
        if total:
            best = max(sorted(total, key=str), key=lambda key: total[key])
            unit[name], rule[name] = best, "source"
    for name in master_of:
        if name in unit:
            continue
        if name.startswith("spare_g") or master_of[name] in ("sg13g2_tielo", "sg13g2_tiehi") \
                or master_of[name].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            unit[name], rule[name] = (None, SPARE_UNIT), "spare or tie"
        else:
            unit[name], rule[name] = (None, TOP_UNIT), "none"

    # Unit that each clock cell serves: the one that most of the registers and macros below it belong to
    serves = {}
    def served(name):
        if name in serves:
            return serves[name]
        total = collections.Counter()
        for net in outputs[name]:
            for sink, _ in sinks[net]:
                if sink in clock_cells:
                    total.update(served(sink))
                elif sink in unit:
                    lane, unit_name = unit[sink]
                    total[(lane, "memory wrappers" if unit_name == "macros" else unit_name)] += 1
        serves[name] = total
        return total
    sys.setrecursionlimit(100000)
    for name in clock_cells:
        served(name)

    # Kind of each cell for the split by kind
    def kind_of(name):
        master = master_of[name]
        if master.startswith("RM_"):
            return "macro"
        if name in clock_cells:
            return "clock gate" if kinds[master] == "gate" else "clock buffer"
        if kinds[master] in ("flop", "latch"):
            return "register"
        return "logic"

    with open(f"{args.out}/units.tsv", "w") as handle:
        handle.write("instance\tmaster\tlane\tunit\trule\tkind\tclock_net\toutput_net\tserves\n")
        for name, master in master_of.items():
            lane, unit_name = unit[name]
            kind = kind_of(name)
            clock_net = output_net = "-"
            if kind == "register":
                clock_net = next((net for pin, net in inputs[name] if pin == "CLK"), "-")
            output_net = next((net for net in outputs[name]), "-")
            serve = "-"
            if name in clock_cells and serves[name]:
                best = max(sorted(serves[name], key=str), key=lambda key: serves[name][key])
                serve = f"{'-' if best[0] is None else best[0]}:{best[1]}"
            handle.write(f"{name}\t{master}\t{'-' if lane is None else lane}\t{unit_name}\t{rule[name]}\t"
                         f"{kind}\t{clock_net}\t{output_net}\t{serve}\n")
    with open(f"{args.out}/clock_nets.txt", "w") as handle:
        handle.write("\n".join(sorted(clock_nets)) + "\n")

    # Register probe: every register's Q by unit, sampled at each falling clk edge of the window
    groups = collections.defaultdict(list)
    for name in master_of:
        if kind_of(name) == "register" and "Q" in directions[master_of[name]]:
            lane, unit_name = unit[name]
            groups[(lane, unit_name)].append(name)
    keys = sorted(groups, key=lambda key: (-1 if key[0] is None else key[0], UNIT_ORDER.index(key[1])))
    lines = ["// Written by flow/power_units.py from the final netlist: the registers of each unit, sampled at every",
             "// falling clk edge of the power window",
             "`timescale 1ns/1ps", "", "module lsm_power_units;", ""]
    lines.append("  realtime from_time;\n  realtime to_time;\n  bit window = 1'b0;\n")
    for index, key in enumerate(keys):
        refs = ",\n    ".join(f"lsm_tb.dut.\\{name} .Q" for name in groups[key])
        lines.append(f"  wire [{len(groups[key]) - 1}:0] unit{index} = {{\n    {refs}}};")
        lines.append(f"  logic [{len(groups[key]) - 1}:0] last{index};")
        lines.append(f"  longint cycles{index} = 0;\n  longint changes{index} = 0;\n")
    lines.append("  longint window_cycles = 0;\n")
    lines.append("  initial begin\n    longint from_ps;\n    longint count;")
    lines.append("    if ($value$plusargs(\"power_from=%d\", from_ps) && $value$plusargs(\"power_cycles=%d\", count)) begin")
    lines.append("      window = 1'b1;\n      from_time = real'(from_ps) / 1000.0;")
    lines.append("      to_time = from_time + real'(count) * lsm_tb.period_ns;\n    end\n  end\n")
    lines.append("  always @(negedge lsm_tb.clk)\n    if (window && $realtime >= from_time && $realtime < to_time) begin")
    lines.append("      window_cycles++;")
    for index, _ in enumerate(keys):
        lines.append(f"      if (window_cycles > 1 && unit{index} !== last{index}) begin\n"
                     f"        cycles{index}++;\n        changes{index} += $countones(unit{index} ^ last{index});\n"
                     f"      end\n      last{index} = unit{index};")
    lines.append("    end\n")
    lines.append("  final\n    if (window) begin")
    for index, key in enumerate(keys):
        lane = "-" if key[0] is None else key[0]
        lines.append(f"      $display(\"POWER UNIT {lane} {key[1].replace(' ', '_')} %0d %0d %0d %0d\", "
                     f"{len(groups[key])}, window_cycles, cycles{index}, changes{index});")
    lines.append("    end\n\nendmodule\n\nbind lsm_tb lsm_power_units power_units ();")
    with open(f"{args.out}/lsm_power_units.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = collections.Counter(rule.values())
    print(f"power_units: {len(master_of)} cells, {len(clock_nets)} clock nets, {len(clock_cells)} clock cells, "
          + ", ".join(f"{count} by {name}" for name, count in counts.most_common()))
    if others_on_clock:
        print(f"power_units: {len(others_on_clock)} logic cells take a clock net as data, e.g. "
              + ", ".join(sorted(others_on_clock)[:3]))


if __name__ == "__main__":
    sys.exit(main())
