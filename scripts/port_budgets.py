#!/usr/bin/env python3
# Bank port budgets and cross-checks

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

PARTITION = "asu_bank"
TOP = "asu_top"
EDGES = ("west", "east", "south", "north")
GROUPS = (
    ("write", "write bus", ("wq_*",)),
    ("request", "request bus", ("rq_*",)),
    ("return", "return bus", ("rt_*",)),
    ("reset", "core reset", ("rst_n",)),
    ("scan", "scan feeds", ("scan_in*", "scan_out*", "scan_en")),
)
POSITION_TOLERANCE_UM = 0.0005
DELAY_TOLERANCE_PS = 0.5

problems = []


def say(text):
    print(f"port_budgets: {text}", flush=True)


def count(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def fail(text):
    problems.append(text)
    say(f"FAIL {text}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"port_budgets: FAIL cannot read {path}: {error.strerror}")


def table(path, columns):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != columns:
            raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
        rows.append(words)
    return rows


# Pin order files of one level
def read_pin_order(folder, level):
    pins = {}
    outline = None
    for edge in EDGES:
        path = Path(folder) / f"{level}.{edge}.pins"
        header = read_lines(path)[:1]
        found = re.match(r"# \S+ \S+ edge, outline (\S+) (\S+) um", header[0]) if header else None
        if not found:
            raise SystemExit(f"port_budgets: FAIL {path} has no outline line")
        outline = (float(found.group(1)), float(found.group(2)))
        for name, layer, x, y, direction in table(path, 5):
            if name in pins:
                fail(f"pin {name} of {level} is listed twice")
            pins[name] = {"layer": layer, "x": float(x), "y": float(y), "direction": direction, "edge": edge}
    return pins, outline


# Place a point of the master as DEF places an instance at its lower-left corner
def place(x, y, orient, origin_x, origin_y, width, height):
    moved = {
        "R0": (x, y),
        "R90": (height - y, x),
        "R180": (width - x, height - y),
        "R270": (y, width - x),
        "MY": (width - x, y),
        "MX": (x, height - y),
        "MYR90": (height - y, width - x),
        "MXR90": (y, x),
    }
    if orient not in moved:
        raise SystemExit(f"port_budgets: FAIL unknown orientation {orient}")
    dx, dy = moved[orient]
    return origin_x + dx, origin_y + dy


def check_pins(folder):
    say(f"checking the bank's pins against the top's placement in {folder}")
    pins, (width, height) = read_pin_order(folder, PARTITION)
    placements = table(Path(folder) / f"{TOP}.{PARTITION}.placement", 7)
    landings = {}
    for inst, name, layer, x, y in table(Path(folder) / f"{TOP}.{PARTITION}.landing", 5):
        landings[(inst, name)] = (layer, float(x), float(y))
    if not placements:
        fail(f"the top places no {PARTITION}")
    for inst, x, y, orient, master_width, master_height, status in placements:
        if abs(float(master_width) - width) > POSITION_TOLERANCE_UM or \
                abs(float(master_height) - height) > POSITION_TOLERANCE_UM:
            fail(f"{inst} is {master_width} x {master_height} um in the top, "
                 f"and the bank's database is {width:.4f} x {height:.4f} um")
        wrong = 0
        for name, pin in sorted(pins.items()):
            want = place(pin["x"], pin["y"], orient, float(x), float(y), width, height)
            if (inst, name) not in landings:
                fail(f"pin {name} of {inst} is missing in the top")
                wrong += 1
                continue
            layer, got_x, got_y = landings.pop((inst, name))
            if layer != pin["layer"] or abs(got_x - want[0]) > POSITION_TOLERANCE_UM or \
                    abs(got_y - want[1]) > POSITION_TOLERANCE_UM:
                fail(f"pin {name} of {inst} lands at {layer} ({got_x:.4f}, {got_y:.4f}) in the top, "
                     f"where the bank's pin order puts it at {pin['layer']} ({want[0]:.4f}, {want[1]:.4f})")
                wrong += 1
        say(f"{inst} at ({x}, {y}) {orient} {status}: {len(pins) - wrong} of {len(pins)} pins in place")
    for inst, name in sorted(landings):
        fail(f"pin {name} of {inst} in the top is not in the bank's pin order")
    return pins


# The abstract against the master that the top was laid out with
def read_lef(path):
    pins, obstructions, size = {}, [], None
    section, layer, in_macro = None, None, False
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", PARTITION]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (f"{float(words[1]):.4f}", f"{float(words[3]):.4f}")
        elif words[0] == "PIN":
            section = ("pin", words[1])
            pins.setdefault(words[1], [])
        elif words[0] == "OBS":
            section = ("obstruction", None)
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(f"{float(value):.4f}" for value in words[1:5])
            if section is None or len(words) != 5:
                raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
            if section[0] == "pin":
                pins[section[1]].append((layer, rect))
            else:
                obstructions.append((layer, rect))
        elif words[0] == "END" and len(words) == 2 and words[1] == PARTITION:
            in_macro = False
        elif words[0] == "END" and section and section[0] == "pin" and words[1:] == [section[1]]:
            section = None
    if size is None:
        raise SystemExit(f"port_budgets: FAIL {path} holds no macro {PARTITION}")
    return pins, obstructions, size


def check_lef(folder, lef):
    say(f"checking {lef} against the master in the top's database")
    lef_pins, lef_obstructions, lef_size = read_lef(lef)
    path = Path(folder) / f"{TOP}.{PARTITION}.master"
    lines = read_lines(path)
    found = re.match(r"# library (\S+), size (\S+) (\S+)", lines[0]) if lines else None
    if not found:
        raise SystemExit(f"port_budgets: FAIL {path} has no library line")
    master_pins, master_obstructions = {}, []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "pin" and len(words) == 7:
            master_pins.setdefault(words[1], []).append((words[2], tuple(words[3:7])))
        elif words[0] == "obstruction" and len(words) == 6:
            master_obstructions.append((words[1], tuple(words[2:6])))
        else:
            raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
    if lef_size != (found.group(2), found.group(3)):
        fail(f"{lef} gives a size of {lef_size}, and the top's master {found.group(2)} x {found.group(3)}")
    for name in sorted(set(lef_pins) | set(master_pins)):
        if sorted(lef_pins.get(name, [])) != sorted(master_pins.get(name, [])):
            fail(f"pin {name} differs between {lef} and the master ({found.group(1)}) in the top's database")
    lef_layers = sorted({layer for layer, _ in lef_obstructions})
    master_layers = sorted({layer for layer, _ in master_obstructions})
    if sorted(lef_obstructions) != sorted(master_obstructions):
        fail(f"the obstructions differ: {lef} blocks {' '.join(lef_layers)}, "
             f"the top's master {' '.join(master_layers)}")
    say(f"{lef}: {len(lef_pins)} pins, obstructions on {' '.join(lef_layers)}; "
        f"the top's master comes from library {found.group(1)}")


def read_toml(path):
    try:
        return tomllib.loads("\n".join(read_lines(path)))
    except tomllib.TOMLDecodeError as error:
        raise SystemExit(f"port_budgets: FAIL cannot parse {path}: {error}")


# Constraints of one mode, as write_sdc gives them
def bracket(text, kind):
    found = re.search(r"\[get_" + kind + r" \{([^}]*)\}\]", text)
    return found.group(1).split() if found else None


def read_sdc(path):
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "drivers": {}, "loads": {}}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            ports = bracket(line, "ports")
            clocks = bracket(line, "clocks")
            if ports is None or clocks is None or "-clock_fall" in words:
                raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            reference = bracket(line, "pins")
            for port in ports:
                for side in sides:
                    entry = sdc["delays"].setdefault((port, side), set())
                    entry.add((command, float(words[1]), clocks[0], reference[0] if reference else None))
        elif command == "create_clock":
            found = re.search(r"-name (\S+) -period (\S+)", line)
            ports = bracket(line, "ports")
            if not found or ports is None:
                raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
            sdc["clocks"][found.group(1)] = {"period": float(found.group(2)), "ports": ports}
        elif command == "set_clock_uncertainty":
            found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
            if not found:
                raise SystemExit(f"port_budgets: FAIL cannot parse line {number} of {path}: {line}")
            sdc["uncertainty"][(found.group(3), found.group(1))] = float(found.group(2))
        elif command == "set_driving_cell":
            found = re.search(r"-lib_cell (\S+)", line)
            for port in bracket(line, "ports") or []:
                sdc["drivers"][port] = found.group(1) if found else None
        elif command == "set_load":
            found = re.search(r"-pin_load (\S+)", line)
            for port in bracket(line, "ports") or []:
                sdc["loads"][port] = float(found.group(1)) if found else None
    return sdc


def matches(entry, port, mode):
    return fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode])


def check_clocks(sdc, config, mode, path):
    for entry in config.get("timing", {}).get("clock", []):
        if mode not in entry.get("modes", [mode]):
            continue
        names = [name for name in sdc["clocks"] if fnmatch.fnmatchcase(name, entry["name"])]
        if not names:
            fail(f"{path} has no clock {entry['name']} of mode {mode}")
        for name in names:
            period = sdc["clocks"][name]["period"]
            if abs(period - entry["period_ns"] * 1000) > DELAY_TOLERANCE_PS:
                fail(f"clock {name} in mode {mode} has a period of {period} ps in {path} "
                     f"and {entry['period_ns']} ns in the configuration")
            for side, value in zip(("hold", "setup"), entry.get("uncertainty_ns", [])):
                got = sdc["uncertainty"].get((name, side))
                if got is None or abs(got - value * 1000) > DELAY_TOLERANCE_PS:
                    fail(f"clock {name} in mode {mode} has a {side} uncertainty of {got} ps in {path} "
                         f"and {value} ns in the configuration")


def budgets(pins, folder, sdc_folder, config_path, out):
    say(f"checking the budgets of {config_path} against the SDC in {sdc_folder}")
    config = read_toml(config_path)
    if "include" in config:
        included = read_toml(config["include"])
        config.setdefault("timing", {}).setdefault("clock", []).extend(included.get("timing", {}).get("clock", []))
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        fail(f"{config_path} names no mode")
    entries = config.get("timing", {}).get("port", [])
    contexts = [row[0] for row in table(Path(folder) / f"{TOP}.{PARTITION}.placement", 7)]

    sdcs = {}
    for mode in modes:
        path = Path(sdc_folder) / f"{PARTITION}_{mode}.sdc"
        sdcs[mode] = read_sdc(path)
        check_clocks(sdcs[mode], config, mode, path)
    clock_ports = {port for sdc in sdcs.values() for clock in sdc["clocks"].values() for port in clock["ports"]}

    # Every port but the clock in exactly one group
    members = {key: [] for key, _, _ in GROUPS}
    for port in sorted(pins):
        if port in clock_ports:
            continue
        groups = [key for key, _, patterns in GROUPS if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if len(groups) != 1:
            fail(f"port {port} is in {len(groups)} budget groups ({' '.join(groups) or 'none'})")
            continue
        members[groups[0]].append(port)

    Path(out).mkdir(parents=True, exist_ok=True)
    for key, title, patterns in GROUPS:
        ports = members[key]
        if not ports:
            fail(f"the {title} group ({' '.join(patterns)}) has no port")
            continue
        rows = {}
        for mode in modes:
            sdc = sdcs[mode]
            for port in ports:
                direction = "input" if pins[port]["direction"] == "INPUT" else "output"
                command = f"set_{direction}_delay"
                budget_key = f"{direction}_ns"
                budget = [e for e in entries if budget_key in e and matches(e, port, mode)]
                if len(budget) != 1:
                    fail(f"port {port} has {len(budget)} {direction} budgets in mode {mode} in {config_path}")
                    continue
                low, high = (value * 1000 for value in budget[0][budget_key])
                found = []
                for side, want in (("min", low), ("max", high)):
                    got = sdc["delays"].get((port, side), set())
                    if len(got) != 1 or next(iter(got))[0] != command:
                        fail(f"port {port} has {len(got)} {side} {direction} delays in mode {mode}")
                        continue
                    _, value, clock, reference = next(iter(got))
                    if abs(value - want) > DELAY_TOLERANCE_PS:
                        fail(f"port {port} in mode {mode}: {side} {direction} delay {value} ps in the SDC, "
                             f"{want:.1f} ps in {config_path}")
                    if reference is None:
                        fail(f"port {port} in mode {mode} is not timed from the mean clock arrival")
                    found.append((value, clock, reference))
                if len(found) != 2:
                    continue
                drive = [e for e in entries if matches(e, port, mode) and ("driver" in e or "load_ff" in e)]
                if direction == "input":
                    want_drive = {e["driver"] for e in drive if "driver" in e}
                    got_drive = sdc["drivers"].get(port)
                    if len(want_drive) != 1 or got_drive not in want_drive:
                        fail(f"port {port} in mode {mode} is driven by {got_drive} in the SDC "
                             f"and by {' '.join(sorted(want_drive)) or 'nothing'} in {config_path}")
                    drive_text = got_drive
                else:
                    want_load = {e["load_ff"] for e in drive if "load_ff" in e}
                    got_load = sdc["loads"].get(port)
                    if len(want_load) != 1 or got_load is None or abs(got_load - next(iter(want_load))) > 0.01:
                        fail(f"port {port} in mode {mode} has a load of {got_load} fF in the SDC "
                             f"and {' '.join(map(str, sorted(want_load))) or 'none'} in {config_path}")
                    drive_text = f"{got_load:g}fF" if got_load is not None else "none"
                row = (mode, direction, found[1][1], f"{found[0][0]:.2f}", f"{found[1][0]:.2f}", drive_text,
                       found[1][2])
                rows.setdefault(row[:2], {}).setdefault(row, []).append(port)

        # One budget a group, mode and direction
        path = Path(out) / f"{PARTITION}.{key}.budget"
        with open(path, "w") as file:
            file.write(f"# {PARTITION} {title} ({' '.join(patterns)}, {count(ports, 'port')}), "
                       f"delays in ps outside the partition from the mean clock arrival at its reference register\n")
            file.write("# context mode direction clock min_ps max_ps drive reference\n")
            chosen = []
            for (mode, direction), variants in rows.items():
                if len(variants) != 1:
                    odd = sorted(variants.values(), key=len)[0][0]
                    fail(f"port {odd} of the {title} differs from the rest of its group in mode {mode}")
                chosen.append(max(variants, key=lambda item: len(variants[item])))
            for context in contexts:
                for row in chosen:
                    file.write(" ".join((context,) + row[:-1] + (f"{context}/{row[-1]}",)) + "\n")
        say(f"wrote {path}: {count(ports, 'port')}, {count(chosen, 'budget')} for each of "
            f"{count(contexts, 'context')}")


def main():
    parser = argparse.ArgumentParser(description="Bank port budgets and cross-checks")
    parser.add_argument("--pins", required=True, help="folder of the pin order files of both levels")
    parser.add_argument("--lef", help="the bank abstract handed off with the top")
    parser.add_argument("--sdc", help="folder of the bank's SDC of each mode")
    parser.add_argument("--config", help="sign-off configuration of the bank")
    parser.add_argument("--out", help="folder for the budget files")
    parser.add_argument("--only-pins", action="store_true", help="check the pins alone")
    args = parser.parse_args()
    if not args.only_pins and not (args.lef and args.sdc and args.config and args.out):
        parser.error("give --lef, --sdc, --config and --out, or --only-pins")

    pins = check_pins(args.pins)
    if args.lef:
        check_lef(args.pins, args.lef)
    if not args.only_pins:
        budgets(pins, args.pins, args.sdc, args.config, args.out)

    if problems:
        say(f"FAIL, {count(problems, 'problem')}")
        return 1
    say("PASS pins, abstract and budgets agree" if not args.only_pins else "PASS pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
