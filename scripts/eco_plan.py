#!/usr/bin/env python3
"""Change list of revision B, a metal-only ECO on the spare clusters of a release 1.0 layout.

We read the level's 1.0 netlist and DEF, find the nets that already carry the signals the change
needs by simulating the netlist's logic against their functions, pick the nearest spare cells,
and write the list that flow/eco_apply.tcl applies to the routed database."""

import argparse
import math
import os
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
WIDTH = 8192
# Longest net that one spare cell drives before a spare buffer repeats it (um, Manhattan)
REPEAT_UM = 260.0


class PlanError(Exception):
    pass


# netlist
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
                net = net.strip().lstrip("\\").strip()
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise PlanError(f"{path}: no cell instances read")

    def flop_of(self, q_net):
        if q_net not in self.driver:
            raise PlanError(f"no driver for register output {q_net}")
        return self.driver[q_net][0]


# logic functions of the kit's cells
def liberty_functions(path):
    text = Path(path).read_text()
    functions = {}
    starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            found = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if found:
                functions.setdefault(match.group(1), {})[pin.group(1)] = python_expression(found.group(1))
    if not functions:
        raise PlanError(f"{path}: no cell functions read")
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)


class Simulation:
    """Bit-parallel values of nets: registers, ports and memories are free sources."""

    def __init__(self, netlist, functions, fixed, seed):
        self.netlist = netlist
        self.functions = functions
        self.fixed = fixed
        self.random = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        source = self.netlist.driver.get(net)
        if net in self.fixed:
            result = self.fixed[net]
        elif source is None:
            result = self.random.getrandbits(WIDTH)
        else:
            name, pin = source
            master = self.netlist.cells[name]
            expression = self.functions.get(master, {}).get(pin)
            if master.startswith("sg13g2_tielo"):
                result = 0
            elif master.startswith("sg13g2_tiehi"):
                result = self.mask
            elif expression is None or "df" in master or "dl" in master:
                result = self.random.getrandbits(WIDTH)
            else:
                inputs = {}
                for symbol in set(re.findall(r"[A-Za-z_]\w*", expression)):
                    inputs[symbol] = self.value(self.netlist.pins[name][symbol])
                result = eval(expression, {}, inputs) & self.mask
        self.values[net] = result
        return result


def vectors(values, width):
    bits = [0] * width
    for index, value in enumerate(values):
        for bit in range(width):
            if value >> bit & 1:
                bits[bit] |= 1 << index
    return bits


# layout
class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.places = {}
        self.masters = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
            name = match.group(1).replace("\\", "")
            self.masters[name] = match.group(2)
            self.places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
        self.clusters = {}
        for name in self.places:
            found = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if found:
                self.clusters.setdefault(int(found.group(1)), {})[found.group(2)] = name

    def at(self, name):
        if name not in self.places:
            raise PlanError(f"{name} is not placed in the layout")
        return self.places[name]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Plan:
    def __init__(self, level, netlist, layout, functions, seed):
        self.level = level
        self.netlist = netlist
        self.layout = layout
        self.functions = functions
        self.seed = seed
        self.lines = []
        self.used = {}

    def say(self, line=""):
        self.lines.append(line)

    # nets of one function
    def nets_equal(self, simulation, target, roots, depth=14):
        """Every net in the fan-in of roots whose value equals target, with its polarity."""
        found = []
        seen = set()
        stack = [(net, 0) for net in roots]
        while stack:
            net, level = stack.pop()
            if net in seen or level > depth:
                continue
            seen.add(net)
            value = simulation.value(net)
            if value == target:
                found.append(net)
            source = self.netlist.driver.get(net)
            if source is None:
                continue
            name, _ = source
            master = self.netlist.cells[name]
            if "df" in master or "RM_" in master:
                continue
            for pin, other in self.netlist.pins[name].items():
                if pin not in OUTPUT_PINS:
                    stack.append((other, level + 1))
        return found

    def buffered_copies(self, net):
        """The net and every net that buffers repeat it to."""
        copies = [net]
        for current in copies:
            for name, pin in self.netlist.loads.get(current, []):
                if re.match(r"sg13g2_(buf|dlygate)", self.netlist.cells[name]):
                    copies.append(self.netlist.pins[name]["X"])
        return copies

    def nearest_copy(self, nets, point):
        """Of equal nets, the one whose driver sits nearest to point."""
        if not nets:
            raise PlanError("no net carries the function")
        def place(net):
            return self.layout.at(self.netlist.driver[net][0]) if net in self.netlist.driver else point
        return min(nets, key=lambda net: (distance(place(net), point), net))

    # spares
    def spare(self, kind, point, label):
        """The free spare of this kind nearest to point."""
        best = None
        for index, cells in sorted(self.layout.clusters.items()):
            name = cells.get(kind)
            if name is None or name in self.used:
                continue
            reach = distance(self.layout.at(name), point)
            if best is None or reach < best[0]:
                best = (reach, name)
        if best is None:
            raise PlanError(f"no free spare {kind}")
        self.used[best[1]] = label
        self.say(f"cell {best[1]} {self.layout.masters[best[1]]} {label}")
        return best[1]

    def connect(self, instance, pin, net):
        self.say(f"connect {instance} {pin} {net}")

    def expect(self, net, comment):
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            self.say(f"expect {net} {name} {pin}  # {comment}")
        else:
            self.say(f"expect {net} - -  # {comment}, driven from outside")

    def near(self, net, point, prefix):
        """The net itself, or a spare buffer's repeat of it where its driver is far from point."""
        source = self.netlist.driver.get(net)
        if source is None:
            return net
        return self.repeat(net, self.layout.at(source[0]), point, prefix)

    def repeat(self, net, start, end, prefix):
        """Spare buffers along a net from start to end so that no stretch exceeds REPEAT_UM."""
        stretches = math.ceil(distance(start, end) / REPEAT_UM)
        current = net
        for step in range(1, stretches):
            fraction = step / stretches
            point = (start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction)
            buffer = self.spare("buf_1", point, f"{prefix} repeater {step}")
            repeated = f"{prefix}_{step}"
            self.say(f"net {repeated}")
            self.connect(buffer, "A", current)
            self.connect(buffer, "X", repeated)
            current = repeated
        return current


# partition: STATUS[9] UNRESOLVED
def plan_part(plan):
    netlist = plan.netlist
    layout = plan.layout
    random_values = random.Random(plan.seed)

    # sources: the configuration unit's command decode
    addresses = [random_values.choice([0, 1, 1, random_values.getrandbits(16), random_values.getrandbits(4),
                                       0x10 | random_values.getrandbits(4), 0x20 | random_values.getrandbits(4)])
                 for _ in range(WIDTH)]
    operations = [random_values.choice([1, 2, 2, 3, 4, random_values.getrandbits(3)]) for _ in range(WIDTH)]
    states = [random_values.choice([0, 0, 1, 2, 3]) for _ in range(WIDTH)]
    fixed = {}
    for bit, value in enumerate(vectors(addresses, 16)):
        fixed[f"u_ring_node.held_fields[{bit}]"] = value
    for bit, value in enumerate(vectors(operations, 3)):
        fixed[f"u_ring_node.cmd_op[{bit}]"] = value
    for bit, value in enumerate(vectors(states, 2)):
        fixed[f"u_cfg.state[{bit}]"] = value
    for net in fixed:
        netlist.flop_of(net)
    simulation = Simulation(netlist, plan.functions, fixed, plan.seed + 1)
    mask = simulation.mask
    command = simulation.value("u_ring_node.cmd_valid")
    idle = vectors([int(state == 0) for state in states], 1)[0]
    reg_read = command & idle & vectors([int(op == 2) for op in operations], 1)[0]
    reg_write = command & idle & vectors([int(op == 1) for op in operations], 1)[0]
    address_ctrl = vectors([int(address == 0) for address in addresses], 1)[0]
    address_status = vectors([int(address == 1) for address in addresses], 1)[0]

    ctrl_flop = netlist.flop_of("u_cfg.ctrl_enable")
    rdata_flop = netlist.flop_of("u_cfg.cmd_rdata[9]")
    roots = [netlist.pins[netlist.flop_of(f"u_cfg.cmd_rdata[{bit}]")]["D"] for bit in range(10)]
    roots.append(netlist.pins[ctrl_flop]["D"])
    cfg_point = layout.at(ctrl_flop)

    write_ctrl = plan.nearest_copy(plan.nets_equal(simulation, reg_write & address_ctrl, roots), cfg_point)
    read_status = plan.nearest_copy(plan.nets_equal(simulation, reg_read & address_status, roots),
                                    layout.at(rdata_flop))
    clear_bit = "u_ring_node.held_fields[17]"
    clear_copies = plan.buffered_copies(clear_bit)
    clear_bit = plan.nearest_copy(clear_copies, cfg_point)
    rdata_d = netlist.pins[rdata_flop]["D"]

    # sources: the result port
    valid = netlist.pins[netlist.driver["out_valid"][0]]["A"]
    flag = netlist.pins[netlist.driver["out_data[63]"][0]]["A"]
    ready_buffers = [name for name, pin in netlist.loads.get("out_ready", [])]
    if len(ready_buffers) != 1:
        raise PlanError(f"out_ready reaches {len(ready_buffers)} cells, expected its input buffer alone")
    ready = [net for pin, net in netlist.pins[ready_buffers[0]].items() if pin in OUTPUT_PINS][0]
    port_point = tuple(sum(axis) / 3 for axis in zip(*[layout.at(netlist.driver[net][0]) for net in (valid, flag, ready)]))

    plan.say("# sources in the 1.0 netlist")
    plan.expect(valid, "out_valid before its output buffer")
    plan.expect(ready, "out_ready after its input buffer")
    plan.expect(flag, "out_data[63], flags[1], before its output buffer")
    plan.expect(write_ctrl, "REG_WRITE to CTRL (address 0x000) being served")
    plan.expect(clear_bit, "command data bit 1, CLEAR_UNRESOLVED")
    plan.expect(read_status, "REG_READ of STATUS (address 0x001) being served")
    plan.expect(rdata_d, f"next read data bit 9, the D input of {rdata_flop}")

    # result port side: a result with flags[1] = 1 is taken
    plan.say()
    plan.say("# unresolved result taken at the result port")
    taken = plan.spare("mux2_1", port_point, "out_valid and out_ready")
    cluster = taken.rsplit("_", 2)[0]
    plan.say("net eco_result_taken")
    plan.connect(taken, "S", valid)
    plan.connect(taken, "A1", ready)
    plan.connect(taken, "X", "eco_result_taken")
    plan.say(f"# {taken} A0 stays on {cluster}_low")
    unresolved_n = plan.spare("nand2_1", layout.at(taken), "result taken and flags[1], inverted")
    plan.say("net eco_unresolved_result_n")
    plan.connect(unresolved_n, "A", "eco_result_taken")
    plan.connect(unresolved_n, "B", flag)
    plan.connect(unresolved_n, "Y", "eco_unresolved_result_n")
    unresolved = plan.spare("inv_1", layout.at(unresolved_n), "unresolved result")
    plan.say("net eco_unresolved_result")
    plan.connect(unresolved, "A", "eco_unresolved_result_n")
    plan.connect(unresolved, "Y", "eco_unresolved_result")

    # register side
    plan.say()
    plan.say("# STATUS[9] register beside the configuration unit")
    flop = plan.spare("sdfrbp_1", cfg_point, "STATUS[9] UNRESOLVED register")
    flop_point = layout.at(flop)
    set_net = plan.repeat("eco_unresolved_result", layout.at(unresolved), flop_point, "eco_unresolved_result")

    clear_n = plan.spare("nand2_1", flop_point, "CLEAR_UNRESOLVED written, inverted")
    write_ctrl = plan.near(write_ctrl, flop_point, "eco_write_ctrl")
    clear_bit = plan.near(clear_bit, flop_point, "eco_clear_bit")
    plan.say("net eco_clear_n")
    plan.connect(clear_n, "A", write_ctrl)
    plan.connect(clear_n, "B", clear_bit)
    plan.connect(clear_n, "Y", "eco_clear_n")
    keep = plan.spare("mux2_1", flop_point, "UNRESOLVED kept unless cleared")
    plan.say("net eco_unresolved")
    plan.say("net eco_unresolved_kept")
    plan.connect(keep, "S", "eco_clear_n")
    plan.connect(keep, "A1", "eco_unresolved")
    plan.connect(keep, "X", "eco_unresolved_kept")
    plan.say(f"# {keep} A0 stays on its cluster's low net")
    next_n = plan.spare("nor2_1", flop_point, "UNRESOLVED next state, inverted")
    plan.say("net eco_unresolved_next_n")
    plan.connect(next_n, "A", set_net)
    plan.connect(next_n, "B", "eco_unresolved_kept")
    plan.connect(next_n, "Y", "eco_unresolved_next_n")
    next_state = plan.spare("inv_1", flop_point, "UNRESOLVED next state")
    plan.say("net eco_unresolved_next")
    plan.connect(next_state, "A", "eco_unresolved_next_n")
    plan.connect(next_state, "Y", "eco_unresolved_next")

    # clock, reset and scan of the new register
    link = scan_neighbour(plan, flop_point, "clk")
    reset = plan.nearest_copy(plan.nets_equal(simulation, simulation.value(netlist.pins[ctrl_flop]["RESET_B"]),
                                              [netlist.pins[ctrl_flop]["RESET_B"]]
                                              + [netlist.pins[netlist.flop_of(f"u_cfg.cmd_rdata[{bit}]")]["RESET_B"]
                                                 for bit in range(10)]), flop_point)
    plan.expect(reset, f"core reset of the configuration unit, as on {ctrl_flop}")
    plan.connect(flop, "D", "eco_unresolved_next")
    plan.connect(flop, "RESET_B", reset)
    connect_scan(plan, flop, link)
    plan.connect(flop, "Q", "eco_unresolved")

    # read path: STATUS[9] into the read data register
    plan.say()
    plan.say("# STATUS[9] on a read of STATUS")
    read = plan.spare("mux2_1", layout.at(rdata_flop), "read data bit 9")
    plan.say("net eco_rdata_9")
    plan.connect(read, "S", read_status)
    plan.connect(read, "A0", rdata_d)
    plan.connect(read, "A1", "eco_unresolved")
    plan.connect(read, "X", "eco_rdata_9")
    plan.connect(rdata_flop, "D", "eco_rdata_9")


def scan_neighbour(plan, point, clock):
    """The nearest scan flop on a leaf of clock whose scan input comes from another flop."""
    netlist = plan.netlist
    best = None
    for name, master in netlist.cells.items():
        if not master.startswith("sg13g2_sdfrbp") or name.startswith("spare_"):
            continue
        pins = netlist.pins[name]
        if not pins.get("CLK", "").endswith(f"_{clock}") or not pins["CLK"].startswith("clknet_leaf"):
            continue
        source = netlist.driver.get(pins.get("SCD", ""))
        if source is None or not netlist.cells[source[0]].startswith("sg13g2_sdfrbp"):
            continue
        if not ungated(netlist, pins["CLK"], clock):
            continue
        reach = distance(plan.layout.at(name), point)
        if best is None or reach < best[0]:
            best = (reach, name)
    if best is None:
        raise PlanError(f"no scan flop on a {clock} leaf")
    return best[1]


def ungated(netlist, net, clock):
    """The clock net reaches the clock port through buffers alone, with no clock gate."""
    for _ in range(64):
        if net == clock:
            return True
        source = netlist.driver.get(net)
        if source is None or not re.match(r"sg13g2_buf_", netlist.cells[source[0]]):
            return False
        net = netlist.pins[source[0]]["A"]
    return False


def connect_scan(plan, flop, link):
    """Stitch flop into a chain just ahead of link, on link's clock leaf and scan enable."""
    pins = plan.netlist.pins[link]
    plan.say(f"# into the scan chain ahead of {link}, on its clock leaf, which reaches the clock port through")
    plan.say(f"# buffers alone")
    plan.expect(pins["CLK"], f"clock leaf of {link}")
    plan.expect(pins["SCE"], f"scan enable of {link}")
    plan.expect(pins["SCD"], f"scan data into {link}")
    plan.connect(flop, "CLK", pins["CLK"])
    plan.connect(flop, "SCE", pins["SCE"])
    plan.connect(flop, "SCD", pins["SCD"])
    plan.connect(link, "SCD", "eco_unresolved")


# top: ID revision byte 0x01 -> 0x02
def plan_top(plan):
    netlist = plan.netlist
    layout = plan.layout
    random_values = random.Random(plan.seed)
    addresses = [random_values.choice([0, 0, 1, 1, random_values.getrandbits(16), random_values.getrandbits(4)])
                 for _ in range(WIDTH)]
    operations = [random_values.choice([1, 2, 2, 2, 3, 4, random_values.getrandbits(3)]) for _ in range(WIDTH)]
    fixed = {}
    for bit, value in enumerate(vectors(addresses, 16)):
        fixed[f"u_node.held_fields[{bit}]"] = value
    for bit, value in enumerate(vectors(operations, 3)):
        fixed[f"u_node.cmd_op[{bit}]"] = value
    for net in fixed:
        netlist.flop_of(net)
    simulation = Simulation(netlist, plan.functions, fixed, plan.seed + 1)
    mask = simulation.mask
    taken = simulation.value("u_node.cmd_valid") & ~simulation.value("u_regs.cmd_done") & mask
    read_id = taken & vectors([int(a == 0 and o == 2) for a, o in zip(addresses, operations)], 1)[0]

    flop_0 = netlist.flop_of("u_regs.cmd_rdata[0]")
    flop_1 = netlist.flop_of("u_regs.cmd_rdata[1]")
    roots = [netlist.pins[netlist.flop_of(f"u_regs.cmd_rdata[{bit}]")]["D"] for bit in range(32)]
    point = tuple(sum(axis) / 2 for axis in zip(layout.at(flop_0), layout.at(flop_1)))
    id_read = plan.nearest_copy(plan.nets_equal(simulation, read_id, roots), point)
    d_0 = netlist.pins[flop_0]["D"]
    d_1 = netlist.pins[flop_1]["D"]

    plan.say("# sources in the 1.0 netlist")
    plan.expect(id_read, "REG_READ of ID (address 0x000) being taken")
    plan.expect(d_0, f"next read data bit 0, the D input of {flop_0}")
    plan.expect(d_1, f"next read data bit 1, the D input of {flop_1}")
    plan.say()
    plan.say("# ID bit 0 reads 0: the cluster's tie-low takes bit 0 while ID is read")
    low = plan.spare("mux2_1", point, "read data bit 0, ID bit 0 low")
    cluster = low.rsplit("_", 2)[0]
    plan.say("net eco_rdata_0")
    plan.connect(low, "S", id_read)
    plan.connect(low, "A0", d_0)
    plan.say(f"# {low} A1 stays on {cluster}_low, the net of {cluster}_tie")
    plan.connect(low, "X", "eco_rdata_0")
    plan.connect(flop_0, "D", "eco_rdata_0")
    plan.say()
    plan.say("# ID bit 1 reads 1: bit 1 is forced high while ID is read")
    high_n = plan.spare("nor2_1", layout.at(low), "read data bit 1 or ID read, inverted")
    plan.say("net eco_rdata_1_n")
    plan.connect(high_n, "A", d_1)
    plan.connect(high_n, "B", id_read)
    plan.connect(high_n, "Y", "eco_rdata_1_n")
    high = plan.spare("inv_1", layout.at(high_n), "read data bit 1, ID bit 1 high")
    plan.say("net eco_rdata_1")
    plan.connect(high, "A", "eco_rdata_1_n")
    plan.connect(high, "Y", "eco_rdata_1")
    plan.connect(flop_1, "D", "eco_rdata_1")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["psf_part", "psf_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        layout = Layout(args.def_file)
        plan = Plan(args.level, netlist, layout, liberty_functions(args.liberty), args.seed)
        plan.say(f"# generated-by: scripts/eco_plan.py {args.level} from the release 1.0 netlist and DEF of the level")
        plan.say("# Revision B change list, applied by flow/eco_apply.tcl. Lines:")
        plan.say("#   cell INSTANCE MASTER FUNCTION   a spare cell that the change uses")
        plan.say("#   expect NET INSTANCE PIN         a 1.0 net and its driver, checked before any change")
        plan.say("#   net NAME                        a new net")
        plan.say("#   connect INSTANCE PIN NET        the pin leaves its old net and joins NET")
        plan.say()
        if args.level == "psf_part":
            plan_part(plan)
        else:
            plan_top(plan)
    except PlanError as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text("\n".join(plan.lines) + "\n")
    print(f"eco_plan: {args.level}: {len(plan.used)} spare cells in "
          f"{len({name.rsplit('_', 2)[0] for name in plan.used})} clusters, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
