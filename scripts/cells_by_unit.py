#!/usr/bin/env python3
"""Count the standard cells of the synthesized top by unit, as a table for the Design plan."""
import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = ["stages", "port gates", "repeaters", "port registers", "arbiters", "buckets", "counters", "registers",
         "APB", "reset", "between units"]

# registers and clock gates keep their names through synthesis, so they carry the unit
REGISTER_UNITS = [
    (r"^mesh_push_", "port registers"),
    (r"^g_port\[\d+\]\.u_arbiter\.(timeout_drops|throttle_drops)\[", "counters"),
    (r"^g_port\[\d+\]\.u_throttle\.refusals\[", "counters"),
    (r"^g_port\[\d+\]\.u_(arbiter|throttle)\.", "arbiters"),
    (r"^answer_(valid|drop)\[", "arbiters"),
    (r"^g_bucket\[\d+\]\.u_bucket\.rst_n", "reset"),
    (r"^g_bucket\[\d+\]\.", "buckets"),
    (r"^u_regs\.(event_count|evt_input|evt_stage)\[", "counters"),
    (r"^u_regs\.g_channel\[\d+\]\.g_event\[\d+\]\.", "counters"),
    (r"^(u_regs\.|bucket_(period|burst)\[|cfg_|read_error)", "registers"),
    (r"^(u_reset_ctrl\.|channel_reset_n|core_reset_pclk_n|apb_reset_n|port_reset_n|bucket_reset_n|regs_reset_n)", "reset"),
    (r"^(u_apb_bridge\.|access|apb_)", "APB"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    """{module: [(cell type, instance, {pin: [net bits]})]}, with buses taken bit by bit."""
    modules = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name = unescape(match.group(1))
        body = match.group(2)
        declared = {}
        for wire in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            if wire.group(1) is not None:
                declared[unescape(wire.group(3))] = (int(wire.group(1)), int(wire.group(2)))
        instances = []
        for statement in re.finditer(r"^\s+(\S+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
            cell, instance, connections = statement.groups()
            if cell in {"wire", "input", "output", "inout", "assign", "reg"}:
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
                bits = []
                for token in re.findall(r"\\\S+|[^\s{},]+", pin.group(2)):
                    bit = unescape(token)
                    if bit in declared and not bit.endswith("]"):
                        high, low = declared[bit]
                        step = -1 if high >= low else 1
                        bits.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
                    else:
                        bits.append(bit)
                pins[pin.group(1)] = bits
            instances.append((unescape(cell), unescape(instance), pins))
        modules[name] = instances
    return modules


def module_unit(module):
    if module.startswith("pfe_channel_bank"):
        return "counters"
    if module.startswith("pfe_port_bank"):
        return "registers"
    return "stages"


def register_unit(name):
    bare = re.sub(r"\$_.*$", "", name)
    for pattern, unit in REGISTER_UNITS:
        if re.search(pattern, bare):
            return unit
    return None


def count(path, top, max_fanout):
    modules = read_modules(path)
    if top not in modules:
        raise SystemExit(f"cells_by_unit: {path} has no module {top}")
    cells = Counter()
    flops = Counter()

    # stages and event banks are modules of their own, the partitions are left out
    instances = []
    for cell, instance, pins in modules[top]:
        if cell in modules:
            for inner_cell, _, _ in modules[cell]:
                inner_unit = module_unit(cell)
                if inner_unit == "stages" and inner_cell.startswith("BUF"):
                    inner_unit = "repeaters"
                cells[inner_unit] += 1
                if inner_cell.startswith("DFF"):
                    flops[inner_unit] += 1
            instances.append((cell, instance, pins))
        elif "ASAP7" in cell:
            instances.append((cell, instance, pins))

    drivers = {}
    loads = defaultdict(list)
    for index, (cell, instance, pins) in enumerate(instances):
        outputs = OUTPUT_PINS if "ASAP7" in cell else {"chain_out", "read_out"}
        for pin, bits in pins.items():
            for bit in bits:
                if pin in outputs:
                    drivers[bit] = index
                else:
                    loads[bit].append(index)

    unit = {}
    unknown = []
    for index, (cell, instance, pins) in enumerate(instances):
        if "ASAP7" not in cell:
            unit[index] = module_unit(cell)
        elif cell.startswith(("DFF", "ICG")):
            unit[index] = register_unit(instance)
            if unit[index] is None:
                unknown.append(instance)
    if unknown:
        for instance in unknown[:10]:
            print(f"cells_by_unit: register {instance} matches no unit", file=sys.stderr)
        raise SystemExit(f"cells_by_unit: {len(unknown)} registers match no unit")

    def neighbours(index, side):
        found = set()
        for pin, bits in instances[index][2].items():
            if (pin in OUTPUT_PINS) != (side == "loads"):
                continue
            for bit in bits:
                if side == "loads":
                    found.update(loads[bit])
                elif bit in drivers and len(loads[bit]) <= max_fanout:
                    found.add(drivers[bit])
        found.discard(index)
        return found

    # logic joins the unit of its loads where they all lie in one, and otherwise the unit of its drivers
    # a net of many loads (reset, configuration) says nothing about the unit of the cell that it feeds
    # the logic ahead of the port registers is the port gates, and the inverters after their QN stay with them
    gates = set()
    for side in ("loads", "drivers"):
        pending = [index for index in range(len(instances)) if index not in unit]
        settled = {}
        while pending:
            waiting = []
            for index in pending:
                others = neighbours(index, side)
                if any(other not in unit and other not in settled for other in others):
                    waiting.append(index)
                    continue
                found = {unit.get(other) or settled.get(other) for other in others} - {None, "between units"}
                settled[index] = found.pop() if len(found) == 1 else "between units"
            if len(waiting) == len(pending):
                break
            pending = waiting
        for index, found in settled.items():
            if found != "between units" or side == "drivers":
                unit[index] = found
                if side == "loads" and found == "port registers":
                    gates.add(index)

    for index, (cell, instance, pins) in enumerate(instances):
        if "ASAP7" not in cell:
            continue
        found = unit.get(index, "between units")
        if cell.startswith("BUF"):
            found = "repeaters"
        elif index in gates:
            found = "port gates"
        cells[found] += 1
        if cell.startswith("DFF"):
            flops[found] += 1
    return cells, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/pfe_top/1_synth.v")
    parser.add_argument("--top", default="pfe_top")
    parser.add_argument("--max-fanout", type=int, default=16)
    args = parser.parse_args()

    cells, flops = count(args.netlist, args.top, args.max_fanout)
    rows = [(name, cells[name], flops[name]) for name in UNITS if cells[name]]
    rows.append(("Top", sum(cells.values()), sum(flops.values())))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Cells\n     - Flops")
    for name, total, flop_count in rows:
        print(f"   * - {name[0].upper() + name[1:]}\n     - {total:,}\n     - {flop_count:,}")


if __name__ == "__main__":
    main()
