import argparse
import re
import sys
from collections import defaultdict

BUFFER_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUS_BIT = re.compile(r"^(.*?)\s*\[(\d+)\]$")


def fail(message):
    print(f"SCAN CHAINS FAIL {message}")
    sys.exit(1)


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_items(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


# NETLIST READING
def read_module(path, name):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {found.group(1): found.start() for found in re.finditer(r"^\s*module\s+(\S+)\s*\(", text, re.M)}
    if name is None:
        name = list(modules)[-1]
    if name not in modules:
        fail(f"module {name} not in {path}")
    body = text[modules[name]:]
    body = body[:re.search(r"^\s*endmodule", body, re.M).start()]

    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports[strip_name(port)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[strip_name(left)] = strip_name(right)

    instances = {}
    statement = re.compile(r"^\s*(?!module|input|output|inout|wire|assign|reg)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+(?:\s*\[\d+\])?|[^()\s]+)?\s*\)")
    for master, instance, connections in statement.findall(body):
        pins = {}
        for pin_name, net in pin.findall(connections):
            if net:
                pins[pin_name] = net
        instances[strip_name(instance)] = (master, pins)
    return name, ports, aliases, instances


class Netlist:
    def __init__(self, path, module, blocks):
        self.module, self.ports, aliases, self.instances = read_module(path, module)
        self.blocks = blocks
        self.parent = {}
        for left, right in aliases.items():
            self.join(left, right)
        self.loads = defaultdict(list)
        self.pin_nets = {}
        self.on_chain = set()
        for instance, (master, pins) in self.instances.items():
            for pin_name, net in pins.items():
                items = split_items(net)
                for position, item in enumerate(items):
                    bit = f"{pin_name}[{len(items) - 1 - position}]" if len(items) > 1 else pin_name
                    key = self.net(item)
                    self.loads[key].append((instance, bit))
                    self.pin_nets[(instance, bit)] = key

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, text):
        text = strip_name(text)
        found = BUS_BIT.match(text)
        if found:
            text = f"{strip_name(found.group(1))}[{found.group(2)}]"
        return self.find(text)

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    # Every scan input reached from a net, through buffers and inverters
    def reach(self, net, inverted, seen, end):
        found = [("end", None, inverted)] if net == end else []
        for instance, pin_name in self.loads.get(net, []):
            master = self.instances[instance][0]
            pins = self.instances[instance][1]
            if pin_name == "SI":
                found.append(("flop", instance, inverted))
            elif master in self.blocks and BUS_BIT.match(pin_name) and pin_name.startswith("scan_in"):
                found.append(("block", (instance, int(BUS_BIT.match(pin_name).group(2))), inverted))
            elif pin_name == "A" and (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and "Y" in pins:
                if instance in seen:
                    continue
                seen.add(instance)
                found += self.reach(self.net(pins["Y"]), inverted ^ bool(INVERTER_CELL.match(master)), seen, end)
        return found

    def trace(self, chain, scan_in, scan_out):
        net = self.net(scan_in)
        end = self.net(scan_out)
        flops = 0
        inverted = False
        visited = set()
        segments = []
        while True:
            found = self.reach(net, inverted, set(), end)
            if len(found) != 1:
                fail(f"chain {chain}: net {net} after {flops} flops reaches {len(found)} scan inputs or outputs")
            kind, step, inverted = found[0]
            if kind == "end":
                return flops, inverted, segments
            if step in visited:
                fail(f"chain {chain}: loop at {step}")
            visited.add(step)
            if kind == "flop":
                master, pins = self.instances[step]
                output = "QN" if "QN" in pins else "Q"
                inverted ^= output == "QN"
                flops += 1
                net = self.net(pins[output])
            else:
                instance, index = step
                table = self.blocks[self.instances[instance][0]]
                if index not in table:
                    fail(f"chain {chain}: {instance} chain {index} is not in its chain table")
                length, block_inverted = table[index]
                flops += length
                inverted ^= block_inverted
                segments.append(f"{instance}:{index}")
                net = self.pin_nets.get((instance, f"scan_out[{index}]"))
                if net is None:
                    fail(f"chain {chain}: {instance} scan_out[{index}] is open")
            self.on_chain.add(step)


def read_blocks(entries):
    blocks = {}
    for entry in entries:
        module, path = entry.split("=", 1)
        table = {}
        for line in open(path):
            words = line.split()
            if len(words) == 3 and words[0].isdigit():
                table[int(words[0])] = (int(words[1]), words[2] == "1")
        blocks[module] = table
    return blocks


# WRAPPER
# The netlist's other inputs are held unknown, so a chain that depends on
# functional logic shows up as an unknown scan output.
def write_wrapper(netlist, path, clock, enable, chains):
    lines = [
        "package scan_chain_pkg;",
        f"  localparam int CHAINS = {chains};",
        "endpackage",
        "",
        "module scan_dut",
        "  import scan_chain_pkg::*;",
        "(",
        "  input  logic clk,",
        "  input  logic scan_en,",
        "  input  logic [CHAINS-1:0] scan_in,",
        "  output logic [CHAINS-1:0] scan_out",
        ");",
        "",
        f"  {netlist.module} u_netlist (",
    ]
    connections = []
    for port, (direction, msb, lsb) in netlist.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port == clock:
            connections.append(f"    .{port}(clk)")
        elif port == enable:
            connections.append(f"    .{port}(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port}[{width - 1}:0])")
        elif direction == "input" and width == 1:
            connections.append(f"    .{port}(1'bx)")
        elif direction == "input":
            connections.append(f"    .{port}({{{width}{{1'bx}}}})")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module")
    parser.add_argument("--block", action="append", default=[], help="MODULE=TABLE of a hardened block's chains")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--wrapper", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.module, read_blocks(arguments.block))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        fail(f"{netlist.module} has no scan_in and scan_out ports")
    inputs = netlist.bits("scan_in")
    outputs = netlist.bits("scan_out")

    # CHAINS
    table = ["# chain flops inverted"]
    plusargs = [f"+chains={len(inputs)}"]
    for chain, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
        flops, inverted, segments = netlist.trace(chain, scan_in, scan_out)
        if flops == 0:
            fail(f"chain {chain} holds no flop")
        print(f"chain {chain}: {flops} flops, output {'inverted' if inverted else 'true'}"
              + (f", through {' '.join(segments)}" if segments else ""))
        table.append(f"{chain} {flops} {int(inverted)}")
        plusargs += [f"+length_{chain}={flops}", f"+invert_{chain}={int(inverted)}"]

    # FULL SCAN
    missing = [name for name, (master, pins) in netlist.instances.items()
               if FLOP_CELL.match(master) and name not in netlist.on_chain]
    scan_flops = sum(1 for master, pins in netlist.instances.values() if "SI" in pins)
    print(f"{scan_flops} scan flops, {len(missing)} flops off every chain")
    if missing:
        fail(f"{len(missing)} flops are on no chain, first {missing[0]}")

    # A block chain left out of the top's chains would only shorten the
    # traced length, so the simulation alone would not see it.
    block_flops = 0
    for name, (master, pins) in netlist.instances.items():
        for index, (length, block_inverted) in netlist.blocks.get(master, {}).items():
            if (name, index) not in netlist.on_chain:
                fail(f"{name} chain {index} is on no chain")
            block_flops += length
    if block_flops:
        print(f"{block_flops} flops on block chains")

    open(arguments.table, "w").write("\n".join(table) + "\n")
    open(arguments.plusargs, "w").write(" ".join(plusargs) + "\n")
    write_wrapper(netlist, arguments.wrapper, arguments.clock, arguments.enable, len(inputs))


main()
