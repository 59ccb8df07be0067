#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# cells that pass the scan data on unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")


def fail(message):
    print(f"SCAN TRACE FAIL: {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        words = tokens(open(path).read())
        body = self.module_body(words, top)
        statement = []
        for word in body:
            if word == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(word)

    def module_body(self, words, top):
        for index, word in enumerate(words):
            if word == "module" and name_of(words[index + 1]) == top:
                end = words.index("endmodule", index)
                head = words.index(";", index)
                return words[head + 1:end]
        fail(f"no module {top}")

    def bits(self, words):
        # one expression to a list of single-bit net names, msb first
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        if "'" in words[0]:
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", words[0])
            if not match:
                return ["const"] * int(words[0].split("'")[0])
            return ["const"] * int(match.group(1))
        name = name_of(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(words) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        fail(f"cannot read expression {' '.join(words)}")

    def statement(self, words):
        if not words:
            return
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = name_of(word)
                if bounds:
                    self.ranges[name] = bounds
                if kind != "wire":
                    self.ports[name] = kind
            return
        if kind == "assign":
            equal = words.index("=")
            left = self.bits(words[1:equal])
            right = self.bits(words[equal + 1:])
            if len(left) != len(right):
                fail(f"assign of unequal widths: {' '.join(words)}")
            self.assigns += list(zip(left, right))
            return
        cell = kind
        rest = words[1:]
        if rest[0] == "#":
            depth = 0
            for index, word in enumerate(rest[1:], 1):
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        instance = name_of(rest[0])
        pins = {}
        index = 2
        while index < len(rest) - 1:
            if rest[index] == ".":
                pin = rest[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    word = rest[end]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                expression = rest[start:end]
                if expression:
                    net = self.bits(expression)
                    if len(net) == 1:
                        pins[pin] = net[0]
                index = end + 1
            else:
                index += 1
        self.instances.append((cell, instance, pins))


def main():
    parser = argparse.ArgumentParser(description="scan chains from scan_in to scan_out through SCD and Q")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="quiraing_ecu")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--plusargs", help="write the chain lengths and polarities for the bench here")
    parser.add_argument("--members", help="write each chain's flops here, one chain a line")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)

    # loads that carry scan data onwards, and the drivers of clock nets
    loads = {}
    clock_driver = {}
    flop_clock = {}
    scan_flops = 0
    plain_flops = 0
    for cell, instance, pins in netlist.instances:
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            loads.setdefault(pins["A"], []).append(("pass", instance, pins["X"], 0))
            clock_driver[pins["X"]] = pins["A"]
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append(("pass", instance, pins["Y"], 1))
            clock_driver[pins["Y"]] = pins["A"]
        elif CLOCK_GATE.match(cell) and "CLK" in pins and "GCLK" in pins:
            clock_driver[pins["GCLK"]] = pins["CLK"]
        elif PLAIN_FLOP.match(cell):
            plain_flops += 1
        elif SCAN_FLOP.match(cell):
            scan_flops += 1
            flop_clock[instance] = pins.get("CLK")
            if "SCD" in pins:
                outputs = [(pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins]
                loads.setdefault(pins["SCD"], []).append(("flop", instance, outputs, 0))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append(("pass", "assign", left, 0))
        clock_driver[left] = right

    def clock_root(net):
        # back through buffers, inverters and clock gates to a port
        seen = set()
        while net in clock_driver and net not in seen:
            seen.add(net)
            net = clock_driver[net]
        return net if net in netlist.ports else "an internal net"

    def next_stop(net, inverted):
        # scan data inputs and scan_out ports reached from net through buffers and inverters
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for kind, instance, target, flip in loads.get(current, []):
                if kind == "pass":
                    stack.append((target, parity ^ flip))
                else:
                    found.append(("flop", instance, parity, target))
        return found

    def trace(chain):
        # returns the members in shift order and the polarity at scan_out
        members = []
        visited = set()
        stops = next_stop(f"scan_in[{chain}]", 0)
        while True:
            if len(stops) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                raise ValueError(f"{len(stops)} scan loads after {where}")
            kind, name, parity = stops[0][:3]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"ends on {name}")
                return members, parity
            if name in visited:
                raise ValueError(f"loops at {name}")
            visited.add(name)
            members.append(name)
            stops = [stop for output, flip in stops[0][3] for stop in next_stop(output, parity ^ flip)]

    if netlist.ports.get("scan_in") != "input" or netlist.ports.get("scan_out") != "output":
        fail("no scan_in and scan_out ports")
    plusargs = []
    chains = []
    total = 0
    problems = []
    for chain in range(args.chains):
        try:
            members, parity = trace(chain)
        except ValueError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        clocks = sorted({clock_root(flop_clock[member]) for member in members})
        if len(clocks) != 1:
            problems.append(f"chain {chain} mixes clocks: {', '.join(clocks)}")
            continue
        total += len(members)
        print(f"chain {chain}: {len(members)} flops on {clocks[0]}, {'inverting' if parity else 'non-inverting'}, "
              f"from {members[0]} to {members[-1]}")
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={parity}"]
        chains.append(members)

    print(f"scan flops {scan_flops}, on chains {total}, flops without scan {plain_flops}")
    if total != scan_flops and not problems:
        problems.append(f"{scan_flops - total} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{plain_flops} flops have no scan input")
    if problems:
        for problem in problems[1:]:
            print(problem)
        fail(problems[0] + (f", and {len(problems) - 1} more" if len(problems) > 1 else ""))
    if args.plusargs:
        with open(args.plusargs, "w") as file:
            file.write(" ".join(plusargs) + "\n")
    if args.members:
        with open(args.members, "w") as file:
            for members in chains:
                file.write(" ".join(members) + "\n")
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
