#!/usr/bin/env python3
"""Netlist reader, cell models and scan chain tracing for the gate-level simulations"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIB = ROOT / "build/kit/lib"
ICG_MODEL = ROOT / "tests/models/ICGx1_ASAP7_75t_R.v"
SRAM_MODEL = ROOT / "tests/models/fakeram_256x64.v"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


# Structural Verilog as OpenROAD writes it

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("id", word)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("id", "endmodule"):
            if statement:
                raise NetlistError(f"statement without ';' before endmodule: {render(statement)}")
            yield [token]
        elif token == ("sym", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"text after the last statement: {render(statement)}")


def render(statement):
    return " ".join(value for _, value in statement)[:200]


def parse_range(statement, position):
    if statement[position] != ("sym", "["):
        return None, position
    msb = int(statement[position + 1][1])
    lsb = int(statement[position + 3][1])
    if statement[position + 2] != ("sym", ":") or statement[position + 4] != ("sym", "]"):
        raise NetlistError(f"bad range in: {render(statement)}")
    return (msb, lsb), position + 5


def parse_expression(module, statement, position):
    """Returns the bits of a net expression, MSB first, and the position after it."""
    kind, value = statement[position]
    if (kind, value) == ("sym", "{"):
        bits = []
        position += 1
        while True:
            part, position = parse_expression(module, statement, position)
            bits.extend(part)
            if statement[position] == ("sym", ","):
                position += 1
            elif statement[position] == ("sym", "}"):
                return bits, position + 1
            else:
                raise NetlistError(f"bad concatenation in: {render(statement)}")
    if kind == "const":
        width, digits = value.split("'")
        if digits[0] not in "bB":
            raise NetlistError(f"constant {value} is not binary: {render(statement)}")
        bits = [f"1'b{digit}" for digit in digits[1:].replace("_", "")]
        return bits[-int(width):], position + 1
    if kind != "id":
        raise NetlistError(f"expected a net in: {render(statement)}")
    if position + 1 < len(statement) and statement[position + 1] == ("sym", "["):
        if statement[position + 3] != ("sym", "]"):
            raise NetlistError(f"part select in: {render(statement)}")
        return [f"{value}[{statement[position + 2][1]}]"], position + 4
    return module.bits(value), position + 1


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            module.ports = [value for kind, value in statement[2:] if kind == "id"]
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {render(statement)}")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            width, position = parse_range(statement, 1)
            names = [value for kind, value in statement[position:] if kind == "id"]
            for name in names:
                if width:
                    module.ranges[name] = width
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            left, position = parse_expression(module, statement, 1)
            if statement[position] != ("sym", "="):
                raise NetlistError(f"{path}: bad assign: {render(statement)}")
            right, position = parse_expression(module, statement, position + 1)
            if len(left) != len(right) or position != len(statement):
                raise NetlistError(f"{path}: bad assign: {render(statement)}")
            module.assigns.extend(zip(left, right))
        elif len(statement) >= 3 and statement[1][0] == "id" and statement[2] == ("sym", "("):
            pins = {}
            position = 3
            while statement[position] != ("sym", ")"):
                if statement[position] != ("sym", ".") or statement[position + 2] != ("sym", "("):
                    raise NetlistError(f"{path}: bad pin list: {render(statement)}")
                pin = statement[position + 1][1]
                position += 3
                if statement[position] == ("sym", ")"):
                    bits = []
                else:
                    bits, position = parse_expression(module, statement, position)
                if statement[position] != ("sym", ")"):
                    raise NetlistError(f"{path}: bad pin {pin}: {render(statement)}")
                pins[pin] = bits
                position += 1
                if statement[position] == ("sym", ","):
                    position += 1
            if position != len(statement) - 1:
                raise NetlistError(f"{path}: text after pins: {render(statement)}")
            module.instances.append((head, statement[1][1], pins))
        else:
            raise NetlistError(f"{path}: unparsed statement: {render(statement)}")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def load_design(path, design):
    modules = parse_netlist(path)
    if design not in modules:
        raise NetlistError(f"{path} holds no module {design} (found: {', '.join(modules) or 'none'})")
    return modules


# Cell models
# Yosys builds functional models from the kit's Liberty (one corner is enough for function).
# The clock gates have no function in Liberty, and the physical cells have no Liberty at all.

def liberty_files():
    files = [KIT_LIB / f"{group}_{vt}_TT.lib"
             for vt in ("L", "R", "SL") for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")]
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        raise NetlistError(f"missing Liberty (run make once to unpack the kit): {missing[0]}")
    return files


def cell_ports(text):
    """Port directions and bodies of the modules in Yosys' cell models"""
    cells = {}
    for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        direction = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output) (\w+);", body, re.M))
        assigns = dict(re.findall(r"^\s*assign (\w+) = (.*);", body, re.M))
        kind = None
        inputs = [pin for pin, value in direction.items() if value == "input"]
        outputs = [pin for pin, value in direction.items() if value == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
            function = assigns.get(outputs[0], "").replace(" ", "")
            if function == inputs[0]:
                kind = "buffer"
            elif function in (f"~{inputs[0]}", f"~({inputs[0]})"):
                kind = "inverter"
        cells[name] = {"direction": direction, "kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


def build_cells(netlists, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    liberty = out / "liberty_cells.v"
    script = out / "liberty_cells.ys"
    lines = [f"read_liberty -ignore_miss_func {file}" for file in liberty_files()]
    lines.append(f"write_verilog -noattr {liberty}")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "liberty_cells.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not liberty.is_file():
        raise NetlistError(f"yosys failed on the kit's Liberty: {result.stderr.strip()[-400:]}")
    text = liberty.read_text()
    cells = cell_ports(text)

    defined = set(cells)
    for modules in netlists:
        defined |= set(modules)
    used = sorted({master for modules in netlists for module in modules.values()
                   for master, _, _ in module.instances})

    extra = ["// Written by tests/gate/gate.py: clock gate and physical cell models"]
    icg_body = ICG_MODEL.read_text()
    for master in used:
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(icg_model(icg_body, master))
            cells[master] = {"direction": {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"},
                             "kind": None, "inputs": ["CLK", "ENA", "SE"], "outputs": ["GCLK"]}
        elif PHYSICAL.match(master):
            extra.append(f"module {master}();\nendmodule")
            cells[master] = {"direction": {}, "kind": None, "inputs": [], "outputs": []}
        elif master == "fakeram_256x64":
            continue
        else:
            raise NetlistError(f"no model for cell {master}")
    (out / "extra_cells.v").write_text("\n\n".join(extra) + "\n")
    return cells, [liberty, out / "extra_cells.v", SRAM_MODEL]


def icg_model(body, master):
    model = body.replace("ICGx1_ASAP7_75t_R", master)
    # Flop models clock on a rise to X, so a gate whose latched enable is unknown would
    # clock its flops as if enabled. The reset bench reports every such edge.
    watch = ("`ifdef WATCH_CLOCK_ENABLE\n"
             "  always @(posedge CLK) begin\n"
             "    if (`WATCH_CLOCK_ENABLE && enable_latch !== 1'b0 && enable_latch !== 1'b1) begin\n"
             "      $display(\"UNKNOWN clock enable %m\");\n"
             "    end\n"
             "  end\n"
             "`endif\n\n")
    return model.replace("endmodule", watch + "endmodule")


# Scan chains

class Chains:
    """Follows each chain from its scan input to its scan output through buffers and inverters"""

    def __init__(self, modules, design, cells):
        self.modules = modules
        self.cells = cells
        self.memo = {}
        self.design = design

    def loads(self, module):
        key = ("loads", module.name)
        if key in self.memo:
            return self.memo[key]
        loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    direction = self.pin_direction(master, pin)
                    if direction == "input":
                        bit = pin if len(bits) == 1 and not self.is_bus(master, pin) else \
                            f"{pin}[{self.bit_index(master, pin, index, len(bits))}]"
                        loads.setdefault(net, []).append((master, name, bit, pins))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, None, None))
        self.memo[key] = loads
        return loads

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        if master in self.cells:
            return self.cells[master]["direction"].get(pin)
        if master == "fakeram_256x64":
            return "output" if pin == "rd_out" else "input"
        raise NetlistError(f"no ports known for cell {master}")

    def is_bus(self, master, pin):
        return master in self.modules and pin in self.modules[master].ranges

    def bit_index(self, master, pin, index, count):
        if master in self.modules and pin in self.modules[master].ranges:
            msb, lsb = self.modules[master].ranges[pin]
            if abs(msb - lsb) + 1 != count:
                raise NetlistError(f"{master}.{pin} is connected with {count} bits")
            return msb - index if msb >= lsb else msb + index
        return count - 1 - index

    def net_of(self, pins, master, bit):
        if "[" in bit:
            pin, index = bit[:-1].split("[")
            bits = pins.get(pin, [])
            msb, lsb = self.modules[master].ranges[pin]
            position = msb - int(index) if msb >= lsb else int(index) - msb
            return bits[position] if 0 <= position < len(bits) else None
        bits = pins.get(bit, [])
        return bits[0] if bits else None

    def next_element(self, module, net, index):
        """The one chain element that a net reaches, the inversions on the way and its output net"""
        loads = self.loads(module)
        scan_outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in scan_outputs:
                found.append((("port", current), inversions, None))
            for master, name, bit, pins in loads.get(current, []):
                if master == "assign":
                    queue.append((name, inversions))
                    continue
                kind = self.cells.get(master, {}).get("kind")
                if kind in ("buffer", "inverter"):
                    output = self.cells[master]["outputs"][0]
                    driven = pins.get(output, [])
                    if driven:
                        queue.append((driven[0], inversions + (kind == "inverter")))
                elif bit == "SI" and "SE" in self.cells.get(master, {}).get("direction", {}):
                    output = "QN" if "QN" in pins else "Q"
                    found.append((("flop", name), inversions + (output == "QN"), self.net_of(pins, master, output)))
                elif master in self.modules and bit.startswith("scan_in["):
                    chain = int(bit[len("scan_in["):-1])
                    output = self.net_of(pins, master, f"scan_out[{chain}]")
                    found.append((("segment", name, master, chain), None, output))
        if len(found) != 1:
            names = ", ".join(str(element[0][1]) for element in found) or "nothing"
            raise NetlistError(f"{module.name} chain {index}: net {net} reaches {names}")
        return found[0]

    def trace(self, module_name, index):
        key = ("chain", module_name, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        elements = []
        flops = 0
        inversions = 0
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            element, steps, output = self.next_element(module, net, index)
            if element[0] == "port":
                inversions += steps
                if element[1] != f"scan_out[{index}]":
                    raise NetlistError(f"{module_name} chain {index} ends at {element[1]}")
                break
            if element[0] == "flop":
                if element[1] in seen:
                    raise NetlistError(f"{module_name} chain {index} loops at {element[1]}")
                seen.add(element[1])
                flops += 1
                inversions += steps
                elements.append(element[1])
            else:
                _, name, master, chain = element
                segment = self.trace(master, chain)
                flops += segment["flops"]
                inversions += segment["inversions"]
                elements.append((name, chain))
            if output is None:
                raise NetlistError(f"{module_name} chain {index}: {elements[-1]} has an open output")
            net = output
        result = {"flops": flops, "inversions": inversions, "elements": elements}
        self.memo[key] = result
        return result


def read_report(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) (\w+) scan_in\[\d+\] scan_out\[\d+\] (\d+) elements (\d+) flops$", line)
        segment = re.match(r"^  (\S+) chain (\d+)$", line)
        flop = re.match(r"^  (\S+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"domain": header.group(2), "count": int(header.group(3)),
                               "flops": int(header.group(4)), "elements": []}
        elif current is not None and segment:
            chains[current]["elements"].append((segment.group(1).replace("\\", ""), int(segment.group(2))))
        elif current is not None and flop:
            chains[current]["elements"].append(flop.group(1).replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["elements"]) != chain["count"]:
            raise NetlistError(f"{path}: chain {index} lists {len(chain['elements'])} of {chain['count']} elements")
    return chains


def command_chains(arguments):
    modules = load_design(arguments.netlist, arguments.design)
    netlists = [modules]
    if arguments.lane_netlist:
        lane = load_design(arguments.lane_netlist, "spmv_lane")
        modules.update({"spmv_lane": lane["spmv_lane"]})
        netlists.append(lane)
    cells, files = build_cells(netlists, arguments.out)
    for master, _, _ in modules[arguments.design].instances:
        if master in modules and master != arguments.design and not modules[master].instances:
            raise NetlistError(f"{master} is an empty module in the netlist; link the partition's netlist")

    design = modules[arguments.design]
    scan_inputs = [bit for bit in design.port_bits("input") if bit.startswith("scan_in[")]
    if not scan_inputs:
        raise NetlistError(f"{arguments.design} has no scan_in port")
    tracer = Chains(modules, arguments.design, cells)
    reports = {arguments.design: read_report(arguments.report)}
    if arguments.lane_report:
        reports["spmv_lane"] = read_report(arguments.lane_report)

    failed = False
    rows = []
    for index in range(len(scan_inputs)):
        chain = tracer.trace(arguments.design, index)
        report = reports[arguments.design].get(index)
        expected = None
        problems = []
        if report is None:
            problems.append("not in the report")
        else:
            expected = report["flops"]
            for element in report["elements"]:
                if isinstance(element, tuple):
                    lane_report = reports.get("spmv_lane")
                    if lane_report is None:
                        raise NetlistError("the top's chains pass partitions; give the partition's report")
                    expected += lane_report[element[1]]["flops"]
            if chain["elements"] != report["elements"]:
                problems.append("order differs from the report")
        if expected != chain["flops"]:
            problems.append(f"report gives {expected} flops")
        failed |= bool(problems)
        verdict = "FAIL" if problems else "ok"
        print(f"{verdict} chain {index}: {chain['flops']} flops, {chain['inversions']} inversions"
              + (f" ({'; '.join(problems)})" if problems else ""))
        rows.append(f"{index} {chain['flops']} {chain['inversions'] % 2}")

    extra = set(reports[arguments.design]) - set(range(len(scan_inputs)))
    if extra:
        print(f"FAIL report lists chains without ports: {sorted(extra)}")
        failed = True

    # Every scan flop of every level must sit on a chain
    for name, module in modules.items():
        if name not in (arguments.design, "spmv_lane") or not module.instances:
            continue
        chained = set()
        for key, value in tracer.memo.items():
            if key[0] == "chain" and key[1] == name:
                chained |= {element for element in value["elements"] if isinstance(element, str)}
        scan_flops = {instance for master, instance, pins in module.instances
                      if "SI" in cells.get(master, {}).get("direction", {})}
        if scan_flops - chained:
            print(f"FAIL {name}: {len(scan_flops - chained)} of {len(scan_flops)} scan flops on no chain,"
                  f" first {sorted(scan_flops - chained)[0]}")
            failed = True
        else:
            print(f"ok {name}: all {len(scan_flops)} scan flops on a chain")

    Path(arguments.out, "chains.txt").write_text("\n".join(rows) + "\n")
    Path(arguments.out, "files.txt").write_text("\n".join(str(file) for file in files) + "\n")
    return 1 if failed else 0


def command_cells(arguments):
    netlists = [load_design(arguments.netlist, arguments.design)]
    if arguments.lane_netlist:
        netlists.append(load_design(arguments.lane_netlist, "spmv_lane"))
    _, files = build_cells(netlists, arguments.out)
    Path(arguments.out, "files.txt").write_text("\n".join(str(file) for file in files) + "\n")
    return 0


def command_compare(arguments):
    chains = []
    for number, line in enumerate(Path(arguments.chains).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise NetlistError(f"{arguments.chains}:{number}: unparsed line: {line}")
        chains.append(tuple(int(field) for field in fields))

    inputs = []
    outputs = []
    for number, line in enumerate(Path(arguments.trace).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != len(inputs) or len(fields[1]) != len(chains) \
                or len(fields[2]) != len(chains):
            raise NetlistError(f"{arguments.trace}:{number}: unparsed line: {line}")
        inputs.append(fields[1][::-1])
        outputs.append(fields[2][::-1].lower())
    cycles = len(inputs)
    longest = max(flops for _, flops, _ in chains)
    if cycles < longest + arguments.margin:
        raise NetlistError(f"{arguments.trace}: {cycles} cycles, fewer than {longest + arguments.margin}")

    failed = False
    for index, flops, parity in chains:
        shown = [output[index] for output in outputs]
        known = [cycle for cycle, value in enumerate(shown) if value in "01"]
        if not known:
            print(f"FAIL chain {index}: output unknown in all {cycles} cycles, expected {flops} flops")
            failed = True
            continue
        delay = known[0]
        unknown_after = sum(1 for value in shown[delay:] if value not in "01")
        observed = cycles - delay
        first = int(shown[delay]) ^ int(inputs[0][index])
        mismatches = sum(1 for cycle in range(delay, cycles)
                         if shown[cycle] in "01" and int(shown[cycle]) ^ int(inputs[cycle - delay][index]) != first)
        problems = []
        if delay != flops:
            problems.append(f"first known output after {delay} cycles, chain has {flops} flops")
        if unknown_after:
            problems.append(f"{unknown_after} unknown outputs after that")
        if mismatches:
            problems.append(f"{mismatches} of {observed} bits differ from the pattern")
        if first != parity:
            problems.append(f"pattern {'inverted' if first else 'true'}, netlist predicts"
                            f" {'inverted' if parity else 'true'}")
        failed |= bool(problems)
        polarity = "inverted" if first else "true"
        if problems:
            print(f"FAIL chain {index}: {'; '.join(problems)}")
        else:
            print(f"PASS chain {index}: {flops} flops, pattern {polarity} after {delay} cycles,"
                  f" {observed} bits checked")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="trace the chains and hold them to the stitch report")
    chains.add_argument("--design", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--lane-netlist")
    chains.add_argument("--lane-report")
    chains.add_argument("--out", required=True)

    cells = commands.add_parser("cells", help="write the cell models that a netlist needs")
    cells.add_argument("--design", required=True)
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--lane-netlist")
    cells.add_argument("--out", required=True)

    compare = commands.add_parser("compare", help="check the shift trace against the chains")
    compare.add_argument("--chains", required=True)
    compare.add_argument("--trace", required=True)
    compare.add_argument("--margin", type=int, required=True)

    arguments = parser.parse_args()
    try:
        return {"chains": command_chains, "cells": command_cells, "compare": command_compare}[
            arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
