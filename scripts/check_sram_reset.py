#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

sys.setrecursionlimit(100000)


class CheckError(Exception):
    pass


# LIBERTY

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in LIB_TOKEN.finditer(line):
            tokens.append((match.group(0), number))
    position = 0

    def parse_group_body():
        nonlocal position
        body = []
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: unexpected end of file")
            word, line = tokens[position]
            if word == "}":
                position += 1
                return body
            if word in "(){}:;,":
                raise CheckError(f"{path}:{line}: cannot parse '{word}'")
            position += 1
            following = tokens[position][0] if position < len(tokens) else ""
            if following == ":":
                position += 1
                value = []
                while position < len(tokens):
                    token, token_line = tokens[position]
                    if token == ";":
                        position += 1
                        break
                    if token == "}" or token_line != line:
                        break
                    value.append(token)
                    position += 1
                body.append(("attr", word, " ".join(v.strip('"') for v in value)))
            elif following == "(":
                position += 1
                args = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        args.append(tokens[position][0].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    body.append(("group", word, args, parse_group_body()))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    body.append(("complex", word, args))
            else:
                raise CheckError(f"{path}:{line}: cannot parse '{word} {following}'")

    if not tokens or tokens[0][0] != "library":
        raise CheckError(f"{path}: not a Liberty library")
    position = 1
    while tokens[position][0] != "{":
        position += 1
    position += 1
    return parse_group_body()


def attributes(body):
    return {item[1]: item[2] for item in body if item[0] == "attr"}


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression))


def liberty_cells(paths):
    """Return cell name -> description, from every library given."""
    cells = {}
    for path in paths:
        library = read_liberty(path)
        bus_types = {}
        for _, _, args, body in groups(library, "type"):
            values = attributes(body)
            bus_types[args[0]] = (int(values["bit_from"]), int(values["bit_to"]))
        for _, _, args, body in groups(library, "cell"):
            cell = {"pins": {}, "function": {}, "clock": set(), "async": {},
                    "sequential": False, "macro": bool(groups(body, "memory"))}
            for kind in ("ff", "latch", "statetable"):
                for _, _, _, state_body in groups(body, kind):
                    cell["sequential"] = True
                    values = attributes(state_body)
                    for key in ("clear", "preset"):
                        if key in values:
                            for pin in expression_pins(values[key]):
                                inactive = "1" if values[key].strip().startswith("!") else "0"
                                cell["async"][pin] = inactive
            if "clock_gating_integrated_cell" in attributes(body):
                cell["sequential"] = True
            for kind in ("pin", "bus"):
                for _, _, pin_args, pin_body in groups(body, kind):
                    values = attributes(pin_body)
                    name = pin_args[0]
                    direction = values.get("direction", "")
                    width = None
                    if kind == "bus":
                        if values.get("bus_type") not in bus_types:
                            raise CheckError(f"{path}: bus {name} of {args[0]} has no known type")
                        width = bus_types[values["bus_type"]]
                    cell["pins"][name] = (direction, width)
                    if values.get("clock") == "true":
                        cell["clock"].add(name)
                    if "function" in values and direction == "output":
                        cell["function"][name] = values["function"]
            cells[args[0]] = cell
    return cells


# BOOLEAN FUNCTIONS

FUNCTIONS = {}


def compile_function(expression):
    """Turn a Liberty function into a Python function of a dict of pin values."""
    if expression in FUNCTIONS:
        return FUNCTIONS[expression]
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&*|+^()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def parse_or():
        nonlocal position
        source = parse_xor()
        while peek() in ("|", "+"):
            position += 1
            source = f"({source} | {parse_xor()})"
        return source

    def parse_xor():
        nonlocal position
        source = parse_and()
        while peek() == "^":
            position += 1
            source = f"({source} ^ {parse_and()})"
        return source

    def parse_and():
        nonlocal position
        source = parse_unary()
        while peek() in ("&", "*") or re.match(r"[A-Za-z_01(!]", peek()):
            if peek() in ("&", "*"):
                position += 1
            source = f"({source} & {parse_unary()})"
        return source

    def parse_unary():
        nonlocal position
        if peek() == "!":
            position += 1
            return f"(1 ^ {parse_unary()})"
        token = peek()
        position += 1
        if token == "(":
            source = parse_or()
            if peek() != ")":
                raise CheckError(f"cannot parse the function '{expression}'")
            position += 1
        elif token in ("0", "1"):
            source = token
        elif re.match(r"[A-Za-z_]", token):
            source = f"v['{token}']"
        else:
            raise CheckError(f"cannot parse the function '{expression}'")
        while peek() == "'":
            position += 1
            source = f"(1 ^ {source})"
        return source

    source = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot parse the function '{expression}'")
    FUNCTIONS[expression] = eval("lambda v: " + source)
    return FUNCTIONS[expression]


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    lines = []
    for number, line in enumerate(text.split("\n"), 1):
        found = VERILOG_TOKEN.findall(line)
        tokens.extend(found)
        lines.extend([number] * len(found))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{lines[position - 1]}: expected '{expected}' and found '{token}'")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def parse_expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(parse_expression(module))
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}:{lines[position - 1]}: cannot parse '{separator}' in a concatenation")
        if re.match(r"\d+'[bB]", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            digits = digits.rjust(width, "0")
            return ["const:" + digit for digit in digits[-width:]]
        if re.match(r"\d+'[hH]", token):
            width = int(token.split("'")[0])
            value = int(token.split("'")[1][1:].replace("_", ""), 16)
            return ["const:" + str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        if net in module["ranges"]:
            high, low = module["ranges"][net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        if net not in module["scalars"]:
            raise CheckError(f"{path}:{lines[position - 1]}: net {net} is not declared")
        return [net]

    while position < len(tokens):
        take("module")
        module = {"name": name(take()), "ports": {}, "ranges": {}, "scalars": set(),
                  "instances": [], "assigns": []}
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds = parse_range() if tokens[position] == "[" else None
                while True:
                    net = name(take())
                    if bounds:
                        module["ranges"][net] = bounds
                    else:
                        module["scalars"].add(net)
                    if token != "wire":
                        module["ports"][net] = token
                    if take() == ";":
                        break
            elif token == "assign":
                target = parse_expression(module)
                take("=")
                source = parse_expression(module)
                take(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assign of unequal widths")
                module["assigns"].extend(zip(target, source))
            elif re.match(r"\\?[A-Za-z_]", token):
                cell = name(token)
                instance = name(take())
                take("(")
                connections = {}
                if tokens[position] != ")":
                    while True:
                        take(".")
                        pin = name(take())
                        take("(")
                        connections[pin] = parse_expression(module) if tokens[position] != ")" else []
                        take(")")
                        if take() == ")":
                            break
                else:
                    take(")")
                take(";")
                module["instances"].append((cell, instance, connections))
            else:
                raise CheckError(f"{path}:{lines[position - 1]}: cannot parse '{token}'")
        modules[module["name"]] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def port_bits(module, port):
    if port in module["ranges"]:
        high, low = module["ranges"][port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# DESIGN GRAPH

class Design:
    def __init__(self, module, cells, partitions, constants, explicit):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.driver = {}
        self.instances = {}
        for port, direction in module["ports"].items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.driver[bit] = ("port", port, bit)
        for target, source in module["assigns"]:
            self.drive(target, ("assign", source))
        for cell, instance, connections in module["instances"]:
            pins = {}
            for pin, bits in connections.items():
                direction = self.pin_direction(cell, pin, instance)
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, index, len(bits))
                    pins[pin_bit] = bit
                    if direction == "output":
                        self.drive(bit, ("cell", instance, pin_bit))
            self.instances[instance] = (cell, pins)
        self.constant = {}
        for port, value in constants.items():
            if port not in module["ports"]:
                if port == "test_mode" and not explicit:
                    continue
                raise CheckError(f"case constant {port} is not a port of {module['name']}")
            for bit in port_bits(module, port):
                self.constant[bit] = value
        self.propagate_constants()

    def drive(self, bit, source):
        if bit.startswith("const:"):
            return
        if bit in self.driver:
            raise CheckError(f"net {bit} has more than one driver")
        self.driver[bit] = source

    def pin_direction(self, cell, pin, instance):
        if cell in self.partitions:
            direction = self.partitions[cell].module["ports"].get(pin)
        elif cell in self.cells:
            direction = self.cells[cell]["pins"].get(pin, (None, None))[0]
        else:
            raise CheckError(f"instance {instance} is of cell {cell}, which no Liberty file or partition gives")
        if direction not in ("input", "output"):
            raise CheckError(f"pin {pin} of {cell} has no direction")
        return direction

    def pin_bit(self, cell, pin, index, count):
        if cell in self.partitions:
            bits = port_bits(self.partitions[cell].module, pin)
            if len(bits) != count:
                raise CheckError(f"pin {pin} of {cell} has {len(bits)} bits and {count} connected")
            return bits[index]
        width = self.cells[cell]["pins"][pin][1]
        if width is None:
            if count != 1:
                raise CheckError(f"pin {pin} of {cell} takes one bit and has {count}")
            return pin
        first, last = width
        if abs(first - last) + 1 != count:
            raise CheckError(f"bus {pin} of {cell} has {abs(first - last) + 1} bits and {count} connected")
        high, low = max(first, last), min(first, last)
        return f"{pin}[{high - index}]"

    def cell_inputs(self, cell, pin):
        function = self.cells[cell]["function"].get(pin)
        if function is None:
            return None, []
        names = sorted(expression_pins(function))
        return function, names

    def propagate_constants(self):
        changed = True
        while changed:
            changed = False
            for bit, source in self.driver.items():
                if bit in self.constant:
                    continue
                value = self.source_constant(source)
                if value is not None:
                    self.constant[bit] = value
                    changed = True

    def net_constant(self, bit):
        if bit.startswith("const:"):
            return bit[6:]
        return self.constant.get(bit)

    def source_constant(self, source):
        if source[0] == "assign":
            return self.net_constant(source[1])
        if source[0] != "cell":
            return None
        cell, pins = self.instances[source[1]]
        if cell in self.partitions or self.cells[cell]["sequential"] or self.cells[cell]["macro"]:
            return None
        function, names = self.cell_inputs(cell, source[2])
        if function is None:
            return None
        evaluate = compile_function(function)
        known = {n: self.net_constant(pins.get(n, "const:0")) for n in names}
        free = [n for n in names if known[n] is None]
        results = set()
        for values in itertools.product("01", repeat=len(free)):
            assignment = {n: int(known[n]) for n in names if known[n] is not None}
            assignment.update({n: int(v) for n, v in zip(free, values)})
            results.add(evaluate(assignment))
            if len(results) > 1:
                return None
        return str(results.pop())

    def relevant_inputs(self, instance, pin):
        """Inputs of a combinational output that can still change it under the constants."""
        cell, pins = self.instances[instance]
        function, names = self.cell_inputs(cell, pin)
        if function is None:
            raise CheckError(f"output {pin} of {cell} has no function")
        evaluate = compile_function(function)
        known = {n: self.net_constant(pins.get(n, "const:0")) for n in names}
        free = [n for n in names if known[n] is None]
        relevant = []
        for name in free:
            others = [n for n in free if n != name]
            for values in itertools.product((0, 1), repeat=len(others)):
                assignment = {n: int(known[n]) for n in names if known[n] is not None}
                assignment.update(zip(others, values))
                assignment[name] = 0
                low = evaluate(assignment)
                assignment[name] = 1
                if evaluate(assignment) != low:
                    relevant.append(pins[name])
                    break
        return relevant

    def fan_in(self, bit, memo):
        """Sources of a net through combinational logic: registers, ports, macro and partition outputs."""
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if self.net_constant(bit) is not None:
            return memo[bit]
        source = self.driver.get(bit)
        if source is None:
            raise CheckError(f"net {bit} has no driver")
        if source[0] == "port":
            result = frozenset([("port", source[1], source[2])])
        elif source[0] == "assign":
            result = self.fan_in(source[1], memo)
        else:
            instance, pin = source[1], source[2]
            cell = self.instances[instance][0]
            if cell in self.partitions:
                result = frozenset([("partition", instance, pin)])
            elif self.cells[cell]["sequential"]:
                result = frozenset([("register", instance, pin)])
            elif self.cells[cell]["macro"]:
                result = frozenset([("macro", instance, pin)])
            else:
                result = frozenset()
                for input_bit in self.relevant_inputs(instance, pin):
                    result |= self.fan_in(input_bit, memo)
        memo[bit] = result
        return result

    def asynchronous(self, source, memo):
        """Whether a source of a reset net asserts asynchronously, and the reason."""
        if source[0] == "port":
            return f"port {source[1]}"
        if source[0] == "register":
            if self.active_async_pins(source[1]):
                return f"register {register_name(source[1])}"
            return None
        if source[0] == "partition":
            partition = self.partitions[self.instances[source[1]][0]]
            reason = partition.output_reset_sources.get(source[2])
            return f"{source[1]}/{source[2]} from {reason}" if reason else None
        return None

    def active_async_pins(self, instance):
        cell, pins = self.instances[instance]
        active = []
        for pin, inactive in self.cells[cell]["async"].items():
            value = self.net_constant(pins.get(pin, "const:" + inactive))
            if value != inactive:
                active.append(pin)
        return active

    def register_reset(self, instance, memo):
        """The first asynchronously asserting source of a register's clear or set, if any."""
        cell, pins = self.instances[instance]
        for pin in self.active_async_pins(instance):
            for source in sorted(self.fan_in(pins[pin], memo)):
                reason = self.asynchronous(source, memo)
                if reason:
                    return f"{pin} from {reason}"
        return None


def register_name(instance):
    return instance.split("$")[0]


def macro_sinks(design):
    sinks = []
    for instance, (cell, pins) in sorted(design.instances.items()):
        if cell in design.partitions or not design.cells[cell]["macro"]:
            continue
        description = design.cells[cell]
        for pin_bit, bit in pins.items():
            pin = pin_bit.split("[")[0]
            if description["pins"][pin][0] != "input" or pin in description["clock"]:
                continue
            if pin in ("A_DLY", "B_DLY"):
                continue
            sinks.append((instance, pin_bit, bit))
    return sinks


# A partition held as a black box contributes, as sinks, its input pins that
# reach SRAM pins inside it through logic alone.
def partition_sinks(design):
    sinks = []
    for instance, (cell, pins) in sorted(design.instances.items()):
        if cell not in design.partitions:
            continue
        for pin_bit in sorted(design.partitions[cell].inputs_to_sram):
            if pin_bit in pins:
                sinks.append((instance, pin_bit, pins[pin_bit]))
    return sinks


def analyse(design, sinks):
    """Check every sink; return offenders and the counts for the summary."""
    memo = {}
    reset_memo = {}
    registers = {}
    offenders = {}
    for instance, pin_bit, bit in sinks:
        for source in sorted(design.fan_in(bit, memo)):
            if source[0] == "port" and design.is_reset_port(source[1]):
                offenders.setdefault(f"port {source[1]}", (f"{instance}/{pin_bit}", "a reset port", 0))
            if source[0] == "partition":
                partition = design.partitions[design.instances[source[1]][0]]
                reason = partition.output_async_registers.get(source[2])
                if reason:
                    key = f"{source[1]}/{source[2]}"
                    offenders.setdefault(key, (f"{instance}/{pin_bit}", reason, 0))
            if source[0] != "register":
                continue
            name = source[1]
            if name not in registers:
                registers[name] = design.register_reset(name, reset_memo)
            if registers[name]:
                first = offenders.get(register_name(name))
                count = first[2] + 1 if first else 1
                target = first[0] if first else f"{instance}/{pin_bit}"
                offenders[register_name(name)] = (target, registers[name], count)
    return offenders, registers


def summarize_partition(design):
    """The partition's inputs that reach SRAM pins through logic, and what drives its outputs."""
    memo = {}
    design.inputs_to_sram = {}
    for instance, pin_bit, bit in macro_sinks(design):
        for source in design.fan_in(bit, memo):
            if source[0] == "port":
                design.inputs_to_sram.setdefault(source[2], f"{instance}/{pin_bit}")
    reset_memo = {}
    design.output_reset_sources = {}
    design.output_async_registers = {}
    for port, direction in design.module["ports"].items():
        if direction != "output":
            continue
        for bit in port_bits(design.module, port):
            for source in sorted(design.fan_in(bit, memo)):
                reason = design.asynchronous(source, reset_memo)
                if reason:
                    design.output_reset_sources.setdefault(bit, reason)
                if source[0] == "register":
                    reset = design.register_reset(source[1], reset_memo)
                    if reset:
                        design.output_async_registers.setdefault(
                            bit, f"{register_name(source[1])} ({reset})")


def reset_ports(design):
    """Input ports that reach an asynchronous clear or set pin."""
    memo = {}
    ports = set()
    for instance, (cell, pins) in design.instances.items():
        if cell in design.partitions:
            continue
        for pin in design.active_async_pins(instance) if design.cells[cell]["sequential"] else []:
            for source in design.fan_in(pins[pin], memo):
                if source[0] == "port":
                    ports.add(source[1])
    for instance, (cell, pins) in design.instances.items():
        if cell in design.partitions:
            for bit in design.partitions[cell].reset_inputs:
                if bit in pins:
                    for source in design.fan_in(pins[bit], memo):
                        if source[0] == "port":
                            ports.add(source[1])
    return ports


def load(path, cells, partitions, constants, explicit, top=None):
    modules = read_netlist(path)
    names = [top] if top else [n for n in modules if modules[n]["instances"]]
    if top and top not in modules:
        raise CheckError(f"{path}: no module {top}")
    if len(names) != 1:
        raise CheckError(f"{path}: holds {len(names)} modules with cells; name the top with --top")
    design = Design(modules[names[0]], cells, partitions, constants, "test_mode" in explicit)
    ports = reset_ports(design)
    design.is_reset_port = lambda port: port in ports
    design.reset_inputs = {bit for port in ports for bit in port_bits(design.module, port)}
    return design


def main():
    parser = argparse.ArgumentParser(
        description="Fail where a register that reaches an SRAM pin through logic is cleared by a "
                    "reset that asserts asynchronously.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells or macros, once a file")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the netlist holds as a black box")
    parser.add_argument("--case", action="append", default=[],
                        help="port held at a constant, PORT=0 or PORT=1 (test_mode=0 wherever "
                             "the netlist has that port)")
    parser.add_argument("--top", help="module to check, where the file holds several")
    arguments = parser.parse_args()

    try:
        # Functional mode only: with test_mode at 0 the synchronizers' scan
        # bypass drops out of every reset path.
        constants = {"test_mode": "0"}
        explicit = set()
        for case in arguments.case:
            port, _, value = case.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"case constant {case} is not PORT=0 or PORT=1")
            constants[port] = value
            explicit.add(port)
        cells = liberty_cells(arguments.liberty)

        partitions = {}
        for path in arguments.partition:
            partition = load(path, cells, {}, constants, explicit)
            if not macro_sinks(partition):
                raise CheckError(f"{path}: no SRAM macro found")
            summarize_partition(partition)
            partitions[partition.module["name"]] = partition
            reached = sorted(partition.inputs_to_sram.items())
            listed = ", ".join(f"{bit} ({target})" for bit, target in reached) or "none"
            print(f"partition {partition.module['name']}: inputs that reach SRAM pins through logic: {listed}")

        design = load(arguments.netlist, cells, partitions, constants, explicit, arguments.top)
        macros = macro_sinks(design)
        if not macros:
            raise CheckError(f"{arguments.netlist}: no SRAM macro found")
        sinks = macros + partition_sinks(design)
        offenders, registers = analyse(design, sinks)
    except CheckError as error:
        print(f"ERROR: {error}")
        return 1

    for name, (target, reason, count) in sorted(offenders.items()):
        more = f" and {count - 1} more" if count > 1 else ""
        print(f"FAIL: {name} reaches {target}{more}, cleared asynchronously ({reason})")
    instances = {instance for instance, _, _ in macros}
    unreset = sum(1 for name in registers if not design.active_async_pins(name))
    print(f"{design.module['name']}: {len(instances)} macros, {len(macros)} macro pins, "
          f"{len(sinks) - len(macros)} partition pins, {len(registers)} registers checked "
          f"({unreset} unreset, {len(registers) - unreset} with a clear or set), {len(offenders)} failing")
    if offenders:
        return 1
    print("PASS: every register that reaches an SRAM pin is unreset or cleared at clock edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
