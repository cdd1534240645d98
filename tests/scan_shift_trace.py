#!/usr/bin/env python3
# Scan chain tracer for placed and routed netlists

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]():{},.;=]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def is_flop(master):
    return base_master(master).startswith("SDFH")


def buffer_kind(master):
    name = base_master(master)
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    return None


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    # Expand one connection expression into bit names, most significant first
    def bits(expression):
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                result.extend([f"const:{value[1:]}"] * int(width))
                index += 1
                continue
            name = name_of(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{expression[index + 2]}]")
                    index += 4
                continue
            width = module.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(name_of(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(take())
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            statement = []
            while tokens[position] != ";":
                statement.append(take())
            take()
            split = statement.index("=")
            for left, right in zip(bits(statement[:split]), bits(statement[split + 1:])):
                module.join(left, right)
        else:
            master = name_of(token)
            instance = name_of(take())
            pins = {}
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token != ".":
                    continue
                pin = take()
                take()
                depth = 1
                expression = []
                while True:
                    token = take()
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                pins[pin] = bits(expression)
            take()
            module.instances[instance] = (master, pins)
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.summaries = {}
        self.inputs = {}
        self.scan_outputs = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads, drivers = {}, {}
        for instance, (master, pins) in module.instances.items():
            child = self.modules.get(master)
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    net = module.find(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    if child is not None:
                        output = child.ports.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    (drivers if output else loads).setdefault(net, []).append((instance, pin_bit))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        inputs, scan_outputs = {}, {}
        for port, direction in module.ports.items():
            for bit in self.port_bits(module, port):
                if direction == "input":
                    inputs[module.find(bit)] = port
                elif port == "scan_out":
                    scan_outputs.setdefault(module.find(bit), []).append(bit)
        self.inputs[module.name] = inputs
        self.scan_outputs[module.name] = scan_outputs

    def port_bits(self, module, port):
        width = module.widths.get(port)
        if not width:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def net_of(self, module, instance, pin_bit):
        master, pins = module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            return module.find(pins[pin_bit][0])
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return module.find(nets[len(nets) - 1 - int(match.group(2))])
        return None

    # Return the clock port behind a net, through buffers, inverters and gates
    def clock_port(self, module, net):
        drivers = self.drivers[module.name]
        for _ in range(64):
            if net is None:
                return "none"
            if net in self.inputs[module.name]:
                return self.inputs[module.name][net]
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return "none"
            source, _ = sources[0]
            master, pins = module.instances[source]
            if base_master(master).startswith("ICG"):
                net = self.net_of(module, source, "CLK")
            elif buffer_kind(master):
                net = self.net_of(module, source, "A")
            else:
                return "none"
        return "none"

    # Find the scan sinks behind a net, through buffers and inverters
    def sinks(self, module, net):
        loads = self.loads[module.name]
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, invert, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            sources = self.drivers[module.name].get(net, [])
            if len(sources) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in sources[:3])
                found.append(("short", f"net {net} has {len(sources)} drivers ({names})", invert, inverters))
            for bit in self.scan_outputs[module.name].get(net, []):
                found.append(("port", bit, invert, inverters))
            for instance, pin_bit in loads.get(net, []):
                master, _ = module.instances[instance]
                if is_flop(master) and pin_bit == "SI":
                    found.append(("flop", instance, invert, inverters))
                elif master in self.modules and pin_bit.startswith("scan_in"):
                    found.append(("child", (instance, pin_bit), invert, inverters))
                elif buffer_kind(master) and pin_bit == "A":
                    output = self.net_of(module, instance, "Y")
                    if output is not None:
                        step = 1 if buffer_kind(master) == "inverter" else 0
                        pending.append((output, invert ^ step, inverters + step))
        return found

    # Follow one chain from scan_in[chain] to scan_out
    def trace(self, module_name, chain):
        module = self.modules[module_name]
        self.index(module)
        result = {"flops": [], "length": 0, "inverters": 0, "invert": 0, "clocks": set(), "error": None}
        net = module.find(f"scan_in[{chain}]")
        visited = set()
        while True:
            found = self.sinks(module, net)
            if not found:
                result["error"] = f"net {net} reaches no scan flop or scan_out"
                return result
            shorts = [item[1] for item in found if item[0] == "short"]
            if shorts:
                result["error"] = shorts[0]
                return result
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                result["error"] = f"net {net} branches to {len(found)} scan sinks ({names})"
                return result
            kind, target, invert, inverters = found[0]
            result["inverters"] += inverters
            result["invert"] ^= invert
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    result["error"] = f"chain ends at {target}"
                return result
            if target in visited:
                result["error"] = f"chain loops at {target}"
                return result
            visited.add(target)
            if kind == "flop":
                result["flops"].append(target)
                result["length"] += 1
                result["invert"] ^= 1
                result["clocks"].add(self.clock_port(module, self.net_of(module, target, "CLK")))
                net = self.net_of(module, target, "QN")
            else:
                instance, pin_bit = target
                child_chain = int(re.search(r"\[(\d+)\]", pin_bit).group(1))
                master, _ = module.instances[instance]
                inner = self.summary(master, child_chain)
                if inner["error"]:
                    result["error"] = f"{instance}: {inner['error']}"
                    return result
                result["flops"].append(f"{instance}/{child_chain}")
                result["length"] += inner["length"]
                result["inverters"] += inner["inverters"]
                result["invert"] ^= inner["invert"]
                for clock in inner["clocks"]:
                    result["clocks"].add(self.clock_port(module, self.net_of(module, instance, clock)))
                net = self.net_of(module, instance, f"scan_out[{child_chain}]")
            if net is None:
                result["error"] = f"{target} has no scan output net"
                return result

    def summary(self, module_name, chain):
        key = (module_name, chain)
        if key not in self.summaries:
            self.summaries[key] = self.trace(module_name, chain)
        return self.summaries[key]

    def flop_count(self, module_name):
        return sum(1 for master, _ in self.modules[module_name].instances.values() if is_flop(master))


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: cannot read line: {line.strip()}")
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                      "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    return chains


def check(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse(path))
    if arguments.level not in modules:
        print(f"scan_trace: no module {arguments.level} in the netlists")
        return 1
    tracer = Tracer(modules)
    top = modules[arguments.level]
    chain_count = len(tracer.port_bits(top, "scan_in"))
    if chain_count != len(tracer.port_bits(top, "scan_out")) or chain_count < 1:
        print("scan_trace: scan_in and scan_out differ in width")
        return 1

    # Read the expected chains from the flow's lists, with the bank's chains
    # counted once for each bank instance on chains that the level does not list
    expected = read_chain_list(arguments.chains)
    if arguments.child_chains:
        child = read_chain_list(arguments.child_chains)
        banks = sum(1 for master, _ in top.instances.values() if master == arguments.child)
        for chain in range(chain_count):
            if chain not in expected and chain in child:
                expected[chain] = {"clock": child[chain]["clock"], "length": banks * child[chain]["length"],
                                   "first": None, "last": None}

    failed = 0
    on_chains = 0
    for chain in range(chain_count):
        result = tracer.summary(arguments.level, chain)
        want = expected.get(chain)
        problems = []
        if want is None:
            problems.append("not in the chain list")
        on_chains += sum(1 for flop in result["flops"] if "/" not in flop)
        if result["error"]:
            problems.append(result["error"])
        else:
            if want and result["length"] != want["length"]:
                problems.append(f"chain list gives {want['length']}")
            if want and want["first"] and result["flops"] and result["flops"][0] != want["first"]:
                problems.append(f"first flop {result['flops'][0]}, chain list gives {want['first']}")
            if want and want["last"] and result["flops"] and result["flops"][-1] != want["last"]:
                problems.append(f"last flop {result['flops'][-1]}, chain list gives {want['last']}")
            if len(result["clocks"]) != 1:
                problems.append(f"clocks {' '.join(sorted(result['clocks']))}")
            elif want and want["clock"] not in result["clocks"]:
                problems.append(f"clock {' '.join(result['clocks'])}, chain list gives {want['clock']}")

        # Fall back to the listed length for the simulation's expectation
        length = want["length"] if want else result["length"]
        clock = want["clock"] if want else "clk"
        invert = (length + result["inverters"]) % 2 if problems else result["invert"]
        status = "FAIL, " + "; ".join(problems) if problems else "pass"
        print(f"CHAIN {chain} {clock} {length} {invert} {result['length']} {result['inverters']} {status}")
        if problems:
            failed += 1

    # Count the flops of the level that sit on no chain
    total = tracer.flop_count(arguments.level)
    print(f"TRACED {on_chains} {total}")
    if on_chains != total:
        failed += 1
    if arguments.child in modules and arguments.child != arguments.level:
        child_total = tracer.flop_count(arguments.child)
        child_chains = len(tracer.port_bits(modules[arguments.child], "scan_in"))
        child_on = sum(len(tracer.summary(arguments.child, chain)["flops"]) for chain in range(child_chains))
        if child_on != child_total:
            print(f"scan_trace: {child_total - child_on} of {child_total} scan flops of {arguments.child} are on no chain")
            failed += 1
    return 1 if failed else 0


# Rewrite the SI connection of one flop instance
def set_scan_input(text, instance, net):
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance)
    match = re.search(r"\n\s*SDFH\w+\s+" + name + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {instance} not found")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    pin = re.search(r"\.SI\((.*?)\)\s*[,)]", statement, flags=re.S)
    old = pin.group(1)
    start = match.end() + pin.start(1)
    return text[:start] + net + text[start + len(old):], old


def damage(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse(path))
    tracer = Tracer(modules)
    with open(arguments.netlist[0]) as handle:
        text = handle.read()

    # Cut one chain in the middle
    flops = tracer.summary(arguments.level, arguments.cut)["flops"]
    victim = flops[len(flops) // 2]
    text, _ = set_scan_input(text, victim, "1'bz")
    print(f"scan_damage: chain {arguments.cut} cut at {victim}")

    # Swap the scan inputs of two flops five apart, which drops five from the chain
    flops = tracer.summary(arguments.level, arguments.swap)["flops"]
    first, second = flops[len(flops) // 3], flops[len(flops) // 3 + 5]
    text, first_net = set_scan_input(text, first, "@@swap@@")
    text, second_net = set_scan_input(text, second, first_net)
    text = text.replace("@@swap@@", second_net)
    print(f"scan_damage: chain {arguments.swap} scan inputs of {first} and {second} swapped")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "damage"])
    parser.add_argument("level")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--chains")
    parser.add_argument("--child", default="asu_bank")
    parser.add_argument("--child-chains")
    parser.add_argument("--cut", type=int, default=1)
    parser.add_argument("--swap", type=int, default=2)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.mode == "check":
        return check(arguments)
    return damage(arguments)


if __name__ == "__main__":
    sys.exit(main())
