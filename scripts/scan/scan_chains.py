#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|<=|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
IDENTIFIER = re.compile(r"\\?[A-Za-z_]")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "logic", "tri")
IGNORED = ("always", "always_latch", "always_ff", "always_comb", "if", "else", "begin", "end", "initial",
           "parameter", "localparam", "integer", "genvar", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.decl = {}
        self.instances = []
        self.assigns = []
        self.sequential = False
        self.edge_triggered = False

    def bits(self, name):
        _, msb, lsb = self.decl[name]
        if msb is None:
            return [name]
        return [f"{name}[{index}]" for index in span(msb, lsb)]

    def direction(self, name):
        return self.decl.get(name, ("wire", None, None))[0]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(tokens):
    statement = []
    for token in tokens:
        if token in ("endmodule", "endspecify"):
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        parts = tokens[position + 1:close]
        if ":" in parts:
            colon = parts.index(":")
            return int("".join(parts[:colon])), int("".join(parts[colon + 1:])), close + 1
        return int("".join(parts)), None, close + 1
    return None, None, position


def parse_expression(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        start = 1
        for position in range(1, len(tokens)):
            token = tokens[position]
            if token == "{":
                depth += 1
            elif token == "}" and depth > 0:
                depth -= 1
            elif depth == 0 and token in (",", "}"):
                bits += parse_expression(module, tokens[start:position])
                start = position + 1
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        return [f"constant {value}"] * (int(width) if width else 1)
    name = plain(tokens[0])
    msb, lsb, _ = parse_range(tokens, 1)
    if msb is None:
        return module.bits(name) if name in module.decl else [name]
    if lsb is None:
        return [f"{name}[{msb}]"]
    return [f"{name}[{index}]" for index in span(msb, lsb)]


def parse_instance(module, statement):
    cell, name = plain(statement[0]), plain(statement[1])
    body = statement[3:-1]
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != ".":
            raise ValueError(f"{module.name}: {name} has connections by position")
        pin = plain(body[position + 1])
        depth = 0
        for end in range(position + 2, len(body)):
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
        connections[pin] = parse_expression(module, body[position + 3:end])
        position = end + 1
    module.instances.append((cell, name, connections))


def declare(module, statement):
    kind = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
        position += 1
    msb, lsb, position = parse_range(statement, position)
    for token in statement[position:]:
        if token == "=":
            break
        if token != ",":
            name = plain(token)
            if name in module.decl and kind in ("wire", "reg", "logic"):
                continue
            module.decl[name] = (kind, msb, lsb)


def declare_header(module, statement):
    kind = None
    msb = lsb = None
    position = 2
    while position < len(statement):
        token = statement[position]
        if token in ("input", "output", "inout"):
            kind, msb, lsb = token, None, None
        elif token == "[":
            msb, lsb, position = parse_range(statement, position)
            continue
        elif IDENTIFIER.match(token) and token not in ("wire", "reg", "logic", "signed"):
            module.ports.append(plain(token))
            if kind:
                module.decl[plain(token)] = (kind, msb, lsb)
        position += 1


def read_modules(path, modules):
    with open(path) as file:
        text = COMMENT.sub(" ", file.read())
    module = None
    in_specify = False
    for statement in statements(TOKEN.findall(text)):
        while statement and statement[0] in ("begin", "end"):
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0]
        if head == "specify" or in_specify:
            in_specify = statement[-1] != "endspecify"
            continue
        if head == "module":
            module = Module(plain(statement[1]))
            modules[module.name] = module
            declare_header(module, statement)
        elif head == "endmodule":
            module = None
        elif module is None or head.startswith("`") or head.startswith("$"):
            continue
        elif head in DECLARATIONS:
            declare(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif head in IGNORED or "<=" in statement or "=" in statement:
            if head.startswith("always"):
                module.sequential = True
                module.edge_triggered |= "posedge" in statement or "negedge" in statement
        elif len(statement) > 3 and statement[2] == "(" and statement[-1] == ")":
            parse_instance(module, statement)
        else:
            raise ValueError(f"{path}: cannot read '{' '.join(statement[:8])}'")
    return modules


# truth table of a one-input cell from its model's assign statements
def evaluate(module, target, inputs):
    expressions = {plain(left[0]): right for left, right in module.assigns if len(left) == 1}

    def value(name, depth):
        if name in inputs:
            return inputs[name]
        if name not in expressions or depth > 50:
            raise KeyError(name)
        code = []
        for token in expressions[name]:
            if "'" in token:
                digits = token.split("'")[1]
                code.append(str(int(digits[1:].replace("_", ""), 2 if digits[0] in "bB" else 16) & 1))
            elif IDENTIFIER.match(token):
                code.append(str(value(plain(token), depth + 1)))
            elif token in ("~", "&", "|", "^", "(", ")"):
                code.append(token)
            else:
                raise KeyError(token)
        return eval(" ".join(code)) & 1

    return value(target, 0)


def classify(module):
    inputs = [port for port in module.ports if module.direction(port) == "input"]
    outputs = [port for port in module.ports if module.direction(port) == "output"]
    names = set(module.ports)
    if module.instances:
        return ("partition", None)
    if {"CLK", "GCLK"} <= names:
        return ("clock_gate", "GCLK")
    if module.edge_triggered and {"CLK", "D"} <= names and len(outputs) == 1 and outputs[0] in ("Q", "QN"):
        return ("scan_flop" if {"SI", "SE"} <= names else "flop", outputs[0])
    if len(inputs) == 1 and len(outputs) == 1 and not module.sequential:
        try:
            table = [evaluate(module, outputs[0], {inputs[0]: bit}) for bit in (0, 1)]
        except (KeyError, SyntaxError):
            return ("logic", None)
        if table == [0, 1]:
            return ("buffer", outputs[0])
        if table == [1, 0]:
            return ("inverter", outputs[0])
    return ("logic", None)


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)
        self.pins = []
        self.output_ports = set()
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction(port) == "input":
                    self.driver[bit] = ("port", bit)
                elif module.direction(port) == "output":
                    self.output_ports.add(bit)
        for left, right in module.assigns:
            for target, source in zip(parse_expression(module, left), parse_expression(module, right)):
                self.driver[target] = ("alias", source)
                self.aliases[source].append(target)
        for index, (cell, name, connections) in enumerate(module.instances):
            if cell not in library:
                raise KeyError(f"{module.name}: no model of {cell} ({name})")
            master = library[cell]
            resolved = {}
            for pin, nets in connections.items():
                if pin not in master.decl:
                    raise KeyError(f"{module.name}: {cell} has no pin {pin} ({name})")
                pin_bits = master.bits(pin)
                if nets and len(nets) != len(pin_bits):
                    raise ValueError(f"{module.name}: {name}.{pin} connects {len(nets)} bits to {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    resolved[pin_bit] = net
                    if master.direction(pin) == "output":
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pins.append(resolved)

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]


def base(pin_bit):
    return pin_bit.split("[")[0]


def bit_index(pin_bit):
    match = re.match(r"\w+\[(\d+)\]$", pin_bit)
    return int(match.group(1)) if match else None


class Tracer:
    def __init__(self, library):
        self.library = library
        self.classes = {name: classify(module) for name, module in library.items()}
        self.results = {}

    def kind(self, cell):
        return self.classes.get(cell, ("logic", None))

    def trace(self, module_name):
        if module_name in self.results:
            return self.results[module_name]
        module = self.library[module_name]
        for cell, _, _ in module.instances:
            if self.kind(cell)[0] == "partition":
                self.trace(cell)
        netlist = Netlist(module, self.library)
        self.enable_tree = self.fanout(netlist, "scan_en")
        self.roots = {}
        result = {"chains": {}, "errors": [], "scan_flops": 0}
        members = set()
        if "scan_in" in module.decl:
            for bit in module.bits("scan_in"):
                chain = self.walk(netlist, bit)
                result["chains"][bit_index(bit)] = chain
                members |= set(chain.pop("members"))
        off_chains = []
        off_enable = []
        for index in range(len(module.instances)):
            kind = self.kind(netlist.cell(index))[0]
            if kind == "scan_flop":
                result["scan_flops"] += 1
                if index not in members:
                    off_chains.append(netlist.name(index))
            enable = {"scan_flop": "SE", "clock_gate": "SE", "partition": "scan_en"}.get(kind)
            if enable and netlist.pins[index].get(enable) not in self.enable_tree:
                off_enable.append(f"{netlist.name(index)}/{enable}")
        if off_chains:
            result["errors"].append(f"{module_name}: {len(off_chains)} scan flops are on no chain "
                                    f"({', '.join(off_chains[:3])}{', ...' if len(off_chains) > 3 else ''})")
        if off_enable:
            result["errors"].append(f"{module_name}: {len(off_enable)} scan enables are not driven from scan_en "
                                    f"({', '.join(off_enable[:3])}{', ...' if len(off_enable) > 3 else ''})")
        self.results[module_name] = result
        return result

    # nets reached from a port through buffers
    def fanout(self, netlist, port):
        tree = set()
        pending = [net for net, driver in netlist.driver.items() if driver == ("port", port)]
        while pending:
            net = pending.pop()
            if net is None or net in tree:
                continue
            tree.add(net)
            pending += netlist.aliases[net]
            for index, _ in netlist.loads[net]:
                kind, output = self.kind(netlist.cell(index))
                if kind == "buffer":
                    pending.append(netlist.pins[index].get(output))
        return tree

    def clock_root(self, netlist, net):
        visited = []
        root = "unresolved"
        for _ in range(100):
            if net in self.roots:
                root = self.roots[net]
                break
            visited.append(net)
            driver = netlist.driver.get(net)
            if driver is None:
                root = "constant" if net and net.startswith("constant") else "undriven"
                break
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            index = driver[0]
            kind, _ = self.kind(netlist.cell(index))
            master = self.library[netlist.cell(index)]
            if kind in ("buffer", "inverter"):
                net = next(net for pin, net in netlist.pins[index].items() if master.direction(base(pin)) == "input")
            elif kind == "clock_gate":
                net = netlist.pins[index].get("CLK")
            else:
                root = f"logic at {netlist.name(index)}"
                break
        for net in visited:
            self.roots[net] = root
        return root

    # the next scan inputs that a net reaches through buffers and inverters
    def next_points(self, netlist, net, from_scan_flop):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversion = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            pending += [(alias, inversion) for alias in netlist.aliases[net]]
            if net in netlist.output_ports and base(net) == "scan_out":
                found.append(("port", net, inversion))
            for index, pin in netlist.loads[net]:
                kind, output = self.kind(netlist.cell(index))
                if kind == "scan_flop" and pin == "SI":
                    found.append(("scan_flop", index, inversion))
                elif kind == "flop" and pin == "D" and not from_scan_flop:
                    found.append(("flop", index, inversion))
                elif kind == "partition" and base(pin) == "scan_in":
                    found.append(("partition", (index, pin), inversion))
                elif kind in ("buffer", "inverter"):
                    pending.append((netlist.pins[index].get(output), inversion ^ (kind == "inverter")))
        return found

    def point_name(self, netlist, point):
        kind, target, _ = point
        if kind == "port":
            return target
        if kind == "partition":
            return f"{netlist.name(target[0])}/{target[1]}"
        return netlist.name(target)

    def walk(self, netlist, start):
        chain = {"start": start, "end": None, "length": 0, "inverting": 0, "domains": set(), "path": [],
                 "members": [], "error": None}
        net = start
        from_scan_flop = False
        visited = set()
        while True:
            points = self.next_points(netlist, net, from_scan_flop)
            where = chain["path"][-1] if chain["path"] else start
            if not points:
                chain["error"] = f"cut after {where}, whose net {net} reaches no scan input"
                break
            if len(points) > 1:
                names = ", ".join(self.point_name(netlist, point) for point in points[:4])
                chain["error"] = f"forks after {where} to {names}"
                break
            kind, target, inversion = points[0]
            chain["inverting"] ^= inversion
            if kind == "port":
                chain["end"] = target
                break
            index = target[0] if kind == "partition" else target
            if index in visited:
                chain["error"] = f"loops back to {netlist.name(index)}"
                break
            visited.add(index)
            chain["members"].append(index)
            cell = netlist.cell(index)
            pins = netlist.pins[index]
            if kind == "partition":
                label = f"{netlist.name(index)}/{target[1]}"
                inner = self.results[cell]["chains"].get(bit_index(target[1]))
                if inner is None or inner["error"]:
                    chain["error"] = f"{label} does not trace" + (f": {inner['error']}" if inner else "")
                    break
                chain["length"] += inner["length"]
                chain["inverting"] ^= inner["inverting"]
                for domain in inner["domains"]:
                    chain["domains"].add(self.clock_root(netlist, pins[domain]) if domain in pins else f"{label} {domain}")
                chain["path"].append(f"{label}..{inner['end']}")
                net = pins.get(inner["end"])
                from_scan_flop = False
                continue
            output = self.kind(cell)[1]
            chain["length"] += 1
            chain["inverting"] ^= output == "QN"
            chain["domains"].add(self.clock_root(netlist, pins.get("CLK")))
            chain["path"].append(netlist.name(index))
            net = pins.get(output)
            from_scan_flop = kind == "scan_flop"
        chain["domains"] = sorted(chain["domains"])
        return chain


def short_path(path):
    if any(".." in step for step in path) or len(path) <= 4:
        return " ".join(path)
    return f"{path[0]} {path[1]} ... {path[-2]} {path[-1]}"


def command_trace(arguments):
    library = {}
    try:
        for path in arguments.models + arguments.netlists:
            read_modules(path, library)
        if arguments.top not in library:
            raise KeyError(f"no module {arguments.top} in the netlists")
        tracer = Tracer(library)
        tracer.trace(arguments.top)
    except (KeyError, ValueError, OSError) as error:
        print(f"FAIL trace: {error.args[0] if error.args else error}")
        return 1
    errors = []
    for name, result in sorted(tracer.results.items()):
        errors += result["errors"]
        on_chains = sum(chain["length"] for chain in result["chains"].values() if not chain["error"])
        print(f"INFO {name}: {len(result['chains'])} chains, {result['scan_flops']} scan flops of its own, "
              f"{on_chains} flops on traced chains")
        if name == arguments.top:
            continue
        for index, chain in sorted(result["chains"].items()):
            print(f"INFO   scan_in[{index}] to {chain['end'] or '-'}: {chain['length']} flops, "
                  f"{'inverting' if chain['inverting'] else 'not inverting'}" + (f", {chain['error']}" if chain["error"] else ""))
    rows = []
    for index, chain in sorted(tracer.results[arguments.top]["chains"].items()):
        problems = []
        warnings = []
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["end"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['end']}")
        if len(chain["domains"]) != 1:
            warnings.append(f"clock domains {', '.join(chain['domains']) or 'none'}")
        if chain["length"] > arguments.max_length:
            warnings.append(f"{chain['length']} flops, over {arguments.max_length}")
        rows.append({"chain": index, "length": chain["length"], "inverting": chain["inverting"],
                     "domain": ",".join(chain["domains"]), "problems": problems, "warnings": warnings})
        print(f"INFO chain {index}: {short_path(chain['path'])}")
    with open(arguments.output, "w") as file:
        json.dump({"chains": rows, "errors": errors}, file, indent=1)
    for error in errors:
        print(f"FAIL trace: {error}")
    return 1 if errors or any(row["problems"] for row in rows) else 0


# alternating bits, then pairs, then random bits, each chain in its own phase and seed
def stream(chain, cycles, seed):
    generator = random.Random(seed * 1000 + chain)
    bits = []
    for cycle in range(cycles):
        if cycle < 64:
            bits.append((cycle + chain) % 2)
        elif cycle < 128:
            bits.append(((cycle + chain) // 2) % 2)
        else:
            bits.append(generator.randrange(2))
    return bits


def command_patterns(arguments):
    with open(arguments.chains) as file:
        rows = json.load(file)["chains"]
    count = len(rows)
    cycles = 2 * max([row["length"] for row in rows] + [1]) + 64
    streams = [stream(chain, cycles, arguments.seed) for chain in range(count)]
    with open(arguments.output, "w") as file:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(count))
            file.write(f"{word:0{(count + 3) // 4}x}\n")
    print(count, cycles)
    return 0


def read_dump(path, count):
    rows = []
    with open(path) as file:
        for line in file:
            text = line.strip().lower().rjust((count + 3) // 4, "0")
            bits = []
            for chain in range(count):
                digit = text[len(text) - 1 - chain // 4]
                bits.append("x" if digit in "xz" else (int(digit, 16) >> (chain % 4)) & 1)
            rows.append(bits)
    return rows


def command_check(arguments):
    with open(arguments.chains) as file:
        traced = json.load(file)
    rows = traced["chains"]
    count = len(rows)
    dumps = [read_dump(path, count) for path in arguments.dumps]
    cycles = min(len(dump) for dump in dumps)
    streams = [stream(chain, cycles, arguments.seed) for chain in range(count)]
    failed = 0
    print(f"{'chain':>5}  {'length':>6}  {'inverting':<9}  {'domain':<8}  {'checked':>7}  result")
    for row in rows:
        chain, length, inverting = row["chain"], row["length"], row["inverting"]
        notes = list(row["problems"])
        checked = max(cycles - length, 0)
        if not notes and checked < length:
            notes.append(f"only {checked} bits after the chain filled")
        for run, dump in enumerate(dumps, 1):
            if row["problems"]:
                break
            unknown = [cycle for cycle in range(length, cycles) if dump[cycle][chain] == "x"]
            wrong = [cycle for cycle in range(length, cycles)
                     if dump[cycle][chain] != "x" and dump[cycle][chain] != streams[chain][cycle - length] ^ inverting]
            if unknown:
                notes.append(f"run {run}: X from cycle {unknown[0]} ({len(unknown)} bits)")
            if wrong:
                notes.append(f"run {run}: {len(wrong)} of {checked} bits wrong, the first at cycle {wrong[0]}")
        failed += bool(notes)
        result = "FAIL " + "; ".join(notes) if notes else "PASS"
        print(f"{chain:>5}  {length:>6}  {'yes' if inverting else 'no':<9}  {row['domain']:<8}  {checked:>7}  {result}")
    for row in rows:
        for warning in row["warnings"]:
            print(f"WARN chain {row['chain']}: {warning}")
    for error in traced["errors"]:
        print(f"FAIL trace: {error}")
    if failed or traced["errors"] or not rows:
        others = len(traced["errors"])
        print(f"FAIL scan_sim: {failed} of {count} chains failed, {others} other trace error{'' if others == 1 else 's'}")
        return 1
    print(f"PASS scan_sim: {count} chains, {len(dumps)} runs of {cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chains of a gate-level netlist: trace, patterns and check")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", default="drf_top")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--netlists", nargs="+", required=True)
    trace.add_argument("--max-length", type=int, default=1000)
    trace.add_argument("--output", required=True)
    patterns = commands.add_parser("patterns")
    patterns.add_argument("--chains", required=True)
    patterns.add_argument("--seed", type=int, default=1)
    patterns.add_argument("--output", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("dumps", nargs="+")
    arguments = parser.parse_args()
    handler = {"trace": command_trace, "patterns": command_patterns, "check": command_check}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
