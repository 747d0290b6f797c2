#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},;.:=]")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")
TIE = {"TIEHI": "1'b1", "TIELO": "1'b0"}


class NetlistError(Exception):
    pass


# A spare is free while every output of it is open. Once one is on a net the spare is design logic,
# and a used spare flop is a functional flop that belongs on a chain.
def free_spare(name, pins, outputs):
    return SPARE.match(name) is not None and not any(pins.get(pin) for pin in outputs)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(text)]


def constant_bits(word):
    width, value = word.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10}[base]), "b")
    digits = digits.zfill(int(width))[-int(width):]
    return [f"1'b{digit.lower()}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}       # bus nets and ports -> (msb, lsb)
        self.instances = {}    # name -> (type, {pin: [net bits, most significant first]})
        self.assigns = []      # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(words, position, module):
    """Returns (net bits, next position) for a net, a bit or part select, a constant or a concatenation."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = parse_expression(words, position, module)
            bits += part
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in word:
        return constant_bits(word), position + 1
    if position + 1 < len(words) and words[position + 1] == "[":
        high = int(words[position + 2])
        if words[position + 3] == ":":
            low = int(words[position + 4])
            step = -1 if high >= low else 1
            return [f"{word}[{i}]" for i in range(high, low + step, step)], position + 6
        return [f"{word}[{high}]"], position + 4
    return module.bits(word), position + 1


def parse_netlist(path, modules):
    words = tokens(pathlib.Path(path).read_text())
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            body = words[position + 1:end]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            for name in (name for name in body if name != ","):
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
                if word != "wire":
                    module.ports[name] = (word, msb, lsb)
            position = end + 1
        elif word == "assign":
            equals = words.index("=", position)
            lhs, _ = parse_expression(words, position + 1, module)
            rhs, end = parse_expression(words, equals + 1, module)
            module.assigns.append((lhs, rhs))
            position = end + 1
        elif module is not None:
            cell, name = word, words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                pins[pin], position = parse_expression(words, position, module)
                position += 1
            module.instances[name] = (cell, pins)
            position += 2
        else:
            position += 1


def model_outputs(paths):
    """Output pins of every cell and macro model, from their declarations."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declared in re.finditer(
                    r"\boutput\b\s*(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+(?:\s*,\s*\w+)*)", match.group(2)):
                names |= {name.strip() for name in declared.group(1).split(",")}
            outputs[match.group(1)] = names
    return outputs


class Tracer:
    def __init__(self, modules, outputs, scan_in, scan_out, scan_enable, block_numbering):
        self.modules = modules
        self.block_numbering = block_numbering
        self.outputs = outputs
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.results = {}
        self.errors = []
        self.flop_clocks = {}
        self.flop_places = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            return {pin for pin, (direction, _, _) in self.modules[cell].ports.items() if direction == "output"}
        if cell not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return self.outputs[cell]

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("",))[0] == "output"
        if cell not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return pin in self.outputs[cell]

    def drivers(self, module):
        driver = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    driver[bit] = ("port", bit, None)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if not self.is_output(cell, pin):
                    continue
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and not self.pin_is_bus(cell, pin) else \
                        f"{pin}[{self.pin_index(cell, pin, index, width)}]"
                    if bit in driver:
                        self.errors.append(f"{module.name}: net {bit} has two drivers")
                    driver[bit] = ("cell", name, pin_bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                driver[left] = ("assign", right, None)
        return driver

    def pin_is_bus(self, cell, pin):
        return cell in self.modules and self.modules[cell].ports[pin][1] is not None

    def pin_index(self, cell, pin, index, width):
        if cell in self.modules:
            msb, lsb = self.modules[cell].ports[pin][1:]
            return msb - index if msb >= lsb else msb + index
        return width - 1 - index

    def pin_net(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and self.pin_is_bus(cell, match.group(1)):
            pin, bit = match.group(1), int(match.group(2))
            msb, lsb = self.modules[cell].ports[pin][1:]
            index = msb - bit if msb >= lsb else bit - msb
            bits = pins.get(pin, [])
            return bits[index] if index < len(bits) else None
        bits = pins.get(pin_bit, [])
        return bits[0] if bits else None

    def trace_module(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        driver = self.drivers(module)
        # Free spare flops are tied off and belong to no chain, so they are neither counted nor traced.
        spare_flops = {inst for inst, (cell, pins) in module.instances.items()
                       if SCAN_FLOP.match(cell) and free_spare(inst, pins, self.outputs_of(cell))}
        scan_flops = {inst for inst, (cell, _) in module.instances.items()
                      if SCAN_FLOP.match(cell)} - spare_flops
        used_spare_flops = sorted(inst for inst in scan_flops if SPARE.match(inst))
        chains = {}
        seen_flops = {}
        seen_blocks = {}
        for out_bit in module.bits(self.scan_out):
            index = int(re.search(r"\[(\d+)\]", out_bit).group(1)) if "[" in out_bit else 0
            chains[index] = self.trace_chain(module, driver, out_bit, index, seen_flops, seen_blocks)

        # every scan flop on exactly one chain, every block chain used once
        for flop in sorted(scan_flops - set(seen_flops)):
            self.errors.append(f"{name}: scan flop {flop} is on no chain")
        for flop in sorted(spare_flops & set(seen_flops)):
            self.errors.append(f"{name}: free spare flop {flop} is on chain {seen_flops[flop]}")
        for inst, (cell, _) in module.instances.items():
            if cell in self.modules and self.scan_out in self.modules[cell].ports:
                block = self.trace_module(cell)
                for index in block["chains"]:
                    if (inst, index) not in seen_blocks and block["chains"][index]["kind"] == "flops":
                        self.errors.append(f"{name}: chain {index} of {inst} is on no chain of the top")

        # scan enable of every scan flop and block
        enable_ok = 0
        for inst, (cell, pins) in module.instances.items():
            pin = "SE" if SCAN_FLOP.match(cell) else self.scan_enable if (
                cell in self.modules and self.scan_enable in self.modules[cell].ports) else None
            if pin is None or inst in spare_flops:
                continue
            root = self.follow_buffers(module, driver, (pins.get(pin) or [None])[0])
            if root != self.scan_enable:
                self.errors.append(f"{name}: {pin} of {inst} is driven from {root}, not {self.scan_enable}")
            else:
                enable_ok += 1

        result = {"module": name, "chains": chains, "scan_flops": len(scan_flops), "spare_flops": len(spare_flops),
                  "used_spare_flops": {flop: seen_flops.get(flop) for flop in used_spare_flops},
                  "other_flops": sorted(inst for inst, (cell, _) in module.instances.items()
                                        if re.match(r"^(DFF|DHL|DLL|ASYNC)", cell)),
                  "scan_enable_pins": enable_ok}
        self.results[name] = result
        return result

    def follow_buffers(self, module, driver, net):
        """The port behind a net, through buffers; anything else is named instead."""
        for _ in range(200):
            if net is None:
                return "nothing"
            kind, where, _ = driver.get(net, ("none", net, None))
            if kind == "port":
                return where
            if kind == "assign":
                net = where
                continue
            if kind != "cell":
                return f"undriven net {net}"
            cell = module.instances[where][0]
            if not BUFFER.match(cell):
                return f"{cell} {where}"
            net = self.pin_net(module, where, "A")
        return "a loop"

    def clock_root(self, module, driver, instance):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net(module, instance, "CLK")
        for _ in range(200):
            kind, where, _ = driver.get(net, ("none", net, None))
            if kind == "port":
                return where
            if kind == "assign":
                net = where
                continue
            if kind != "cell":
                return f"undriven net {net}"
            cell = module.instances[where][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(module, where, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(module, where, "CLK")
            else:
                return f"{cell} {where}"
        return "a loop"

    def trace_chain(self, module, driver, out_bit, index, seen_flops, seen_blocks):
        flops = 0
        inversions = 0
        parts = []
        net = out_bit
        first = None
        clocks = set()
        for _ in range(1_000_000):
            kind, where, pin = driver.get(net, ("none", net, None))
            if kind == "none":
                if net.startswith("1'b"):
                    return {"kind": "tied", "value": int(net[-1]) ^ (inversions % 2), "length": 0,
                            "inverts": 0, "parts": parts}
                self.errors.append(f"{module.name}: chain {index} meets undriven net {net}")
                return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}
            if kind == "assign":
                net = where
                continue
            if kind == "port":
                expected = f"{self.scan_in}[{index}]"
                if where != expected:
                    self.errors.append(f"{module.name}: {out_bit} starts at {where}, not {expected}")
                parts.reverse()
                if len(clocks) > 1:
                    self.errors.append(f"{module.name}: chain {index} mixes the clocks {sorted(clocks)}")
                return {"kind": "flops", "length": flops, "inverts": inversions % 2, "start": where,
                        "first": first, "parts": parts, "clocks": sorted(clocks)}
            cell = module.instances[where][0]
            if SCAN_FLOP.match(cell) and pin == "QN":
                if where in seen_flops:
                    self.errors.append(f"{module.name}: {where} is on chains {seen_flops[where]} and {index}")
                    return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}
                seen_flops[where] = index
                root = self.clock_root(module, driver, where)
                clocks.add(root)
                flops += 1
                self.flop_clocks[(module.name, where)] = root
                self.flop_places[(module.name, where)] = f"{flops} from {out_bit}"
                inversions += 1
                first = where
                if not parts or parts[-1][0] != "flops":
                    parts.append(["flops", 0])
                parts[-1][1] += 1
                net = self.pin_net(module, where, "SI")
            elif BUFFER.match(cell):
                net = self.pin_net(module, where, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(module, where, "A")
            elif cell.split("x")[0] in TIE:
                return {"kind": "tied", "value": int(TIE[cell.split("x")[0]][-1]) ^ (inversions % 2),
                        "length": 0, "inverts": 0, "parts": parts}
            elif cell in self.modules and pin.startswith(self.scan_out + "["):
                block_index = int(pin[len(self.scan_out) + 1:-1])
                block = self.trace_module(cell)
                sub = block["chains"][block_index]
                if sub["kind"] != "flops":
                    self.errors.append(f"{module.name}: chain {index} runs into {sub['kind']} chain "
                                       f"{block_index} of {where}")
                    return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}
                if (where, block_index) in seen_blocks:
                    self.errors.append(f"{module.name}: chain {block_index} of {where} is used twice")
                seen_blocks[(where, block_index)] = index
                number = re.search(r"\[(\d+)\][^\[]*$", where)
                if self.block_numbering and (
                        not number or int(number.group(1)) * len(block["chains"]) + block_index != index):
                    self.errors.append(f"{module.name}: chain {index} runs through chain {block_index} of {where}")
                flops += sub["length"]
                inversions += sub["inverts"]
                parts.append(["block", where, block_index, sub["length"]])
                first = where
                net = self.pin_net(module, where, f"{self.scan_in}[{block_index}]")
            else:
                self.errors.append(f"{module.name}: chain {index} passes through {cell} {where} pin {pin}")
                return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}
            if net is None:
                self.errors.append(f"{module.name}: chain {index} stops at an open pin of {where}")
                return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}
        self.errors.append(f"{module.name}: chain {index} does not end")
        return {"kind": "broken", "length": flops, "inverts": inversions % 2, "parts": parts}


def write_header(path, top, result):
    chains = result["chains"]
    count = max(chains) + 1
    rows = [chains.get(index, {"kind": "broken", "length": 0, "inverts": 0}) for index in range(count)]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// Scan chains of {top}, written by scripts/scan_chains.py from the netlist.",
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(row['length'] for row in rows)};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = {array(row['inverts'] for row in rows)};",
        f"localparam bit CHAIN_TIED [CHAINS] = {array(int(row['kind'] == 'tied') for row in rows)};",
        f"localparam bit CHAIN_TIE_VALUE [CHAINS] = {array(row.get('value', 0) for row in rows)};",
        f"localparam int LONGEST_CHAIN = {max(row['length'] for row in rows)};",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro model files")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--block-numbering", action="store_true",
                        help="block N of B chains must take the top's chains N*B to N*B+B-1")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        parse_netlist(netlist, modules)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in the netlists")
    tracer = Tracer(modules, model_outputs(args.models), args.scan_in, args.scan_out, args.scan_enable,
                    args.block_numbering)
    try:
        result = tracer.trace_module(args.top)
    except NetlistError as error:
        sys.exit(f"FAIL {error}")

    pathlib.Path(args.json).write_text(json.dumps(
        {name: tracer.results[name] for name in tracer.results}, indent=1, default=str))
    write_header(args.header, args.top, result)

    for name, block in tracer.results.items():
        lengths = [block["chains"][index]["length"] for index in sorted(block["chains"])
                   if block["chains"][index]["kind"] == "flops"]
        print(f"{name}: {len(lengths)} chains of flops, lengths {min(lengths, default=0)} to "
              f"{max(lengths, default=0)}, {sum(lengths)} flops on them, {block['scan_flops']} scan flops "
              f"of its own, {len(block['other_flops'])} flops outside the chains, "
              f"{block['spare_flops']} free spare flops left out, {len(block['used_spare_flops'])} used spare "
              f"flops among the scan flops")
        for flop in block["other_flops"]:
            print(f"  outside the chains: {flop}")
        for flop, chain in block["used_spare_flops"].items():
            if chain is None:
                print(f"  used spare flop {flop} on no chain")
            else:
                print(f"  used spare flop {flop} on chain {chain}, flop {tracer.flop_places[(name, flop)]}, "
                      f"clock {tracer.flop_clocks[(name, flop)]}")
    for index in sorted(result["chains"]):
        chain = result["chains"][index]
        where = ", ".join(f"{part[1]} own flops" if part[0] == "flops" else f"chain {part[2]} of {part[1]}"
                          for part in chain.get("parts", []))
        detail = f"tied to {chain['value']}" if chain["kind"] == "tied" else \
            f"{chain['length']} flops, {'inverting' if chain['inverts'] else 'not inverting'}, {where}" \
            + (f", clock {' '.join(chain['clocks'])}" if chain.get("clocks") else "")
        print(f"  chain {index}: {chain['kind']}, {detail}")
    if tracer.errors:
        for error in tracer.errors[:40]:
            print(f"FAIL {error}")
        print(f"FAIL {len(tracer.errors)} faults in the scan chains")
        sys.exit(1)
    print("chains traced")


if __name__ == "__main__":
    main()
