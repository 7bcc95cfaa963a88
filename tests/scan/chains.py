#!/usr/bin/env python3
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
# the repair steps also use clock inverters (CKINVDC) in scan nets, so they are followed like any inverter
FOLLOWED = re.compile(r"^(BUF|INV|HB|CKINV)")
# the top gates each engine's chain ports with scan_en in an AND2, which passes the chain in shift
GATED = re.compile(r"^AND2")
INVERTING = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF")


class Netlist:
    def __init__(self, path):
        self.name = None
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse(open(path).read())

    def parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expression():
            if tokens[position] == "{":
                take()
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            token = take()
            if token[0].isdigit():
                return [token]
            name = token.lstrip("\\")
            if tokens[position] == "[":
                take()
                index = take()
                take()
                return [f"{name}[{index}]"]
            if name in self.widths and self.widths[name] > 1:
                return [f"{name}[{bit}]" for bit in range(self.widths[name] - 1, -1, -1)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                self.name = take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = 1
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = abs(high - low) + 1
                while True:
                    self.widths[take().lstrip("\\")] = width
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                pass
            else:
                master = token
                name = take().lstrip("\\")
                take()
                pins = {}
                while tokens[position] != ")":
                    take()
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = expression()
                    take()
                    pins[pin] = bits
                    if tokens[position] == ",":
                        take()
                take()
                take()
                self.instances.append((master, name, pins))


def pin_bits(pins, pin):
    return pins.get(pin, [])


class Tracer:
    def __init__(self, netlist, partitions):
        self.partitions = partitions
        self.loads = defaultdict(list)
        for master, name, pins in netlist.instances:
            if FOLLOWED.match(master):
                for net in pin_bits(pins, "A"):
                    self.loads[net].append(("gate", master, name, pins))
            elif GATED.match(master):
                for net in pin_bits(pins, "A") + pin_bits(pins, "B"):
                    if net != "scan_en":
                        self.loads[net].append(("gate", master, name, pins))
            elif SCAN_FLOP.match(master):
                for net in pin_bits(pins, "SI"):
                    self.loads[net].append(("flop", master, name, pins))
            elif master in partitions:
                bits = pin_bits(pins, "scan_in")
                for index, net in enumerate(bits):
                    self.loads[net].append(("partition", master, name, pins, len(bits) - 1 - index))
        for left, right in netlist.assigns:
            self.loads[right].append(("assign", left))

    def next_hops(self, net):
        # every scan pin or port behind a net, through buffers, inverters and assignments
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            net, inversions = queue.popleft()
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for load in self.loads.get(net, []):
                kind = load[0]
                if kind == "flop":
                    found.append(("flop", load, inversions))
                elif kind == "partition":
                    found.append(("partition", load, inversions))
                else:
                    if kind == "assign":
                        after, step = load[1], 0
                    else:
                        after = pin_bits(load[3], "Y")
                        after = after[0] if after else None
                        step = 1 if INVERTING.match(load[1]) else 0
                    if after and after not in seen:
                        seen.add(after)
                        queue.append((after, inversions + step))
        return found

    def trace(self, port):
        # the flops in order (None for each flop of a partition), the inverters between them, and the parity
        net = f"scan_in[{port}]"
        target = f"scan_out[{port}]"
        chain = {"flops": [], "inverters": 0, "parity": 0, "through": [], "fault": None}
        flops = chain["flops"]
        chained = set()
        while True:
            hops = self.next_hops(net)
            if len(hops) != 1:
                chain["fault"] = (f"stops after {len(flops)} flops" if not hops else
                                  f"branches to {len(hops)} scan pins after {len(flops)} flops")
                return chain
            kind, load, inverters = hops[0]
            chain["inverters"] += inverters
            chain["parity"] ^= inverters % 2
            if kind == "port":
                if load != target:
                    chain["fault"] = f"ends at {load}"
                return chain
            if kind == "flop":
                name = load[2]
                output = pin_bits(load[3], "QN")
                if name in chained or not output:
                    chain["fault"] = f"loops at {name}" if name in chained else f"{name} has no QN net"
                    return chain
                chained.add(name)
                flops.append(name)
                chain["parity"] ^= 1
                net = output[0]
            else:
                _, master, name, pins, index = load
                length, parity = self.partitions[master][index]
                chain["through"].append((name, index, len(self.partitions[master])))
                flops.extend([None] * length)
                chain["parity"] ^= parity
                bits = pin_bits(pins, "scan_out")
                if not bits:
                    chain["fault"] = f"{name} has no scan_out"
                    return chain
                net = bits[len(bits) - 1 - index]


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 3:
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


def read_report(path):
    # the layout flow's own count: "chain  3: 367 flops, inverted from scan_in to scan_out"
    report = {}
    for line in open(path):
        found = re.match(r"chain\s+(\d+):\s+(\d+) flops, (inverted|upright)", line)
        if found:
            report[int(found.group(1))] = (int(found.group(2)), int(found.group(3) == "inverted"))
    return report


def chain_ports(netlist):
    return list(range(min(netlist.widths.get("scan_in", 0), netlist.widths.get("scan_out", 0))))


def trace_command(arguments):
    netlist_path, out_path = arguments[:2]
    partitions = {}
    report = None
    options = arguments[2:]
    while options:
        option, value = options[:2]
        options = options[2:]
        if option == "--partition":
            module, path = value.split("=", 1)
            partitions[module] = read_chains(path)
        elif option == "--report":
            report = read_report(value)
        else:
            sys.exit(f"chains: unknown option {option}")

    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, partitions)
    # spare flops stay out of the chains until a metal-only change puts them to use
    flop_count = sum(1 for master, name, _ in netlist.instances
                     if SCAN_FLOP.match(master) and not name.lstrip("\\").startswith("spare_"))
    failed = 0
    own = 0
    lines = []
    for port in chain_ports(netlist):
        chain = tracer.trace(port)
        flops, through, fault, parity = chain["flops"], chain["through"], chain["fault"], chain["parity"]
        length = len(flops)
        own += sum(1 for flop in flops if flop)
        route = " ".join(f"{name} chain {index}" for name, index, _ in through)
        if fault:
            print(f"FAIL chain {port}: {fault}")
            failed += 1
            continue
        if through:
            name, index, count = through[0]
            number = re.search(r"(\d+)$", name)
            if len(through) > 1 or any(flops) or not number or count * int(number.group(1)) + index != port:
                print(f"FAIL chain {port}: runs through {route} and {sum(1 for flop in flops if flop)} flops "
                      f"of {netlist.name}, not straight to one partition chain")
                failed += 1
        if report is not None and report.get(port) != (length, parity):
            print(f"FAIL chain {port}: {length} flops and parity {parity} in the netlist, "
                  f"{report.get(port)} in the layout flow's report")
            failed += 1
        lines.append(f"{port} {length} {parity}")
        print(f"chain {port:3d}: {length:4d} flops, {chain['inverters']:3d} inverters between them, "
              f"{'inverted' if parity else 'upright'}{', through ' + route if route else ''}")
    if own != flop_count:
        print(f"FAIL: {own} of {flop_count} scan flops of {netlist.name} are on a chain")
        failed += 1
    if report is not None and len(report) != len(lines):
        print(f"FAIL: {len(report)} chains in the layout flow's report, {len(lines)} traced")
        failed += 1
    if not lines:
        print(f"FAIL: no scan chains in {netlist_path}")
        failed += 1
    print(f"{netlist.name}: {len(lines)} chains, {own} scan flops of its own on them, {flop_count} in the netlist")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


def fault_command(arguments):
    # a copy with the SI nets of two flops in different chains exchanged, or with one SI pin tied low
    netlist_path, kind, out_path = arguments
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, {})
    ports = chain_ports(netlist)
    first = tracer.trace(ports[3])["flops"]
    second = tracer.trace(ports[7])["flops"]
    text = open(netlist_path).read()

    def si_pin(name):
        # the SI connection inside the instance statement of this flop
        start = text.index(f" {escape(name)} (")
        end = text.index(";", start)
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        return start + found.start(1), start + found.end(1), found.group(1)

    if kind == "swap":
        one, other = first[100], second[200]
        (start_one, end_one, net_one), (start_other, end_other, net_other) = si_pin(one), si_pin(other)
        edits = sorted([(start_one, end_one, net_other), (start_other, end_other, net_one)], reverse=True)
        print(f"swap: SI of {one} (chain {ports[3]}, flop 101) and {other} (chain {ports[7]}, flop 201)")
    elif kind == "tie":
        one = first[150]
        start, end, net = si_pin(one)
        edits = [(start, end, "1'b0")]
        print(f"tie: SI of {one} (chain {ports[3]}, flop 151) tied low in place of {net}")
    else:
        sys.exit(f"chains: unknown fault {kind}")
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    with open(out_path, "w") as out:
        out.write(text)
    return 0


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


USAGE = """usage: chains.py trace NETLIST OUT [--partition MODULE=CHAINS] [--report LOG]
       chains.py fault NETLIST swap|tie OUT"""

if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "trace":
        sys.exit(trace_command(sys.argv[2:]))
    if command == "fault":
        sys.exit(fault_command(sys.argv[2:]))
    sys.exit(USAGE)
