#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"\b(input|output|inout)\b\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)")
NET_DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+)$", re.S)


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_chunks(text):
    for chunk in re.split(r"\bendmodule\b", strip_comments(text)):
        found = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_]\w*)", chunk)
        if found:
            yield found.group(1).lstrip("\\"), chunk[found.start():]


def read_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, chunk in module_chunks(text):
            table = {}
            for direction, msb, lsb, port in DECLARATION.findall(chunk):
                table[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            ports[name] = table
    return ports


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    def __init__(self, path, top, ports):
        with open(path) as handle:
            text = handle.read()
        chunk = None
        for name, body in module_chunks(text):
            if name == top:
                chunk = body
        if chunk is None:
            raise ChainError(f"module {top} not found in {path}")
        self.top = top
        self.ports = ports
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.undefined = {}
        assigns = []
        instances = []

        header, _, body = chunk.partition(";")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = NET_DECLARATION.match(statement)
            if declared:
                kind, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind == "input":
                        self.inputs.update(self.expand(name))
                    elif kind == "output":
                        self.outputs.update(self.expand(name))
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                assigns.append((left, right))
                continue
            instances.append(statement)

        for left, right in assigns:
            left_bits = self.expression(left)
            right_bits = self.expression(right)
            if len(left_bits) != len(right_bits):
                raise ChainError(f"assign of unequal widths: {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        for statement in instances:
            self.add_instance(statement)

        for port in self.inputs:
            net = self.find(port)
            if net in self.drivers:
                other, other_pin = self.drivers[net]
                raise ChainError(f"input {port} is also driven by {other}.{other_pin}")
            self.drivers[net] = (None, port)

    def expand(self, name):
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in bits_of(*self.widths[name])]
        return [name]

    def tokens(self, text):
        index = 0
        while index < len(text):
            char = text[index]
            if char.isspace() or char == ",":
                index += 1
            elif char in "{}":
                yield char
                index += 1
            elif char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                yield ("escaped", text[index + 1:end])
                index = end
            else:
                found = re.match(r"(\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?)", text[index:])
                if not found:
                    raise ChainError(f"can't read the expression {text!r}")
                yield ("plain", found.group(1))
                index += found.end()

    def expression(self, text):
        bits = []
        for token in self.tokens(text.strip()):
            if token in ("{", "}"):
                continue
            kind, value = token
            if kind == "escaped":
                bits.append(value)
                continue
            constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", value)
            if constant:
                width = int(constant.group(1))
                number = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
                bits.extend(f"<const{(number >> bit) & 1}>" for bit in range(width - 1, -1, -1))
                continue
            select = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", value)
            if select and select.group(3) is not None:
                bits.extend(f"{select.group(1)}[{bit}]" for bit in bits_of(int(select.group(2)), int(select.group(3))))
            elif select:
                bits.append(f"{select.group(1)}[{select.group(2)}]")
            else:
                bits.extend(self.expand(value))
        return bits

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            # keep a port as the name of the joined net
            if a in self.inputs or a in self.outputs:
                self.parent[b] = a
            else:
                self.parent[a] = b

    def add_instance(self, statement):
        found = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise ChainError(f"can't read the statement {statement[:80]!r}")
        cell = found.group(1).lstrip("\\")
        name = found.group(2).lstrip("\\")
        connections = found.group(3)
        self.cells[name] = cell
        if cell not in self.ports:
            self.undefined.setdefault(cell, []).append((name, connections.strip() == ""))
            return
        table = self.ports[cell]
        pins = {}
        for pin, text in self.connections(connections):
            if pin not in table:
                raise ChainError(f"{cell} has no pin {pin} (instance {name})")
            direction, msb, lsb = table[pin]
            bits = self.expression(text)
            names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in bits_of(msb, lsb)]
            if text.strip() == "":
                continue
            if len(bits) != len(names):
                raise ChainError(f"{name}.{pin} connects {len(bits)} bits to {len(names)}")
            for pin_bit, net in zip(names, bits):
                net = self.find(net)
                pins[pin_bit] = net
                if direction == "output":
                    if net in self.drivers:
                        other, other_pin = self.drivers[net]
                        first = f"{other}.{other_pin}" if other else f"port {other_pin}"
                        raise ChainError(f"net {net} is driven by {first} and by {name}.{pin_bit}")
                    self.drivers[net] = (name, pin_bit)
        self.pins[name] = pins

    @staticmethod
    def connections(text):
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                return
            opening = text.index("(", start)
            pin = text[start + 1:opening].strip()
            depth = 0
            position = opening
            while True:
                char = text[position]
                if char == "\\":
                    while not text[position].isspace():
                        position += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            yield pin, text[opening + 1:position]
            index = position + 1

    def driver(self, net):
        return self.drivers.get(self.find(net))


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def is_inverter(cell):
    return cell.startswith("INV")


def clock_root(netlist, net, blocks):
    seen = set()
    while True:
        net = netlist.find(net)
        if net in seen:
            raise ChainError(f"clock loop at {net}")
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            raise ChainError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance is None:
            return pin
        cell = netlist.cells[instance]
        if is_buffer(cell) or is_inverter(cell):
            net = netlist.pins[instance]["A"]
        elif cell.startswith("ICG"):
            net = netlist.pins[instance]["CLK"]
        else:
            raise ChainError(f"clock net {net} driven by {cell} {instance}")


# walk from a scan output back to the scan input that feeds it
def trace_chain(netlist, out_port, blocks):
    chain = {"flops": [], "length": 0, "inversions": 0, "buffers": 0, "inverters": 0,
             "clocks": set(), "blocks": []}
    net = netlist.find(out_port)
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"{out_port}: chain loops at {net}")
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            raise ChainError(f"{out_port}: net {net} has no driver")
        instance, pin = driver
        if instance is None:
            chain["start"] = pin
            return chain
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if is_scan_flop(cell):
            if pin != "QN":
                raise ChainError(f"{out_port}: reaches {instance}.{pin}, not QN")
            if "SI" not in pins:
                raise ChainError(f"{out_port}: {instance} has no SI connection")
            chain["flops"].append(instance)
            chain["length"] += 1
            chain["inversions"] += 1
            chain["clocks"].add(clock_root(netlist, pins["CLK"], blocks))
            net = pins["SI"]
        elif is_buffer(cell):
            chain["buffers"] += 1
            net = pins["A"]
        elif is_inverter(cell):
            chain["inverters"] += 1
            chain["inversions"] += 1
            net = pins["A"]
        elif cell in blocks:
            inner = blocks[cell].get(pin)
            if inner is None:
                raise ChainError(f"{out_port}: reaches {instance}.{pin}, which ends no chain of {cell}")
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain["blocks"].append((instance, pin))
            for clock in inner["clocks"]:
                chain["clocks"].add(clock_root(netlist, pins[clock], blocks))
            net = pins[inner["start"]]
        else:
            raise ChainError(f"{out_port}: reaches {cell} {instance}.{pin}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and list undefined cells.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a hardened block, as MODULE=PATH")
    parser.add_argument("--models", nargs="+", required=True, help="files that define the cells and macros")
    parser.add_argument("--chains", type=int, help="trace scan_out[0] to scan_out[N-1]")
    parser.add_argument("--clock", action="append", default=[],
                        help="CHAIN=PORT, the clock port that shifts a chain (default clk)")
    parser.add_argument("--plusargs", help="write the chain lengths for the bench here")
    parser.add_argument("--stubs", help="write empty modules for cells without pins or model here")
    args = parser.parse_args()

    try:
        ports = read_ports(args.models)
        blocks = {}
        undefined = {}
        for item in args.block_netlist:
            module, path = item.split("=", 1)
            ports.update(read_ports([path]))
            block = Netlist(path, module, ports)
            outs = sorted((port for port in block.outputs if port.startswith("scan_out[")),
                          key=lambda port: int(port[9:-1]))
            blocks[module] = {}
            used = set()
            for out_port in outs:
                chain = trace_chain(block, out_port, {})
                blocks[module][out_port] = chain
                used.update(chain["flops"])
                print(f"{module} {out_port}: {chain['length']} flops from {chain['start']}, "
                      f"{chain['buffers']} buffers, {chain['inverters']} inverters, clock {'/'.join(sorted(chain['clocks']))}")
            for cell, uses in block.undefined.items():
                undefined.setdefault(cell, []).extend(uses)
            flops = [name for name, cell in block.cells.items() if is_scan_flop(cell)]
            if len(used) != len(flops):
                raise ChainError(f"{module}: {len(flops) - len(used)} of {len(flops)} scan flops are on no chain")

        ports.update(read_ports([args.netlist]))
        netlist = Netlist(args.netlist, args.top, ports)
        for cell, uses in netlist.undefined.items():
            undefined.setdefault(cell, []).extend(uses)
    except ChainError as error:
        print(f"FAIL: {error}")
        return 1

    if args.stubs is not None:
        with open(args.stubs, "w") as handle:
            for cell, uses in sorted(undefined.items()):
                if cell in blocks:
                    continue
                if not all(empty for _, empty in uses):
                    print(f"FAIL: no model for {cell}, used by {uses[0][0]}")
                    return 1
                handle.write(f"module {cell} ();\nendmodule\n")
                print(f"empty model for {cell} ({len(uses)} instances)")

    if args.chains is None:
        return 0

    clocks = {}
    for item in args.clock:
        chain, port = item.split("=", 1)
        clocks[int(chain)] = port

    failed = False
    used_flops = set()
    used_blocks = set()
    lines = [f"+chains={args.chains}"]
    for index in range(args.chains):
        out_port = f"scan_out[{index}]"
        try:
            chain = trace_chain(netlist, out_port, blocks)
        except ChainError as error:
            print(f"FAIL: chain {index}: {error}")
            failed = True
            continue
        expected_clock = clocks.get(index, "clk")
        problems = []
        if chain["start"] != f"scan_in[{index}]":
            problems.append(f"starts at {chain['start']}")
        if chain["clocks"] != {expected_clock}:
            problems.append(f"clocked by {'/'.join(sorted(chain['clocks']))}, not {expected_clock} alone")
        if chain["length"] == 0:
            problems.append("holds no flop")
        overlap = used_flops.intersection(chain["flops"]) or used_blocks.intersection(chain["blocks"])
        if overlap:
            problems.append(f"shares {sorted(overlap)[0]} with another chain")
        used_flops.update(chain["flops"])
        used_blocks.update(chain["blocks"])
        invert = chain["inversions"] % 2
        through = ", through " + " ".join(f"{instance}.{pin}" for instance, pin in reversed(chain["blocks"])) if chain["blocks"] else ""
        print(f"chain {index}: {chain['length']} flops ({len(chain['flops'])} here){through}, "
              f"{chain['buffers']} buffers, {chain['inverters']} inverters, "
              f"{'inverting' if invert else 'not inverting'}, clock {expected_clock}")
        if problems:
            print(f"FAIL: chain {index} " + ", ".join(problems))
            failed = True
        lines.append(f"+length{index}={chain['length']} +invert{index}={invert}")

    flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell)]
    missing = len(flops) - len(used_flops)
    print(f"{args.top}: {len(used_flops)} of {len(flops)} own scan flops on the chains")
    if missing:
        print(f"FAIL: {missing} scan flops of {args.top} are on no chain")
        failed = True
    for name, cell in netlist.cells.items():
        if cell in blocks:
            for out_port in blocks[cell]:
                if (name, out_port) not in used_blocks:
                    print(f"FAIL: chain {out_port} of {name} is on no chain of {args.top}")
                    failed = True

    if failed:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
