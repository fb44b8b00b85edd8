#!/usr/bin/env python3
"""Where two timings of one clock tree differ: an analysis, not a check.

Takes two runs of scripts/clock_spread.tcl on the same database (for instance the flow's
placement estimate and sign-off's extraction), each with SENSE_OUT and SENSE_TREE, and
prints, for the registers on one clock:
  - the arrival difference (second less first), split into wire delays (driver pin to load
    pin) and cell delays (clock input to output) along each register's path up the tree;
  - the path of the register with the most negative, the median and the least negative
    difference, stage by stage;
  - the clock nets whose largest wire delay differs most, with their driver's slew.

  scripts/clock_decompose.py FIRST_REGS FIRST_TREE SECOND_REGS SECOND_TREE [--clock clk]
"""
import argparse
import collections
import statistics
import sys

CLOCK_INPUTS = ("A", "CLK", "A0", "A1", "S", "GATE")


def read_tree(path):
    """pin -> (arrival, slew), net -> driver pin, pin -> net"""
    pins, driver, net_of = {}, {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            net, pin, is_driver, arrival, slew = fields
            pin = pin.replace("\\", "")
            pins[pin] = (float(arrival), float(slew))
            net_of.setdefault(pin, net)
            if is_driver == "1":
                driver[net] = pin
    return pins, driver, net_of


def read_registers(path, clock):
    found = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if fields[0] == clock:
                found[fields[1]] = float(fields[2])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first_regs")
    parser.add_argument("first_tree")
    parser.add_argument("second_regs")
    parser.add_argument("second_tree")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--nets", type=int, default=12, help="nets to list")
    args = parser.parse_args()

    first, driver, net_of = read_tree(args.first_tree)
    second, _, _ = read_tree(args.second_tree)
    regs_first = read_registers(args.first_regs, args.clock)
    regs_second = read_registers(args.second_regs, args.clock)
    if not regs_first or set(regs_first) != set(regs_second):
        sys.exit("the two runs do not list the same registers on " + args.clock)

    clock_input = {}
    for pin, net in net_of.items():
        inst, name = pin.rsplit("/", 1)
        if driver.get(net) != pin and name in CLOCK_INPUTS:
            clock_input.setdefault(inst, pin)

    def stages(register_pin):
        """(kind, name, first delay, second delay) from the register up to the last cell found"""
        found, pin = [], register_pin
        while pin in net_of and net_of[pin] in driver:
            net = net_of[pin]
            out = driver[net]
            if pin not in second or out not in second:
                sys.exit(f"{pin} or {out} missing from the second run")
            found.append(("wire", net, first[pin][0] - first[out][0], second[pin][0] - second[out][0]))
            inst = out.rsplit("/", 1)[0]
            pin = clock_input.get(inst)
            if pin is None or pin not in first:
                break
            found.append(("cell", inst, first[out][0] - first[pin][0], second[out][0] - second[pin][0]))
        return found

    rows = []
    for register in regs_first:
        path = stages(register)
        if not path:
            sys.exit(f"no tree path found above {register}")
        total = regs_second[register] - regs_first[register]
        wire = sum(s[3] - s[2] for s in path if s[0] == "wire")
        cell = sum(s[3] - s[2] for s in path if s[0] == "cell")
        rows.append((total, register, wire, cell))
    rows.sort()

    def summary(values):
        return f"mean {statistics.fmean(values):+.3f} sd {statistics.pstdev(values):.3f}"

    totals = [r[0] for r in rows]
    print(f"{len(rows)} registers on {args.clock}: arrival difference {summary(totals)} ns, "
          f"least {totals[0]:+.3f}, most {totals[-1]:+.3f}")
    print(f"  wires in the tree: {summary([r[2] for r in rows])} ns")
    print(f"  cells in the tree: {summary([r[3] for r in rows])} ns")
    print(f"  above the tree (the rest, the same for all): "
          f"{summary([r[0] - r[2] - r[3] for r in rows])} ns")

    for label, row in (("most negative", rows[0]), ("median", rows[len(rows) // 2]),
                       ("least negative", rows[-1])):
        print(f"{label}: {row[1]} {row[0]:+.3f} ns")
        for kind, name, a, b in reversed(stages(row[1])):
            print(f"  {kind:4} {name[:44]:44} {a:.3f} {b:.3f} {b - a:+.3f}")

    loads = collections.defaultdict(list)
    for pin, net in net_of.items():
        if net in driver and driver[net] != pin and pin in second:
            loads[net].append(pin)
    nets = []
    for net, pins in loads.items():
        out = driver[net]
        a = max(first[p][0] - first[out][0] for p in pins)
        b = max(second[p][0] - second[out][0] for p in pins)
        nets.append((b - a, net, len(pins), a, b, first[out][1], second[out][1]))
    nets.sort()
    print(f"clock nets by the difference of their largest wire delay "
          f"(first {args.nets} and last {args.nets // 2}): loads, wire delay, driver slew")
    for d, net, count, a, b, slew_a, slew_b in nets[:args.nets] + nets[-(args.nets // 2):]:
        print(f"  {net[:40]:40} {count:4} {a:.3f} {b:.3f} {d:+.3f}  {slew_a:.3f} {slew_b:.3f}")


if __name__ == "__main__":
    main()
