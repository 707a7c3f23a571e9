"""Trial synthesis report by unit."""

import collections
import json
import sys

NOT_LOGIC = ("sg13g2_buf", "sg13g2_tiehi", "sg13g2_tielo")


def logic_cells(cell_types):
    return sum(count for name, count in cell_types.items()
               if name.startswith("sg13g2_") and not name.startswith(NOT_LOGIC))


def flops(cell_types):
    return sum(count for name, count in cell_types.items() if name.startswith(("sg13g2_df", "sg13g2_sdf")))


def main():
    modules = json.load(open(sys.argv[1]))["modules"]
    if len(modules) < 2:
        sys.exit("trial report: the netlist has no hierarchy, so it cannot be split by unit")

    # Sum every instance of a unit; each instance is a module of its own
    copies = collections.Counter()
    logic = collections.Counter()
    registers = collections.Counter()
    for name, data in modules.items():
        unit = name.lstrip("\\").split("$")[0]
        types = data["num_cells_by_type"]
        copies[unit] += 1
        logic[unit] += logic_cells(types)
        registers[unit] += flops(types)

    print(f"{'unit':24s} {'copies':>6s} {'logic cells':>11s} {'flip-flops':>10s}")
    for unit in sorted(logic, key=lambda item: -logic[item]):
        print(f"{unit:24s} {copies[unit]:6d} {logic[unit]:11d} {registers[unit]:10d}")
    print(f"{'total':24s} {'':6s} {sum(logic.values()):11d} {sum(registers.values()):10d}")


main()
