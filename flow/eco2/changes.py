#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changes.py : ECO 2 change list on the spares of release 1.3
# ----------------------------------------------------------------------------
import argparse
import itertools
import sys

from netlist import Netlist

# ============================================================================
# Spares and the gates they can serve
# ============================================================================
# Pins of a spare for each gate it can stand in for. An input that is not
# named stays on the cluster's tie-low net, so an AOI22 with B1 and B2 low
# is a NAND2 of A1 and A2. A paired input joins two pins to one net.
SERVES = {
    "NAND2": [
        ("nand2", {"A": 0, "B": 1}, 0.0),
        ("oai22", {"A1": 0, "B1": 1}, 0.5),
        ("aoi22", {"A1": 0, "A2": 1}, 0.5),
    ],
    "NOR2": [
        ("nor2", {"A": 0, "B": 1}, 0.0),
        ("aoi22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, 0.5),
        ("oai22", {"A1": 0, "B1": 0, "A2": 1, "B2": 1}, 0.5),
    ],
    "INV": [
        ("inv", {"A": 0}, 0.0),
    ],
}

FUNCTIONS = {
    "NAND2": lambda a, b: 1 - (a & b),
    "NOR2": lambda a, b: 1 - (a | b),
    "INV": lambda a: 1 - a,
}


class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {}
        for name, (master, pins) in netlist.cells.items():
            if not name.startswith("spare_") or name.endswith("_tie"):
                continue
            cluster, kind = name.split("_")[1:3]
            tie = f"spare_{cluster}_low"
            inputs = [pin for pin in pins if pin not in ("Y", "QN", "CLK")]
            if kind != "flop" and any(pins[pin] != tie for pin in inputs):
                sys.exit(f"spare {name} has an input off its tie net {tie}")
            if "Y" in pins and pins["Y"]:
                sys.exit(f"spare {name} drives {pins['Y']}")
            self.free[name] = (kind, netlist.place(name), tie)

    def take(self, function, point):
        best = None
        for name, (kind, (x, y), tie) in self.free.items():
            for serve_kind, pins, penalty in SERVES[function]:
                if kind != serve_kind:
                    continue
                cost = abs(x - point[0]) + abs(y - point[1]) + penalty
                if best is None or cost < best[0]:
                    best = (cost, name, pins)
        if best is None:
            sys.exit(f"no free spare left for a {function}")
        kind, place, tie = self.free.pop(best[1])
        return best[1], best[2], place, tie

    def give_back(self, name, record):
        self.free[name] = record


# ============================================================================
# Gates of the change
# ============================================================================
class Change:
    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = []
        self.rewires = []

    def gate(self, function, inputs, output):
        self.gates.append({"function": function, "inputs": inputs, "output": output})
        return output

    def rewire(self, cell, pin, new_net):
        old_net = self.netlist.pin(cell, pin)
        self.rewires.append((cell, pin, old_net, new_net))

    # Places of the cells on a net other than the gate itself, as the
    # attraction of a gate's spare
    def anchors(self, net, placed, skip):
        points = []
        for name, pin in self.netlist.drivers.get(net, []) + self.netlist.loads.get(net, []):
            if name != skip and name in self.netlist.places:
                points.append(self.netlist.place(name))
        for gate in self.gates:
            if gate is skip or "spare" not in gate:
                continue
            if gate["output"] == net or net in gate["inputs"]:
                points.append(gate["place"])
        for cell, pin, old_net, new_net in self.rewires:
            if new_net == net:
                points.append(self.netlist.place(cell))
        return points

    def target(self, gate):
        points = []
        for net in gate["inputs"] + [gate["output"]]:
            points += self.anchors(net, None, gate)
        if not points:
            sys.exit(f"gate {gate['output']} has nothing placed around it")
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # Nearest spares, level by level, then two passes that move each gate
    # to the nearest free spare of the place its neighbours give
    def map_onto(self, spares):
        for gate in self.gates:
            gate["spare"], gate["pins"], gate["place"], gate["tie"] = spares.take(gate["function"], self.target(gate))
        for _ in range(2):
            for gate in self.gates:
                name = gate["spare"]
                spares.give_back(name, (name.split("_")[2], gate["place"], gate["tie"]))
                gate["spare"], gate["pins"], gate["place"], gate["tie"] = spares.take(gate["function"], self.target(gate))

    def rows(self):
        rows = []
        for gate in self.gates:
            spare = gate["spare"]
            master = self.netlist.master(spare)
            label = gate["function"]
            for pin, index in sorted(gate["pins"].items()):
                rows.append((spare, master, label, pin, gate["tie"], gate["inputs"][index]))
            rows.append((spare, master, label, "Y", "-", gate["output"]))
        for cell, pin, old_net, new_net in self.rewires:
            rows.append((cell, self.netlist.master(cell), "rewired", pin, old_net, new_net))
        return rows


# ============================================================================
# Lane: output register loads -32767 where a part of the sum is -32768
# ============================================================================
# The output register's input is NOR2(QN of the sum register, not enable)
# for every bit. Bit 0 of a part takes X = NOR2(r0, detect) in place of the
# QN of r0, where detect = r15 and not r14..r1, built on the QN nets
# q = not r as a tree of NAND2 and NOR2.
def lane_change(netlist, check):
    change = Change(netlist)
    for part, low in (("q", 0), ("i", 16)):
        q = []
        for bit in range(16):
            flop = f"u_sum.saturated[{low + bit}]$_DFF_P_"
            if not netlist.master(flop).startswith("SDFH"):
                sys.exit(f"{flop} is {netlist.master(flop)}, not a scan flop")
            q.append(netlist.pin(flop, "QN"))
        keep = output_gate(netlist, low, q[0])

        pairs = [change.gate("NAND2", [q[2 * k - 1], q[2 * k]], f"eco2_{part}_pair{k}") for k in range(1, 8)]
        lows = [change.gate("NOR2", [q[15], pairs[0]], f"eco2_{part}_low1")]
        lows += [change.gate("NOR2", [pairs[2 * k - 1], pairs[2 * k]], f"eco2_{part}_low{k + 1}") for k in range(1, 4)]
        halves = [change.gate("NAND2", [lows[0], lows[1]], f"eco2_{part}_half1"),
                  change.gate("NAND2", [lows[2], lows[3]], f"eco2_{part}_half2")]
        detect = change.gate("NOR2", halves, f"eco2_{part}_detect")
        bit0 = change.gate("INV", [q[0]], f"eco2_{part}_bit0")
        keep_net = change.gate("NOR2", [bit0, detect], f"eco2_{part}_keep0")
        change.rewire(keep, "A", keep_net)

        if check:
            check_lane_part(change, part, q)
    return change


def output_gate(netlist, bit, qn):
    flop = f"tx_out_iq[{bit}]$_SDFF_PP0_"
    net = netlist.pin(flop, "D")
    while True:
        name, pin = netlist.driver(net)
        if not netlist.master(name).startswith("BUF"):
            break
        net = netlist.pin(name, "A")
    if not netlist.master(name).startswith("NOR2") or netlist.pin(name, "A") != qn:
        sys.exit(f"the input of {flop} is not NOR2({qn}, not enable) but {netlist.master(name)} {name}")
    return name


# Every value of a part: the new input of bit 0 equals r0 or r == 0x8000
def check_lane_part(change, part, q):
    gates = [gate for gate in change.gates if gate["output"].startswith(f"eco2_{part}_")]
    for value in range(1 << 16):
        nets = {q[bit]: 1 - ((value >> bit) & 1) for bit in range(16)}
        for gate in gates:
            nets[gate["output"]] = FUNCTIONS[gate["function"]](*[nets[net] for net in gate["inputs"]])
        expected = 1 - ((value & 1) | (value == 0x8000))
        if nets[f"eco2_{part}_keep0"] != expected:
            sys.exit(f"part {part}: the change gives the wrong bit 0 for 0x{value:04x}")


# ============================================================================
# Top: full scale at -32767, VERSION 0x03
# ============================================================================
# In each count's detect, bit 0 of a part and its complement meet in one
# AO33 or OA33 beside the part's sign. The group that matches the negative
# full scale (AO33: the group with the sign; OA33: the group with its
# complement) takes bit 0 in place of its complement, or the complement in
# place of bit 0.
def top_change(netlist):
    change = Change(netlist)
    for lane in range(4):
        flop = f"u_clip_flag{lane}.full_held$_DFF_P_"
        lane_cell = f"u_lane{lane}"
        bits = {bit: netlist.copies(netlist.pin(lane_cell, f"tx_out_iq[{bit}]")) for bit in range(32)}
        stops = set(itertools.chain.from_iterable(same | inverted for same, inverted in bits.values()))
        cone = netlist.cone(netlist.pin(flop, "D"), stops)
        for low in (0, 16):
            flag_bit0(change, netlist, cone, bits[low], bits[low + 15], f"lane {lane} bit {low}")

    # VERSION bit 8 joins bit 9's ID read term
    hrdata8 = "u_ahb_regs.u_front.ahb_hrdata[8]$_SDFFE_PP0P_"
    hrdata9 = "u_ahb_regs.u_front.ahb_hrdata[9]$_SDFFE_PP0P_"
    next9, _ = netlist.driver(netlist.pin(hrdata9, "D"))
    if not netlist.master(next9).startswith("AO221"):
        sys.exit(f"the input of {hrdata9} is {netlist.master(next9)}, not an AO221")
    id_read = netlist.pin(next9, "C")
    id_loads = sorted(netlist.loads[id_read])
    if len(id_loads) != 5:
        sys.exit(f"the ID read term {id_read} has {len(id_loads)} loads, not the 5 ID bits that are one")
    old_next8 = netlist.pin(hrdata8, "D")
    either = change.gate("NOR2", [old_next8, id_read], "eco2_version_low")
    next8 = change.gate("INV", [either], "eco2_version_bit")
    change.rewire(hrdata8, "D", next8)
    return change


def flag_bit0(change, netlist, cone, bit0, sign, where):
    same, inverted = bit0
    sign_same, sign_inverted = sign
    found = []
    for name, master in cone.items():
        pins = netlist.cells[name][1]
        if any(net in same or net in inverted for net in pins.values()):
            found.append((name, master, pins))
    if len(found) != 1:
        sys.exit(f"{where}: bit 0 reaches {len(found)} gates of the detect, not one")
    name, master, pins = found[0]
    groups = {group: {pin: net for pin, net in pins.items() if pin.startswith(group)} for group in ("A", "B")}
    if not master.startswith(("AO33", "OA33")):
        sys.exit(f"{where}: bit 0 meets the sign in {master} {name}, which the change does not cover")
    negative = None
    for group, group_pins in groups.items():
        nets = set(group_pins.values())
        has_sign = bool(nets & sign_same)
        has_complement = bool(nets & sign_inverted)
        if has_sign == has_complement:
            sys.exit(f"{where}: group {group} of {name} holds the sign in both or neither polarity")
        if (master.startswith("AO33") and has_sign) or (master.startswith("OA33") and has_complement):
            negative = group
    other = "B" if negative == "A" else "A"
    source = [net for net in groups[other].values() if net in same or net in inverted]
    target = [pin for pin, net in groups[negative].items() if net in same or net in inverted]
    if len(source) != 1 or len(target) != 1:
        sys.exit(f"{where}: {name} does not hold bit 0 once in each group")
    change.rewire(name, target[0], source[0])


# ============================================================================
# Change list
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.def_file)
    if arguments.level == "lane":
        change = lane_change(netlist, check=True)
    else:
        change = top_change(netlist)
    if change.gates:
        change.map_onto(Spares(netlist))

    with open(arguments.output, "w") as handle:
        handle.write(f"# ECO 2 change list of the {arguments.level}, written by flow/eco2/changes.py\n")
        handle.write("# from the final netlist and DEF of release 1.3; one row per reconnected pin\n")
        handle.write("instance\tmaster\tfunction\tpin\told_net\tnew_net\n")
        for row in change.rows():
            handle.write("\t".join(row) + "\n")
    spares = sorted({gate["spare"] for gate in change.gates})
    clusters = sorted({name.split("_")[1] for name in spares})
    print(f"{arguments.level}: {len(change.gates)} spare gates in {len(clusters)} clusters, {len(change.rewires)} rewired pins")


if __name__ == "__main__":
    main()
