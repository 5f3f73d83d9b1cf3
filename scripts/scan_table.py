#!/usr/bin/env python3
"""Chain table of doc/scan.rst, traced through the final netlists and checked against the chain lists."""
import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_report import MAX_LENGTH, MAX_SPREAD  # noqa: E402

SHIFT_PERIOD_NS = 10.0
SLICE_CHAINS = 16
ROWS = {"u_slice0": ("u_slice0", "u_slice1", "u_slice2"), "u_slice3": ("u_slice3", "u_slice4", "u_slice5")}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class TableError(Exception):
    pass


def name_of(text):
    return text.replace("\\", "")


# Structural Verilog of one flat module

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise TableError(f"{self.path}: expected '{token}', found '{found}'")

    def statement(self):
        tokens = []
        while self.peek() != ";":
            tokens.append(self.next())
        self.next()
        return tokens

    def parse(self):
        while self.peek() is not None:
            keyword = self.next()
            if keyword in ("module", "endmodule"):
                if keyword == "module":
                    self.statement()
            elif keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword, self.statement())
            elif keyword == "assign":
                raise TableError(f"{self.path}: assign statements are not handled")
            else:
                self.instance(keyword)

    def declaration(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = name_of(token)
            if width:
                self.ranges[name] = width
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        name = name_of(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        name = name_of(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if net is None:
                continue
            if is_output(cell, pin):
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            raise TableError(f"{self.path}: {instance} has no net on {pin}")
        return net


def is_output(cell, pin):
    if cell.startswith("gwf_slice"):
        return pin.startswith("scan_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# Chain lists as the flow writes them

def read_lists(path, header):
    chains = {}
    members = None
    with open(path) as handle:
        for line in handle:
            match = header.match(line.strip())
            if match:
                members = []
                chains[int(match.group(1))] = (match.groups(), members)
            elif line.strip() and members is not None:
                members.append(name_of(line.strip()))
    return chains


# Tracing

def scan_sinks(netlist, net, stop_ports):
    """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stop_ports:
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if is_buffer(cell) and pin == "A":
                pending.append((netlist.net(instance, "Y"), inversions + is_inverter(cell)))
            elif cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell.startswith("gwf_slice") and pin.startswith("scan_in["):
                found.append(("slice", (instance, pin), inversions))
    return found


def source_port(netlist, net):
    for _ in range(100):
        if net in netlist.ports:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, _pin = driver
        cell = netlist.cells[instance]
        if is_buffer(cell):
            net = netlist.net(instance, "A")
        elif cell.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        else:
            return None
    return None


def trace(netlist, start, stop_ports, slices=None):
    """Walk one chain from a port net. Returns the stages in order and the net's inversion count at the end."""
    stages = []
    inversions = 0
    net = start
    for _ in range(10000):
        found = scan_sinks(netlist, net, stop_ports)
        if len(found) != 1:
            raise TableError(f"{netlist.path}: net {net} reaches {len(found)} scan inputs: {found[:4]}")
        kind, target, buffer_inversions = found[0]
        inversions += buffer_inversions
        if kind == "port":
            return stages, target, inversions
        if kind == "flop":
            stages.append(("flop", target))
            inversions += 1
            net = netlist.net(target, "QN")
        elif kind == "latch":
            stages.append(("latch", target))
            net = netlist.net(target, "Q")
        else:
            if slices is None:
                raise TableError(f"{netlist.path}: a slice pin {target} inside the slice netlist")
            instance, pin = target
            slice_chain = int(pin[len("scan_in["):-1])
            stages.append(("slice", (instance, slice_chain)))
            inversions += slices[slice_chain][1]
            net = netlist.net(instance, f"scan_out[{slice_chain}]")
    raise TableError(f"{netlist.path}: a chain from {start} does not end")


def check_slice(netlist, lists):
    """Length and inversions of every slice chain, from scan_in[k] to scan_out[k]."""
    outputs = {port for port, kind in netlist.ports.items() if kind == "output" and port.startswith("scan_out[")}
    result = {}
    for chain in range(SLICE_CHAINS):
        if chain not in lists:
            raise TableError(f"slice chain list has no chain {chain}")
        stages, end, inversions = trace(netlist, f"scan_in[{chain}]", outputs)
        if end != f"scan_out[{chain}]":
            raise TableError(f"slice chain {chain} leaves on {end}")
        names = [target for kind, target in stages]
        (_, length), members = lists[chain]
        if names != members or len(names) != int(length):
            raise TableError(f"slice chain {chain}: netlist order ({len(names)} flops) differs from the chain list "
                             f"({length} listed), first difference at {first_difference(names, members)}")
        for name in names:
            root = source_port(netlist, netlist.net(name, "CLK"))
            if root != "clk":
                raise TableError(f"slice flop {name} is clocked from {root}")
        result[chain] = (len(names), inversions % 2)
    return result


def check_enables(netlist):
    """Every scan enable, clock-gate test enable and slice scan_en pin must come from scan_en."""
    for instance, cell in netlist.cells.items():
        pin = "scan_en" if cell.startswith("gwf_slice") else "SE" if cell.startswith(("SDFH", "ICG")) else None
        if pin and source_port(netlist, netlist.net(instance, pin)) != "scan_en":
            raise TableError(f"{netlist.path}: {instance} {pin} is not driven from scan_en")


def first_difference(traced, listed):
    for index, (left, right) in enumerate(zip(traced, listed)):
        if left != right:
            return f"position {index + 1}: {left} traced, {right} listed"
    return f"position {min(len(traced), len(listed)) + 1}"


def check_top(netlist, lists, slices):
    outputs = {port for port, kind in netlist.ports.items() if kind == "output" and port.startswith("scan_out[")}
    rows = []
    for chain in range(2 * SLICE_CHAINS):
        if chain not in lists:
            raise TableError(f"top chain list has no chain {chain}")
        (_, flops, first_slice, listed_slice_chain), members = lists[chain]
        stages, end, inversions = trace(netlist, f"scan_in[{chain}]", outputs, slices)
        if end != f"scan_out[{chain}]":
            raise TableError(f"chain {chain} leaves on {end}")

        top = [(kind, target) for kind, target in stages if kind != "slice"]
        visits = [target for kind, target in stages if kind == "slice"]
        if [kind for kind, _ in stages] != [kind for kind, _ in top] + ["slice"] * len(visits):
            raise TableError(f"chain {chain} has top stages after its first slice")
        slice_chain = chain % SLICE_CHAINS
        row = ROWS["u_slice0" if chain < SLICE_CHAINS else "u_slice3"]
        expected = [(instance, slice_chain) for instance in row]
        if visits != expected or first_slice != row[0] or int(listed_slice_chain) != slice_chain:
            raise TableError(f"chain {chain} passes {visits}, expected {expected}")

        names = [target for kind, target in top]
        if names != members:
            raise TableError(f"chain {chain}: netlist order differs from the chain list, "
                             f"first difference at {first_difference(names, members)}")
        flop_names = [target for kind, target in top if kind == "flop"]
        latches = [target for kind, target in top if kind == "latch"]
        if len(flop_names) != int(flops):
            raise TableError(f"chain {chain}: {len(flop_names)} top flops traced, {flops} listed")

        clocks = [source_port(netlist, netlist.net(name, "CLK")) for name in names]
        if any(clock not in ("clk", "hclk") for clock in clocks):
            raise TableError(f"chain {chain}: a stage clocked from {set(clocks) - {'clk', 'hclk'}}")
        kinds = [kind for kind, target in top]
        hclk_flops = sum(1 for kind, clock in zip(kinds, clocks) if kind == "flop" and clock == "hclk")
        if hclk_flops:
            # hclk flops, one hclk latch, then clk flops only
            order = ["hclk"] * hclk_flops + ["latch"] + ["clk"] * (len(names) - hclk_flops - 1)
            found = ["latch" if kind == "latch" and clock == "hclk" else clock if kind == "flop" else "other"
                     for kind, clock in zip(kinds, clocks)]
            if found != order:
                raise TableError(f"chain {chain}: hclk flops are not followed by one hclk lockup latch")
        elif latches:
            raise TableError(f"chain {chain}: lockup latch {latches} without hclk flops")

        length = len(flop_names) + 3 * slices[slice_chain][0]
        rows.append({
            "chain": chain, "top": len(flop_names), "hclk": hclk_flops, "latch": latches[0] if latches else None,
            "row": row, "slice_chain": slice_chain, "slice": slices[slice_chain][0], "length": length,
            "inverted": inversions % 2 == 1,
        })
    return rows


# Table

def write_table(rows, args, path):
    lengths = [row["length"] for row in rows]
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / shortest
    top_flops = sum(row["top"] for row in rows)
    hclk_flops = sum(row["hclk"] for row in rows)
    latch_chains = [row["chain"] for row in rows if row["latch"]]
    slice_flops = sum(row["slice"] for row in rows[:SLICE_CHAINS])
    slice_lengths = sorted({row["slice"] for row in rows})
    if len(slice_lengths) == 1:
        slice_text = f"chains of {slice_lengths[0]}"
    else:
        slice_text = f"chains of {slice_lengths[0]} to {slice_lengths[-1]}"

    summary = (
        f"The table is traced through the final netlists of {args.run} and of its slice ({args.slice_run}), "
        "and every stage agrees with the flow's chain lists. "
        f"The top holds {top_flops:,} scan flops, {hclk_flops} of them on ``hclk``, and {len(latch_chains)} "
        f"lockup latches. Each slice holds {slice_flops:,} flops in {slice_text}. "
        "Every scan enable and clock-gate test enable is driven from ``scan_en``. "
        f"The chains are {shortest:,} to {longest:,} flops long, {100 * spread:.2f}% apart, against the limits "
        f"of {MAX_LENGTH:,} flops and {100 * MAX_SPREAD:.0f}%, and the longest shifts in "
        f"{longest * SHIFT_PERIOD_NS / 1000:.2f} us at 100 MHz."
    )
    lines = [
        f".. Generated by scripts/scan_table.py from the chain lists and final netlists of {args.run} and",
        f"   {args.slice_run}. Do not edit. Run the script again after every layout run.",
        "",
        textwrap.fill(summary, width=78),
        "",
        f".. list-table:: Chains of {args.run}",
        "   :header-rows: 1",
        "",
        "   * - chain",
        "     - pins",
        "     - slices",
        "     - slice chain (flops)",
        "     - top flops",
        "     - ``hclk`` flops",
        "     - lockup latch",
        "     - length",
        "     - inverted at ``scan_out``",
    ]
    for row in rows:
        chain = row["chain"]
        lines += [
            f"   * - {chain}",
            f"     - ``scan_in[{chain}]``, ``scan_out[{chain}]``",
            f"     - {row['row'][0][-1]}, {row['row'][1][-1]}, {row['row'][2][-1]}",
            f"     - {row['slice_chain']} ({row['slice']})",
            f"     - {row['top']}",
            f"     - {row['hclk']}",
            f"     - ``{row['latch']}``" if row["latch"] else "     - none",
            f"     - {row['length']}",
            f"     - {'yes' if row['inverted'] else 'no'}",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan table: {len(rows)} chains, {shortest} to {longest} flops, spread {100 * spread:.2f}%, "
          f"{hclk_flops} hclk flops, lockup latches in chains {latch_chains}, written to {path}")
    return longest <= MAX_LENGTH and spread <= MAX_SPREAD


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/gwf_top/final.v")
    parser.add_argument("--top-chains", default="build/gwf_top/orfs/results/asap7/gwf_top/base/scan_chains.txt")
    parser.add_argument("--slice-netlist", default="build/gwf_slice/final.v")
    parser.add_argument("--slice-chains", default="build/gwf_slice/orfs/results/asap7/gwf_slice/base/scan_chains.txt")
    parser.add_argument("--run", required=True, help="name of the top's run, as in the run table")
    parser.add_argument("--slice-run", required=True, help="name of the slice's run")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    args = parser.parse_args()

    try:
        for path in (args.top_netlist, args.top_chains, args.slice_netlist, args.slice_chains):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise TableError(f"{path} not found")
        slice_lists = read_lists(args.slice_chains, re.compile(r"^chain (\d+) length (\d+)$"))
        top_lists = read_lists(args.top_chains,
                               re.compile(r"^chain (\d+) top (\d+) slices (u_slice[03]) chain (\d+)$"))
        slice_netlist = Netlist(args.slice_netlist)
        check_enables(slice_netlist)
        slices = check_slice(slice_netlist, slice_lists)
        top_netlist = Netlist(args.top_netlist)
        check_enables(top_netlist)
        rows = check_top(top_netlist, top_lists, slices)
    except TableError as error:
        print(f"SCAN TABLE FAIL: {error}")
        return 1
    if not write_table(rows, args, args.output):
        print("SCAN TABLE FAIL: chain targets missed")
        return 1
    print("SCAN TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
