# ----------------------------------------------------------------------------
# netlist.py : gate-level netlist and placement reader for ECO 2
# ----------------------------------------------------------------------------
import re

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}


class Netlist:
    def __init__(self, verilog, def_file):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.places = {}
        self._read_verilog(verilog)
        self._read_def(def_file)

    def _read_verilog(self, path):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.strip().lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins, re.S):
                # a bus pin of a macro, most significant bit first
                if net.startswith("{"):
                    nets = [part.strip().lstrip("\\").strip() for part in net.strip("{}").split(",")]
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", part) for index, part in enumerate(nets)]
                else:
                    bits = [(pin, net.lstrip("\\").strip())]
                for bit, bit_net in bits:
                    connections[bit] = bit_net
                    if not bit_net:
                        continue
                    if bit in OUTPUT_PINS or self._macro_output(master, pin):
                        self.drivers.setdefault(bit_net, []).append((name, bit))
                    else:
                        self.loads.setdefault(bit_net, []).append((name, bit))
            self.cells[name] = (master, connections)
        if not self.cells:
            raise SystemExit(f"no cells read from {path}")

    def _read_def(self, path):
        inside = False
        component = re.compile(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    match = component.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.places[name] = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
        if not self.places:
            raise SystemExit(f"no placed components read from {path}")

    # Outputs of the lane macro at the top
    @staticmethod
    def _macro_output(master, pin):
        return master == "dpd_lane" and pin in ("tx_out_iq", "tap_iq", "coef_armed", "coef_bank", "scan_out")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise SystemExit(f"net {net} has {len(found)} drivers")
        return found[0]

    def place(self, name):
        if name not in self.places:
            raise SystemExit(f"cell {name} has no place in the DEF")
        return self.places[name]

    # Nets that carry the same value as net through buffers, and those that
    # carry its complement through one inverter
    def copies(self, net):
        same = {net}
        todo = [net]
        while todo:
            current = todo.pop()
            for name, pin in self.loads.get(current, []):
                if self.master(name).startswith("BUF") and pin == "A":
                    out = self.pin(name, "Y")
                    if out not in same:
                        same.add(out)
                        todo.append(out)
        inverted = set()
        for current in same:
            for name, pin in self.loads.get(current, []):
                if self.master(name).startswith("INV") and pin == "A":
                    inverted.add(self.pin(name, "Y"))
        return same, inverted

    # Fan-in cone of a net back to stop nets, as {cell: master}
    def cone(self, net, stops):
        cells = {}
        todo = [net]
        while todo:
            current = todo.pop()
            if current in stops:
                continue
            found = self.drivers.get(current, [])
            if not found:
                continue
            name, pin = found[0]
            master = self.master(name)
            if name in cells or "DFF" in master or master.startswith(("SDF", "DHL", "DLL")):
                continue
            cells[name] = master
            for input_pin, input_net in self.cells[name][1].items():
                if input_pin not in OUTPUT_PINS:
                    todo.append(input_net)
        return cells
