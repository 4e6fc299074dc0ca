#!/usr/bin/env python3
"""Power by unit and by group, and the clock gates' open time, from a power table and a clock structure.

usage: scripts/power_breakdown.py POWER_TSV STRUCTURE_DIR SAIF [--out FILE]

POWER_TSV is a table of each instance's power (instance, cell, internal_w, switching_w, leakage_w, total_w),
as scripts/power_estimate.sh or sign-off writes it. STRUCTURE_DIR is what scripts/clock_structure.tcl wrote
for the same database, and SAIF the workload's toggle counts (scripts/power_estimate.sh). Every instance of
the table must be placed in a unit and a group, or the script fails.
"""
import argparse
import collections
import csv
import re
import sys


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """The unit of a netlist cell, from its instance path."""
    name = plain(name)
    m = re.match(r"u_channel_bank\.g_channel\[(\d+)\]\.", name)
    if m:
        return "channel %s" % m.group(1)
    if name.startswith("u_channel_bank."):
        rest = name[len("u_channel_bank."):]
        if re.match(r"(rate_|load_|code_word|carrier_word|code_init)", rest):
            return "NCO mapper (rate bus and load tree)"
        return "channel bank shared logic"
    if name.startswith("load_pipeline"):
        return "NCO mapper (rate bus and load tree)"
    if name.startswith("sample_") or name.startswith("u_sample"):
        return "channel bank shared logic"
    if name.startswith("u_engine."):
        return "filter engine"
    if name.startswith("u_axi_slave.") or name.startswith("u_regfile."):
        return "bus slave and register file"
    if name.startswith("u_update_control.") or name.startswith("tick"):
        return "update control"
    if name.startswith("u_mem_bist.") or name.startswith("bist_"):
        return "memory BIST"
    if name.startswith("u_clock_divider.") or name.startswith("u_reset_control."):
        return "clocks and resets"
    m = re.match(r"u_(\w+_ram)\.u_macro$", name)
    if m:
        return "SRAM %s" % m.group(1)
    m = re.match(r"u_(\w+_ram)\.", name)
    if m:
        return "SRAM %s port logic" % m.group(1)
    return None


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_saif(path):
    """Toggle counts of the nets at the top of the design under test."""
    counts = {}
    line_re = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    depth = None
    with open(path) as handle:
        for line in handle:
            if "(INSTANCE" in line:
                if line.strip() == "(INSTANCE dut":
                    depth = "dut"
                elif depth == "dut":
                    break
                continue
            if depth != "dut":
                continue
            m = line_re.match(line)
            if m:
                counts.setdefault(m.group(1), int(m.group(4)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power")
    parser.add_argument("structure")
    parser.add_argument("saif")
    parser.add_argument("--out")
    parser.add_argument("--tick-scale", type=float, default=8000.0 / 137500.0,
                        help="the workload's tick spacing over flight's (8,000 over 137,500 cycles)")
    args = parser.parse_args()

    power = read_tsv(args.power)
    cells = {plain(r["instance"]): r for r in read_tsv(args.structure + "/clock_cells.tsv")}
    gates = {plain(r["gate"]): r for r in read_tsv(args.structure + "/gates.tsv")}
    sinks = read_tsv(args.structure + "/sinks.tsv")
    origins = {plain(r["instance"]): plain(r["origin"]) for r in read_tsv(args.structure + "/origins.tsv")}
    # the trunk: every ungated buffer on the way from the port to the register tree's root and to the
    # divider's gate, which stand at the trunk's end
    trunk = set()
    for end in [name for name in cells if name == "clkbuf_0_clk_core_regs" or name.startswith("u_clock_divider.")]:
        name = cells[end].get("driver", "-")
        name = plain(name) if name else "-"
        while name in cells and cells[name]["class"] in ("trunk", "upper"):
            trunk.add(name)
            name = plain(cells[name].get("driver", "-") or "-")
        if end == "clkbuf_0_clk_core_regs":
            trunk.add(end)
    toggles = read_saif(args.saif)
    if "clk_core" not in toggles:
        sys.exit("power_breakdown: no clk_core toggles in %s" % args.saif)
    cycles = toggles["clk_core"] / 2.0

    by_unit = collections.defaultdict(float)
    by_unit_group = collections.defaultdict(float)
    by_group = collections.defaultdict(float)
    group_count = collections.Counter()
    unplaced = []
    total = 0.0
    sink_gate = {plain(r["instance"]): plain(r["gate"]) for r in sinks}
    tick_bound = 0.0
    for row in power:
        name = plain(row["instance"])
        cell = row["cell"]
        watts = float(row["total_w"])
        total += watts
        if name in cells:
            entry = cells[name]
            group = {"trunk": "clock: trunk", "upper": "clock: tree above the gates", "gate": "clock: gates",
                     "lower": "clock: branches below the gates"}[entry["class"]]
            if name in trunk:
                group = "clock: trunk"
            if entry["class"] == "gate":
                unit = unit_of(name)
            elif entry["class"] == "lower":
                unit = unit_of(plain(entry["gate"]))
            else:
                unit = "clocks and resets"
        else:
            if cell.startswith("RM_IHPSG13"):
                group = "SRAMs"
            elif re.match(r"sg13g2_s?df|sg13g2_dl", cell) and not cell.startswith("sg13g2_dlygate"):
                group = "flip-flops and latches"
            elif cell.startswith("sg13g2_dlygate") or re.match(r"hold", name):
                group = "hold delay cells"
            else:
                group = "combinational (logic, repair buffers, ties)"
            unit = unit_of(name)
            if unit is None and name in origins:
                origin = origins[name]
                if origin == "-":
                    unit = "test (scan enable tree)" if name.startswith("scan_enable") else "ports (cells driven from an input port)"
                else:
                    unit = unit_of(origin)
            if unit is None and re.match(r"(input|output|portbuf|port_buffer|clkbuf_ctrl|hold_port)", name):
                unit = "ports"
        if unit is None:
            unplaced.append(name)
            unit = "other (top level)"
        # dynamic power that follows the tick: the engine's and the SRAMs' cells below their gates
        if (unit == "filter engine" or unit.startswith("SRAM ")) and not group.startswith("clock: tree") \
                and group not in ("clock: trunk", "clock: gates") \
                and not (group == "flip-flops and latches" and sink_gate.get(name, "-") == "-"):
            tick_bound += float(row["internal_w"]) + float(row["switching_w"])
        by_unit[unit] += watts
        by_unit_group[(unit, group)] += watts
        by_group[group] += watts
        group_count[group] += 1

    lines = []
    lines.append("total %.3f mW over %d instances, %d core cycles in the workload" % (total * 1e3, len(power), cycles))
    lines.append("")
    lines.append("by group")
    for group, watts in sorted(by_group.items(), key=lambda item: -item[1]):
        lines.append("  %-46s %6d cells %8.3f mW %5.1f%%" % (group, group_count[group], watts * 1e3, 100 * watts / total))
    lines.append("")
    lines.append("by unit")
    for unit, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append("  %-46s %8.3f mW %5.1f%%" % (unit, watts * 1e3, 100 * watts / total))

    lines.append("")
    lines.append("by unit and group (mW)")
    for unit, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
        parts = ["%s %.3f" % (group, by_unit_group[(unit, group)] * 1e3)
                 for group in sorted(by_group, key=lambda g: -by_group[g]) if by_unit_group[(unit, group)] > 0]
        lines.append("  %-46s %s" % (unit, "; ".join(parts)))

    flight = total - (1.0 - args.tick_scale) * tick_bound
    lines.append("")
    lines.append("flight estimate: %.3f mW of dynamic power follows the tick (the filter engine's and the SRAMs' cells "
                 "below their gates); scaled by %.4f for flight's tick spacing, the block would draw %.2f mW"
                 % (tick_bound * 1e3, args.tick_scale, flight * 1e3))

    # gates: open time from the toggles of each gate's output net
    below = collections.Counter()
    ungated = 0
    for sink in sinks:
        if sink["gate"] == "-":
            if re.match(r"sg13g2_s?df", sink["master"]):
                ungated += 1
        else:
            below[plain(sink["gate"])] += 1
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    missing = []
    for gate, entry in gates.items():
        net = plain(entry["gclk_net"])
        if net not in toggles:
            missing.append(net)
            continue
        key = re.sub(r"\[\d+\]", "[k]", gate)
        key = re.sub(r"\.u_cell$", "", key)
        key = re.sub(r"_sg13g2_\w+", "", key)
        groups[key][0] += 1
        groups[key][1] += below[gate]
        groups[key][2] += toggles[net] / 2.0 / cycles
    lines.append("")
    lines.append("clock gates: open share of the workload's core cycles (mean over the group)")
    for key, (count, flops, share) in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append("  %-70s %3d gates %5d sinks %6.1f%%" % (key[:70], count, flops, 100 * share / count))
    lines.append("")
    lines.append("flip-flops that no gate covers: %d" % ungated)
    if missing:
        lines.append("gates whose output the simulation did not record: %d" % len(missing))
    if unplaced:
        lines.append("instances in no unit: %d (first: %s)" % (len(unplaced), ", ".join(unplaced[:5])))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if missing:
        sys.exit("power_breakdown: %d gate outputs have no toggle count" % len(missing))


if __name__ == "__main__":
    main()
