#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : trace scan chains through a netlist, give lengths
# ----------------------------------------------------------------------------
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H", "rd_out"}
SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP  = re.compile(r"^DFF[HL]Q")
BUFFER      = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER    = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
LATCH       = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
TIE         = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#]")


class ChainError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================
class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.aliases   = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        return (msb, lsb), position + 5
    return None, position


def bits_of(module, name, select):
    if select is None:
        span = module.widths.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
    if len(select) == 1:
        return [f"{name}[{select[0]}]"]
    step = -1 if select[0] >= select[1] else 1
    return [f"{name}[{index}]" for index in range(select[0], select[1] + step, step)]


def parse_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'", 1)
        digits = value.lstrip("sS")[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
        if re.search(r"[xXzZ]", digits):
            return [f"const:{token}"] * int(width), position + 1
        number = int(digits, base)
        return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = unescape(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            select = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        else:
            select = (int(tokens[position + 1]),)
            position += 3
        return bits_of(module, name, select), position
    return bits_of(module, name, None), position


def parse_statement(module, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        span, position = parse_range(tokens, 1)
        for token in tokens[position:]:
            if token == ",":
                continue
            name = unescape(token)
            if span is not None:
                module.widths[name] = span
            if head != "wire":
                module.ports[name] = head
        return
    if head == "assign":
        equals = tokens.index("=")
        left, _ = parse_expression(module, tokens, 1)
        right, _ = parse_expression(module, tokens, equals + 1)
        module.aliases.extend(zip(left, right))
        return
    cell = head
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = unescape(tokens[position])
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ChainError(f"instance {name} ({cell}): ports by order are not read")
        pin = unescape(tokens[position + 1])
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
            continue
        bits, position = parse_expression(module, tokens, position)
        pins[pin] = bits
        position += 1
    module.instances.append((cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(unescape(match.group(1)))
        body = match.group(2)
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                parse_statement(module, tokens)
        modules[module.name] = module
    if not modules:
        raise ChainError(f"{path}: no module found")
    return modules


# ============================================================================
# Chain trace
# ============================================================================
class Chain:
    def __init__(self, index):
        self.index      = index
        self.flops      = []
        self.length     = 0
        self.inversions = 0
        self.latches    = 0
        self.source     = None


def find_drivers(module, lane_ports):
    drivers = {}
    for cell, name, pins in module.instances:
        outputs = lane_ports.get(cell)
        for pin, bits in pins.items():
            is_output = (outputs is not None and outputs.get(pin) == "output") or \
                        (outputs is None and pin in OUTPUT_PINS)
            if not is_output:
                continue
            for offset, bit in enumerate(bits):
                if bit in drivers:
                    raise ChainError(f"net {bit} has two drivers: {drivers[bit][1]} and {name}")
                drivers[bit] = (cell, name, pin, offset, pins)
    for left, right in module.aliases:
        drivers[left] = ("assign", f"assign {left}", "Y", 0, {"A": [right]})
    return drivers


def trace_chain(module, drivers, index, sub_chains):
    chain = Chain(index)
    bit = f"scan_out[{index}]"
    seen = set()
    while True:
        if bit in seen:
            raise ChainError(f"chain {index} loops at net {bit}")
        seen.add(bit)
        port = bit.split("[")[0]
        if module.ports.get(port) == "input":
            if port != "scan_in":
                raise ChainError(f"chain {index} starts at input {bit}, not at scan_in")
            chain.source = int(bit.split("[")[1].rstrip("]"))
            if chain.source != index:
                raise ChainError(f"chain {index} starts at scan_in[{chain.source}], expected scan_in[{index}]")
            chain.flops.reverse()
            return chain
        if bit.startswith("const:"):
            raise ChainError(f"chain {index} ends on a constant after {chain.length} flops")
        driver = drivers.get(bit)
        if driver is None:
            raise ChainError(f"chain {index}: net {bit} has no driver after {chain.length} flops")
        cell, name, pin, offset, pins = driver
        if SCAN_FLOP.match(cell):
            chain.flops.append(name)
            chain.length += 1
            chain.inversions += pin == "QN"
            bit = pins["SI"][0]
        elif cell == "assign" or BUFFER.match(cell):
            bit = pins["A"][0]
        elif INVERTER.match(cell):
            chain.inversions += 1
            bit = pins["A"][0]
        elif LATCH.match(cell):
            chain.latches += 1
            bit = pins["D"][0]
        elif TIE.match(cell):
            raise ChainError(f"chain {index} is tied by {name} ({cell}) after {chain.length} flops")
        elif cell in sub_chains and pin == "scan_out":
            width = len(pins["scan_out"])
            inner = sub_chains[cell][width - 1 - offset]
            chain.flops.append(f"{name}/chain{inner.index}")
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.latches += inner.latches
            bit = pins["scan_in"][width - 1 - inner.source]
        else:
            raise ChainError(f"chain {index} passes through {name} ({cell}) pin {pin}")


# Spare flops have SI, SE and D tied and stand in no chain; the spare report
# checks them.
def trace_module(module, count, sub_chains, lane_ports):
    flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell) and not name.startswith("spare_")]
    plain = [name for cell, name, pins in module.instances if PLAIN_FLOP.match(cell)]
    if not flops:
        raise ChainError(f"{module.name}: chains not stitched, no scan flops ({len(plain)} plain flops)")
    drivers = find_drivers(module, lane_ports)
    tie_cells = {name: cell for cell, name, pins in module.instances if TIE.match(cell)}
    si_ties = 0
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell) and not name.startswith("spare_"):
            driver = drivers.get(pins["SI"][0])
            if driver is not None and driver[1] in tie_cells:
                si_ties += 1
    if si_ties == len(flops):
        raise ChainError(f"{module.name}: chains not stitched, every SI of {len(flops)} scan flops is tied low")
    chains = []
    failures = []
    for index in range(count):
        try:
            chains.append(trace_chain(module, drivers, index, sub_chains))
        except ChainError as error:
            failures.append(str(error))
    if failures:
        raise ChainError(f"{module.name}: " + f"\n{module.name}: ".join(failures))
    in_chains = {flop for chain in chains for flop in chain.flops}
    orphans = [flop for flop in flops if flop not in in_chains]
    if orphans:
        raise ChainError(f"{module.name}: {len(orphans)} scan flops in no chain, first {orphans[0]}")
    if plain:
        raise ChainError(f"{module.name}: {len(plain)} plain flops left, first {plain[0]}")
    return chains


# ============================================================================
# Chain order files
# ============================================================================
def read_order(path, count):
    order = {index: {"flops": [], "inverted": None} for index in range(count)}
    row = re.compile(r"(\d+)\s+(\d+|end)\s+(\S+)\s+(\S+)\s+(\S+)\s+([01])")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = row.fullmatch(text)
            if not match:
                raise ChainError(f"{path}:{number}: line not read: {text}")
            chain = int(match.group(1))
            if chain not in order:
                raise ChainError(f"{path}:{number}: chain {chain} is out of range 0 to {count - 1}")
            name = match.group(3).replace("\\[", "[").replace("\\]", "]")
            if match.group(2) == "end":
                order[chain]["inverted"] = int(match.group(6))
            elif SCAN_FLOP.match(match.group(4)):
                order[chain]["flops"].append((int(match.group(2)), name))
    for chain in order.values():
        chain["flops"] = [name for place, name in sorted(chain["flops"])]
        if chain["inverted"] is None:
            raise ChainError(f"{path}: a chain has no end row")
    return order


def compare_order(chains, order, path, offset):
    failures = []
    for chain in chains[offset:offset + len(order)]:
        listed = order[chain.index - offset]["flops"]
        own = [flop for flop in chain.flops if "/chain" not in flop]
        if len(listed) != len(own):
            failures.append(f"chain {chain.index}: {len(listed)} flops in {path}, {len(own)} traced")
        elif listed != own:
            first = next(i for i, (a, b) in enumerate(zip(listed, own)) if a != b)
            failures.append(f"chain {chain.index}: place {first} is {listed[first]} in {path}, {own[first]} traced")
        if order[chain.index - offset]["inverted"] != chain.inversions % 2:
            failures.append(f"chain {chain.index}: inverted {order[chain.index - offset]['inverted']} in {path}, "
                            f"{chain.inversions % 2} traced")
    if failures:
        raise ChainError("\n".join(failures))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains", type=int, default=6)
    parser.add_argument("--order")
    parser.add_argument("--order-first", type=int, default=0)
    parser.add_argument("--lane-order")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        sub_chains = {}
        lane_ports = {}
        if arguments.lane_netlist:
            lane = read_netlist(arguments.lane_netlist)["dpd_lane"]
            lane_chains = trace_module(lane, arguments.lane_chains, {}, {})
            if arguments.lane_order:
                compare_order(lane_chains, read_order(arguments.lane_order, arguments.lane_chains),
                              arguments.lane_order, 0)
            sub_chains["dpd_lane"] = lane_chains
            lane_ports["dpd_lane"] = lane.ports
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError(f"{arguments.netlist}: no module {arguments.top}")
        chains = trace_module(modules[arguments.top], arguments.chains, sub_chains, lane_ports)
        if arguments.order:
            own_chains = arguments.chains - arguments.order_first
            compare_order(chains, read_order(arguments.order, own_chains), arguments.order, arguments.order_first)
            source = f"chain order file {arguments.order}, checked against the trace"
        else:
            source = "flops counted along each chain traced in the netlist"
    except ChainError as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        with open(arguments.report, "w") as handle:
            handle.write("".join(f"FAIL {line}\n" for line in str(error).splitlines()))
        return 1

    lines.append(f"netlist  {arguments.netlist}")
    lines.append(f"lengths  {source}")
    lines.append(f"{'chain':>5}  {'length':>6}  {'inverting':>9}  {'latches':>7}  first flop")
    for chain in chains:
        lines.append(f"{chain.index:>5}  {chain.length:>6}  {chain.inversions % 2:>9}  {chain.latches:>7}  {chain.flops[0]}")
    lengths = [chain.length for chain in chains]
    lines.append(f"total {sum(lengths)} flops, shortest {min(lengths)}, longest {max(lengths)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    plusargs = [f"+chains={arguments.chains}"]
    plusargs += [f"+length{chain.index}={chain.length}" for chain in chains]
    plusargs += [f"+inverting{chain.index}={chain.inversions % 2}" for chain in chains]
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
