#!/usr/bin/env python3
# Held-bus load structure check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_held_reset import (HELD_COUNT, HELD_NAME, MODE_PORTS, RESET_PORTS, X, CheckError, Design, Evaluator,
                              Expression, instance_block, kit_library, lookup, parse_liberty, plural, read_library,
                              source_name, summarize, topological, truth_table)

DAMAGED_REGISTER = "u_apb_regs.g_working[0].g_lane[0].g_bank.value[0]_reg"
DAMAGE_SOURCE = "u_core_reset.stage2_reg"


# Name registers by family, so that a bank reads as one entry
def families(names):
    members = {}
    for name in names:
        members.setdefault(re.sub(r"\[\d+\]", "[*]", name), []).append(name)
    return ", ".join(found[0] if len(found) == 1 else "%s x%d" % (family, len(found))
                     for family, found in sorted(members.items()))


class Sequential:
    def __init__(self, next_state, clock):
        self.next_state = next_state
        self.clock = clock


class ClockGate:
    def __init__(self, clock, enables):
        self.clock = clock
        self.enables = enables


# Read the next states, clock pins and clock gate pins, which the shared reader drops
def read_sequential(path, library, sequential, gates):
    for group in library.groups:
        if group.kind != "cell":
            continue
        name = group.arguments[0]
        pins = [child for child in group.groups if child.kind == "pin"]
        if "clock_gating_integrated_cell" in group.attributes:
            clocks = [pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true"]
            enables = [pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_enable_pin") == "true"]
            if len(clocks) != 1 or not enables:
                raise CheckError("%s: clock gate %s has %d clock pins and %d enable pins"
                                 % (path, name, len(clocks), len(enables)))
            gates[name] = ClockGate(clocks[0], enables)
        for child in group.groups:
            if child.kind != "ff":
                continue
            if "next_state" not in child.attributes or "clocked_on" not in child.attributes:
                raise CheckError("%s: flip-flop %s has no next_state or clocked_on" % (path, name))
            clock = Expression(child.attributes["clocked_on"])
            if len(clock.variables()) != 1:
                raise CheckError("%s: flip-flop %s is clocked on %r" % (path, name, clock.text))
            sequential[name] = Sequential(Expression(child.attributes["next_state"]), clock.variables()[0])


# List the asynchronous control pins of a register
def asynchronous_pins(cell):
    pins = []
    for expression in (cell.clear, cell.preset):
        if expression is not None:
            pins.extend(pin for pin in expression.variables() if pin not in pins)
    return pins


# Find the level of a control pin that leaves the register free
def inactive_level(cell, pin):
    expressions = [item for item in (cell.clear, cell.preset) if item is not None and pin in item.variables()]
    levels = []
    for level in (0, 1):
        quiet = True
        for expression in expressions:
            others = [name for name in expression.variables() if name != pin]
            for assignment in range(1 << len(others)):
                values = {name: (assignment >> bit) & 1 for bit, name in enumerate(others)}
                values[pin] = level
                if expression.evaluate(values):
                    quiet = False
        if quiet:
            levels.append(level)
    if len(levels) != 1:
        raise CheckError("cell %s: no single level of %s leaves the register free" % (cell.name, pin))
    return levels[0]


# Keep the inputs of a function on which it still depends once the constants are in
def live_inputs(evaluator, design, instance, expression):
    inputs = expression.variables()
    table = truth_table(expression, inputs)
    items = [design.input_net(instance, pin) for pin in inputs]
    values = [evaluator.item_value(item) for item in items]
    free = [index for index, value in enumerate(values) if value == X]
    live = []
    for index in free:
        others = [other for other in free if other != index]
        for assignment in range(1 << len(others)):
            trial = list(values)
            for bit, other in enumerate(others):
                trial[other] = (assignment >> bit) & 1
            trial[index] = 0
            low = lookup(table, trial)
            trial[index] = 1
            if lookup(table, trial) != low:
                live.append((inputs[index], items[index]))
                break
    return live


class Checker:
    def __init__(self, design, evaluator, sequential, gates):
        self.design = design
        self.evaluator = evaluator
        self.sequential = sequential
        self.gates = gates
        self.cells = design.cells
        self.clock_port = None
        self.stages = {}

    def cell_of(self, instance):
        return self.cells[self.design.instances[instance][0]]

    def pin_value(self, instance, pin):
        item = self.design.input_net(instance, pin)
        return item, self.evaluator.item_value(item)

    # Follow a clock pin back through single-input cells and clock gates to a port
    def clock_source(self, instance):
        cell_type = self.design.instances[instance][0]
        if cell_type not in self.sequential:
            raise CheckError("%s (%s) is a register without a flip-flop group" % (instance, cell_type))
        item = self.design.input_net(instance, self.sequential[cell_type].clock)
        gates = []
        visited = set()
        while True:
            if item[0] == "const":
                return None, gates, "clock tied to %s" % item[1]
            net = item[1]
            if net in visited:
                return None, gates, "clock loop at net %s" % net
            visited.add(net)
            driver = self.evaluator.driver(net)
            if driver[0] == "port":
                return driver[1], gates, ""
            if driver[0] == "const":
                return None, gates, "clock tied to %s" % driver[1]
            if driver[0] == "alias":
                item = ("net", driver[1])
                continue
            gate_type = self.design.instances[driver[1]][0]
            if gate_type in self.gates:
                gates.append(driver[1])
                item = self.design.input_net(driver[1], self.gates[gate_type].clock)
                continue
            if self.evaluator.is_state(driver):
                return None, gates, "clock from %s" % source_name(self.design, driver)
            if self.evaluator.value(net) != X:
                return None, gates, "clock constant %s at net %s" % (self.evaluator.value(net), net)
            _, _, items, _, live = self.evaluator.reduce(driver[1], driver[2])
            if len(live) != 1:
                return None, gates, "clock through %s with %d live inputs" % (driver[1], len(live))
            item = items[live[0]]

    # Follow a reset pin back through buffers, inverters and constant-selected muxes
    def follow(self, net):
        steps = [net]
        visited = {net}
        current = net
        while True:
            driver = self.evaluator.driver(current)
            if driver[0] == "port":
                steps.append("port %s" % driver[1])
                return ("port", driver[1]), steps
            if driver[0] == "const":
                return ("const", driver[1]), steps
            if driver[0] == "alias":
                current = driver[1]
            else:
                steps.append("%s/%s %s" % (driver[1], driver[2], self.design.instances[driver[1]][0]))
                if self.evaluator.is_state(driver):
                    return ("state", driver), steps
                _, _, items, _, live = self.evaluator.reduce(driver[1], driver[2])
                if len(live) != 1:
                    sources, _, _ = self.evaluator.live_cone(current)
                    named = [source_name(self.design, source) for _, source in sources]
                    return ("gate", driver[1], len(live), named), steps
                current = items[live[0]][1]
            if current in visited:
                return ("loop", current), steps
            visited.add(current)
            steps.append(current)

    # Name the end of a traced reset
    def origin(self, found):
        kind = found[0]
        if kind == "port":
            return "port %s" % found[1]
        if kind == "state":
            return "%s/%s" % (found[1][1], found[1][2])
        if kind == "gate":
            return "%s, a gate with %d live inputs over %s" % (found[1], found[2], summarize(found[3], 4))
        if kind == "loop":
            return "a loop at net %s" % found[1]
        return "constant %s" % found[1]

    # Judge one asynchronous pin by its source, in words that leave out the register
    def judge_pin(self, instance, pin):
        cell = self.cell_of(instance)
        item, value = self.pin_value(instance, pin)
        if value != X:
            if value == inactive_level(cell, pin):
                return True, "%s tied inactive" % pin, ""
            return False, "%s tied to %s, held in reset" % (pin, value), ""
        if item[0] == "const":
            return False, "%s tied to an unknown constant" % pin, ""
        found, steps = self.follow(item[1])
        path = " < ".join(steps)
        if found[0] == "gate":
            return self.judge_gate(pin, found, steps[-2], path)
        if found[0] != "state":
            return False, "%s from %s" % (pin, self.origin(found)), path
        driver = found[1]
        stage = driver[1]
        stage_cell = self.cell_of(stage)
        text = "%s from %s/%s" % (pin, stage, driver[2])
        if stage_cell.kind != "register":
            return False, "%s, a %s" % (text, stage_cell.kind), path
        if stage_cell.state_outputs.get(driver[2].split("[")[0]) is None:
            return False, "%s, an output that does not follow the register state" % text, path
        verdict = self.stage(stage)
        return verdict[0], "%s, %s" % (text, verdict[1]), path

    # Accept a gate only as the AND of active-low sampled stages, which asserts when any of them does
    # Such a gate changes only just after the clock edges of its stages, and it cannot pulse low while every stage
    # is high, so the registers behind it see their reset change as they see their data.
    def judge_gate(self, pin, found, net, path):
        sources, _, seen = self.evaluator.live_cone(net)
        stages = []
        for leaf, driver in sources:
            if not self.evaluator.is_state(driver):
                return False, "%s from %s" % (pin, self.origin(found)), path
            stage_cell = self.cell_of(driver[1])
            if stage_cell.kind != "register" or stage_cell.state_outputs.get(driver[2].split("[")[0]) is None:
                return False, "%s from %s" % (pin, self.origin(found)), path
            verdict = self.stage(driver[1])
            if not verdict[0]:
                return False, "%s from %s, over %s/%s, %s" % (pin, self.origin(found), driver[1], driver[2],
                                                                verdict[1]), path
            stages.append((leaf, "%s/%s" % (driver[1], driver[2])))
        if len(stages) > 8:
            return False, "%s from %s, over %d stages" % (pin, self.origin(found), len(stages)), path

        # Evaluate the gate over every value of its stages
        position = {node: rank for rank, node in enumerate(topological(self.evaluator, net, seen))}
        ordered = sorted(seen, key=position.get)
        for assignment in range(1 << len(stages)):
            simulated = {leaf: (assignment >> bit) & 1 for bit, (leaf, _) in enumerate(stages)}
            for node in ordered:
                if node in simulated:
                    continue
                driver = self.evaluator.driver(node)
                if driver[0] == "alias":
                    simulated[node] = simulated[driver[1]]
                    continue
                _, table, items, values, live = self.evaluator.reduce(driver[1], driver[2])
                trial = [simulated[item[1]] if index in live else (0 if values[index] == X else values[index])
                         for index, item in enumerate(items)]
                simulated[node] = lookup(table, trial)
            expected = int(assignment == (1 << len(stages)) - 1)
            if simulated[net] != expected:
                return False, "%s from %s, not the AND of %s" % (
                    pin, self.origin(found), ", ".join(name for _, name in stages)), path
        return True, "%s from the AND of %s, sampled stages on %s" % (
            pin, ", ".join(sorted(name for _, name in stages)), self.clock_port), path

    # Judge a reset source once, as sampled when it has no asynchronous reset and runs on the held bus's clock
    def stage(self, instance):
        if instance in self.stages:
            return self.stages[instance]
        cell = self.cell_of(instance)
        problems = []
        for pin in asynchronous_pins(cell):
            item, value = self.pin_value(instance, pin)
            if value == X:
                found, _ = self.follow(item[1])
                problems.append("%s from %s" % (pin, self.origin(found)))
            elif value != inactive_level(cell, pin):
                problems.append("%s tied to %s" % (pin, value))
        if problems:
            verdict = (False, "a stage with an asynchronous reset (its %s)" % ", ".join(problems))
        else:
            port, _, reason = self.clock_source(instance)
            if port is None:
                verdict = (False, "a sampled stage with no clock port (%s)" % reason)
            elif port != self.clock_port:
                verdict = (False, "a sampled stage on %s, not on %s" % (port, self.clock_port))
            else:
                verdict = (True, "a sampled stage on %s" % port)
        self.stages[instance] = verdict
        print("reset source %s (%s): %s" % (instance, self.design.instances[instance][0], verdict[1]), flush=True)
        return verdict

    # Judge one register of the fan-in
    def judge(self, instance, held):
        cell = self.cell_of(instance)
        if instance in held:
            return True, "held bus register", ""
        if cell.kind != "register":
            return False, "a %s in the fan-in" % cell.kind, ""
        pins = asynchronous_pins(cell)
        if not pins:
            return True, "no asynchronous reset", ""
        results = [self.judge_pin(instance, pin) for pin in pins]
        ok = all(result[0] for result in results)
        return ok, "; ".join(result[1] for result in results), "; ".join(result[2] for result in results if result[2])


def run(args):
    cells = {}
    sequential = {}
    gates = {}

    # Read the cell libraries
    for path in (args.liberty, args.sram_liberty):
        if not os.path.isfile(path):
            raise CheckError("Liberty file %s not found" % path)
        library = parse_liberty(path)
        count = read_library(path, library, cells)
        read_sequential(path, library, sequential, gates)
        print("liberty: %d cells from %s" % (count, path), flush=True)

    # Read the netlist
    design = Design(args.netlist, args.top, cells)
    print("netlist: %s, module %s, %d instances, %d driven nets"
          % (args.netlist, args.top, len(design.instances), len(design.drivers)), flush=True)
    for port in RESET_PORTS + MODE_PORTS:
        if design.module.ports.get(port) != "input":
            raise CheckError("no input port %s" % port)

    # Find the held-bus registers
    held = {}
    for name, (cell_type, _) in design.instances.items():
        if HELD_NAME.fullmatch(name):
            held[name] = cell_type
    print("held bus: %d registers" % len(held), flush=True)
    if len(held) != HELD_COUNT:
        raise CheckError("found %d held-bus registers, expected %d" % (len(held), HELD_COUNT))
    for name, cell_type in held.items():
        if cell_type not in sequential or cells[cell_type].kind != "register":
            raise CheckError("%s is a %s, not a flip-flop" % (name, cell_type))

    # Propagate the constants of functional mode
    print("functional mode: test_mode=0 scan_en=0, constants propagated", flush=True)
    evaluator = Evaluator(design, {"test_mode": 0, "scan_en": 0})
    checker = Checker(design, evaluator, sequential, gates)

    # Find the held bus's clock port and clock gates
    ports = set()
    held_gates = set()
    for name in sorted(held):
        port, through, reason = checker.clock_source(name)
        if port is None:
            raise CheckError("%s: %s" % (name, reason))
        ports.add(port)
        held_gates.update(through)
    if len(ports) != 1:
        raise CheckError("the held bus is clocked from %s" % ", ".join(sorted(ports)))
    checker.clock_port = ports.pop()
    print("held bus clock: port %s through %s" % (checker.clock_port, ", ".join(
        "%s (%s)" % (gate, design.instances[gate][0]) for gate in sorted(held_gates)) or "no clock gate"), flush=True)

    # Collect the data inputs and the clock gate enables
    roots = []
    for name in sorted(held):
        for _, item in live_inputs(evaluator, design, name, sequential[held[name]].next_state):
            roots.append(item[1])
    data_roots = len(roots)
    for gate in sorted(held_gates):
        for pin in gates[design.instances[gate][0]].enables:
            item = design.input_net(gate, pin)
            if item[0] == "net" and evaluator.value(item[1]) == X:
                roots.append(item[1])
    print("roots: %d live data inputs, %d live clock gate enables" % (data_roots, len(roots) - data_roots), flush=True)
    if not roots:
        raise CheckError("the held bus has no live data input or enable")

    # Trace the fan-in back to registers, ports and constants
    registers = set()
    leaves = set()
    nets = set()
    for root in roots:
        sources, _, seen = evaluator.live_cone(root)
        nets.update(seen)
        for _, driver in sources:
            if driver[0] == "cell":
                registers.add(driver[1])
            else:
                leaves.add(source_name(design, driver) if driver[0] == "port" else "constant")
    held_in_cone = sum(1 for name in registers if name in held)
    print("fan-in: %d nets, %d registers (%d of the held bus), leaves %s"
          % (len(nets), len(registers), held_in_cone, ", ".join(sorted(leaves)) or "none"), flush=True)
    if len(registers) == held_in_cone:
        raise CheckError("no register outside the held bus in its fan-in")

    # Judge each register and group them by verdict
    # A reset that a port clears between pclk edges can clear a working register while the held bus samples it at a
    # commit edge, so that the held bus loads a mix of the commit and reset values, or goes metastable.
    classes = {}
    for name in sorted(registers):
        ok, text, path = checker.judge(name, held)
        entry = classes.setdefault((ok, text), [])
        entry.append((name, path))
    for (ok, text), members in sorted(classes.items(), key=lambda item: (item[0][0] is False, item[0][1])):
        names = [name for name, _ in members]
        print("%s %s: %s, %s" % ("pass" if ok else "FAIL", text, plural(len(names), "register"), families(names)),
              flush=True)
        if not ok and members[0][1]:
            print("  path of %s: %s" % (members[0][0], members[0][1]), flush=True)

    failed = sum(len(members) for (ok, _), members in classes.items() if not ok)
    print("summary: %d registers in the fan-in, %d pass, %d fail, in %d %s"
          % (len(registers), len(registers) - failed, failed, len(classes),
             "class" if len(classes) == 1 else "classes"), flush=True)
    return len(registers), failed, checker.clock_port


def damage(netlist, path):
    # Move one working register's reset onto the core reset synchronizer's output, which rst_n clears between pclk
    # edges, and write the damaged copy
    with open(netlist) as handle:
        text = handle.read()
    source = instance_block(text, DAMAGE_SOURCE)
    output = re.search(r"\.Q\(\s*(.*?)\s*\)\s*(,|$)", source.group(1), flags=re.S)
    if not output:
        raise CheckError("--damage: %s has no Q connection" % DAMAGE_SOURCE)
    target = instance_block(text, DAMAGED_REGISTER)
    body, count = re.subn(r"\.RESET_B\(\s*.*?\s*\)(\s*(,|$))",
                          lambda match: ".RESET_B(%s )%s" % (output.group(1), match.group(1)),
                          target.group(1), count=1, flags=re.S)
    if count != 1:
        raise CheckError("--damage: %s has no RESET_B connection" % DAMAGED_REGISTER)
    text = text[:target.start(1)] + body + text[target.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print("damage: %s/RESET_B moved onto %s (%s/Q) in %s" % (DAMAGED_REGISTER, output.group(1), DAMAGE_SOURCE, path),
          flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Check that every register in the fan-in of the held bus is reset only by a sampled reset.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ditso_rgbir")
    parser.add_argument("--liberty", default=None)
    parser.add_argument("--sram-liberty", default=None)
    parser.add_argument("--damage", metavar="COPY", default=None,
                        help="write a copy of the netlist with one working register reset by the core reset "
                             "synchronizer to COPY, and check the copy; it must fail")
    args = parser.parse_args()

    start = time.time()
    status = 2
    try:
        if args.liberty is None:
            args.liberty = kit_library("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        if args.sram_liberty is None:
            args.sram_liberty = kit_library("sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
        if args.damage:
            damage(args.netlist, args.damage)
            args.netlist = args.damage
        total, failed, clock = run(args)
        status = 1 if failed else 0
    except CheckError as error:
        reason = str(error)
    except Exception as error:
        reason = "%s: %s" % (type(error).__name__, error)
    seconds = time.time() - start
    if status == 0:
        print("PASS held-bus load structure of %s: no reset of the %d registers in the fan-in changes between %s "
              "edges, in %.1f s" % (args.netlist, total, clock, seconds))
    elif status == 1:
        print("FAIL held-bus load structure of %s: the reset of %d of the %d registers in the fan-in is not "
              "sampled on %s, in %.1f s" % (args.netlist, failed, total, clock, seconds))
    else:
        print("FAIL held-bus load structure of %s not checked: %s" % (args.netlist, reason))
    return status


if __name__ == "__main__":
    sys.exit(main())
