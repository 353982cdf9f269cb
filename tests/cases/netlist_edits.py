#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_edits.py : deliberate test inputs for the netlist simulations
# ----------------------------------------------------------------------------
# expect FAIL chain 2
# expect FAIL tx_out2_iq
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

STATEMENT = re.compile(r"[^;]*;", re.S)
FLOP      = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    return match.group(1).strip() if match else None


def set_pin(statement, pin, net):
    if net.startswith("\\"):
        net += " "
    return re.sub(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^()\s]+)\s*\)",
                  lambda match: match.group(1) + net + ")", statement, count=1)


def stitch(text, chains, first_port):
    statements = STATEMENT.findall(text)
    tail = text[sum(len(statement) for statement in statements):]
    flops = [index for index, statement in enumerate(statements) if FLOP.match(statement)]
    if not flops:
        raise SystemExit("no scan flops to stitch")
    size = -(-len(flops) // chains)
    for chain in range(chains):
        members = flops[chain * size:(chain + 1) * size]
        source = f"scan_in[{first_port + chain}]"
        for index in members:
            statements[index] = set_pin(statements[index], "SI", source)
            source = pin_net(statements[index], "QN")
        port = re.escape(f"scan_out[{first_port + chain}]")
        for index, statement in enumerate(statements):
            if re.search(r"\.Y\s*\(\s*" + port + r"\s*\)", statement):
                statements[index] = set_pin(statement, "A", source)
                break
        else:
            raise SystemExit(f"no buffer drives scan_out[{first_port + chain}]")
    return "".join(statements) + tail


def cut(text, netlist, top, chains, chain, lane_netlist):
    sub_chains = {}
    lane_ports = {}
    if lane_netlist:
        lane = scan_chains.read_netlist(lane_netlist)["dpd_lane"]
        sub_chains["dpd_lane"] = scan_chains.trace_module(lane, 6, {}, {})
        lane_ports["dpd_lane"] = lane.ports
    module = scan_chains.read_netlist(netlist)[top]
    traced = scan_chains.trace_module(module, chains, sub_chains, lane_ports)[chain]
    own = [flop for flop in traced.flops if "/chain" not in flop]
    victim = own[len(own) // 2]
    statements = STATEMENT.findall(text)
    tail = text[sum(len(statement) for statement in statements):]
    for index, statement in enumerate(statements):
        match = FLOP.match(statement)
        if match and scan_chains.unescape(match.group(1)) == victim:
            statements[index] = set_pin(statement, "SI", "1'b0")
            print(f"chain {chain}: SI of {victim} tied low")
            return "".join(statements) + tail
    raise SystemExit(f"flop {victim} not found")


def unreset(text, lane):
    pattern = re.compile(r"(\bdpd_lane\s+u_lane" + str(lane) + r"\s*\(.*?\.rst_lane_n\s*\()([^()]*)(\))", re.S)
    result, count = pattern.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"no rst_lane_n pin on u_lane{lane}")
    print(f"u_lane{lane}: rst_lane_n tied high")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["stitch", "cut", "unreset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="dpd_lane")
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--first-port", type=int, default=0)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--lane", type=int, default=2)
    parser.add_argument("--lane-netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "stitch":
        result = stitch(text, arguments.chains, arguments.first_port)
    elif arguments.mode == "unreset":
        result = unreset(text, arguments.lane)
    else:
        result = cut(text, arguments.netlist, arguments.top, arguments.chains, arguments.chain,
                     arguments.lane_netlist)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
