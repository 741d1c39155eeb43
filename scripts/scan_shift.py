#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : traces and shifts every scan chain of both levels
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [PDK / f"libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
                for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
SYNCHRONIZERS = ("sync_bits", "reset_sync", "reset_step")
STAGES = ("6_final", "5_route", "4_cts", "3_place")
LEVELS = {
    "tile": {"design": "fit_tile", "results": "build/fit_tile/results/ihp-sg13g2/fit_tile/base_eco2"},
    "top": {"design": "localizer", "results": "build/localizer/results/ihp-sg13g2/localizer/base_eco8"},
}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}")
    return time.time() - started


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

def netlist_of(level, given_netlist, given_database, work, timeout):
    if given_netlist:
        path = Path(given_netlist)
        if not path.is_file():
            raise CheckError(f"netlist {path} does not exist")
        return path, str(path)
    database = Path(given_database) if given_database else None
    if database is None:
        results = ROOT / LEVELS[level]["results"]
        if (results / "6_final.v").is_file():
            return results / "6_final.v", str(results / "6_final.v")
        for stage in STAGES:
            if (results / f"{stage}.odb").is_file():
                database = results / f"{stage}.odb"
                break
        else:
            raise CheckError(f"no database of the {level} under {results}")
    if not database.is_file():
        raise CheckError(f"database {database} does not exist")
    netlist = work / f"{LEVELS[level]['design']}.v"
    environment = dict(os.environ, EXPORT_DATABASE=str(database), EXPORT_NETLIST=str(netlist),
                       EXPORT_SPEF="")
    log = work / f"export_{level}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                     str(ROOT / "scripts/export_netlist.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out writing {netlist}")
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write {netlist}, see {log}")
    return netlist, str(database)


def cell_models(work, timeout, clock_to_output):
    cells = work / "cells.v"
    macros = work / "macros.v"
    for path in [CELL_LIBERTY, *SRAM_LIBERTY]:
        if not path.is_file():
            raise CheckError(f"Liberty file {path} does not exist")
    script = (f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}; "
              f"design -reset; read_liberty -lib {' '.join(map(str, SRAM_LIBERTY))}; "
              f"write_verilog -noattr -blackboxes {macros}")
    run(["yosys", "-q", "-p", script], work / "models.log", timeout)

    # A register behind a clock gate that samples its neighbour's new value in
    # the same time step makes a chain one flip-flop short, which fails. A
    # clock-to-output delay separates such a race from a netlist fault, at
    # four times the build time.
    if clock_to_output > 0:
        text = cells.read_text()
        cells.write_text(re.sub(r"(\S+) <= ", rf"\1 <= #{clock_to_output} ", text))
    return [cells, macros, ROOT / "tb/scan/clock_gates.sv"]


# --------------------------------------------------------------------------
# Verilog reading
# --------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?"
                         r"(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*[;,]?\s*$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def modules_of(path):
    """Ports of every module in a file: {module: {port: (direction, msb, lsb)}}."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M):
        end = text.find("endmodule", match.end())
        if end < 0:
            raise CheckError(f"{path}: module {match.group(1)} has no end")
        ports = {}
        for line in text[match.end():end].splitlines():
            declared = DECLARATION.match(line)
            if declared:
                direction, msb, lsb, name = declared.groups()
                ports[name.lstrip("\\")] = (direction, msb and int(msb), lsb and int(lsb))
        modules[match.group(1)] = ports
    return modules


def bits_of(expression, widths):
    """Nets of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        size = int(constant.group(1))
        value = bin(int(constant.group(3), 16))[2:] if constant.group(2) == "h" else constant.group(3)
        value = value.replace("_", "").zfill(size)[-size:]
        return [f"1'b{bit}" for bit in value]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    sliced = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if sliced:
        name, high, low = sliced.group(1), int(sliced.group(2)), sliced.group(3)
        low = high if low is None else int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if expression in widths:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]
    raise CheckError(f"unparsed connection {expression[:60]}")


def split_top(text):
    """Splits on commas outside braces and escaped names."""
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def connections_of(body):
    """{pin: expression} of one instance."""
    pins, index = {}, 0
    while True:
        start = body.find(".", index)
        if start < 0:
            break
        opening = body.find("(", start)
        pin = body[start + 1:opening].strip()
        depth, position = 1, opening + 1
        while depth:
            if position >= len(body):
                raise CheckError(f"unbalanced connection of pin {pin}")
            character = body[position]
            if character == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        pins[pin] = body[opening + 1:position - 1]
        index = position
    return pins


class Netlist:
    """One flat module, read into nets of single bits."""

    def __init__(self, path, design, definitions):
        text = Path(path).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(design)}\b", text, re.M)
        if not start:
            raise CheckError(f"{path} holds no module {design}")
        end = text.find("\nendmodule", start.end())
        body = text[start.end():end]
        self.design = design
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.driver = {}
        widths = {}
        alias = {}

        header = body.find(";")
        statements = body[header + 1:].split(";")
        for statement in statements:
            line = " ".join(statement.split())
            if not line:
                continue
            keyword = line.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")", line)
                if not declared:
                    raise CheckError(f"{path}: unparsed declaration '{line[:80]}'")
                kind, high, low, name = declared.groups()
                name = name.lstrip("\\")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
                continue
            if keyword == "assign":
                assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", line)
                if not assigned:
                    raise CheckError(f"{path}: unparsed assignment '{line[:80]}'")
                left = bits_of(assigned.group(1), widths)
                right = bits_of(assigned.group(2), widths)
                if len(left) != len(right):
                    raise CheckError(f"{path}: widths differ in '{line[:80]}'")
                for target, source in zip(left, right):
                    alias[target] = source
                continue
            instance = re.fullmatch(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)", line, re.S)
            if not instance or instance.group(1) not in definitions:
                raise CheckError(f"{path}: unparsed statement '{line[:80]}'")
            cell, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in connections_of(connections).items():
                if pin not in definitions[cell]:
                    raise CheckError(f"{path}: {cell} has no pin {pin} ({name})")
                direction, high, low = definitions[cell][pin]
                bits = bits_of(expression, widths)
                if high is None:
                    names = [pin]
                else:
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = (direction, net)
            self.instances[name] = (cell, pins)

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        port_bits = {}
        for name, kind in self.ports.items():
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                port_bits[bit] = kind
        self.port_bits = port_bits
        self.conflicts = []
        for bit, kind in port_bits.items():
            net = resolve(bit)
            if kind == "input":
                self.add_driver(net, ("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, (direction, net) in pins.items():
                net = resolve(net)
                pins[pin] = (direction, net)
                if direction == "output":
                    self.add_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.resolve = resolve

    def add_driver(self, net, driver):
        if net in self.driver and not net.startswith("1'b"):
            first = "/".join(self.driver[net])
            self.conflicts.append(f"net {net} has two drivers, {first} and {'/'.join(driver)}")
        self.driver[net] = driver

    def net(self, instance, pin):
        return self.instances[instance][1][pin][1]


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

def liberty_functions(path):
    """{cell: 'buffer' | 'inverter' | 'gate'} for one-input cells and clock gates."""
    text = Path(path).read_text()
    kinds = {}
    names = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    for index, match in enumerate(names):
        segment = text[match.end():names[index + 1].start() if index + 1 < len(names) else len(text)]
        if "clock_gating_integrated_cell" in segment:
            kinds[match.group(1)] = "gate"
            continue
        inputs, outputs = [], []
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)^\s{4}\}', segment, re.M | re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs.append((pin.group(1), function.group(1).replace(" ", "") if function else ""))
        if len(inputs) == 1 and len(outputs) == 1:
            source = inputs[0]
            if outputs[0][1] in (source, f"({source})"):
                kinds[match.group(1)] = "buffer"
            elif outputs[0][1] in (f"!{source}", f"!({source})"):
                kinds[match.group(1)] = "inverter"
    return kinds


class Tracer:
    def __init__(self, netlist, kinds, synchronizer_names, tile_chains=None):
        self.netlist = netlist
        self.kinds = kinds
        self.tile_chains = tile_chains or {}
        self.scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                           if "SCD" in pins and "Q" in pins}
        self.groups = self.synchronizer_groups(synchronizer_names)

    def single_input(self, instance):
        cell, pins = self.netlist.instances[instance]
        kind = self.kinds.get(cell)
        if kind not in ("buffer", "inverter"):
            return None
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        return kind, inputs[0], outputs[0]

    def forward(self, net):
        """Chain pins reached from a net through buffers: [(instance, pin, inverted)]."""
        found, stack, visited = [], [(net, False)], set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                cell = self.netlist.instances[instance][0]
                if pin == "SCD" and instance in self.scan_flops:
                    found.append((instance, pin, inverted))
                elif pin.startswith("scan_in[") and cell in self.tile_chains:
                    found.append((instance, pin, inverted))
                elif self.single_input(instance):
                    kind, _, output = self.single_input(instance)
                    stack.append((self.netlist.net(instance, output), inverted ^ (kind == "inverter")))
        return found

    def backward(self, net):
        """The driver of a net behind buffers and inverters."""
        for _ in range(1000):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or not self.single_input(driver[0]):
                return driver
            _, source, _ = self.single_input(driver[0])
            net = self.netlist.net(driver[0], source)
        return None

    def clock_root(self, instance, pin):
        net = self.netlist.net(instance, pin)
        for _ in range(100):
            driver = self.backward(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.netlist.instances[driver[0]][0]
            if self.kinds.get(cell) != "gate":
                return None
            net = self.netlist.net(driver[0], "CLK")
        return None

    def sources(self, net):
        """Registers, macros and ports in the combinational fan-in of a net."""
        found, stack, visited = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(driver)
                continue
            cell, pins = self.netlist.instances[driver[0]]
            if "CLK" in pins or not cell.startswith("sg13g2_"):
                found.add(driver)
                continue
            stack.extend(net for direction, net in pins.values() if direction == "input")
        return found

    def synchronizer_groups(self, instance_names):
        """{flop: synchronizer} for the first stage of every synchronizer.

        A first stage lies inside a synchronizer wrapper and has no register
        of its own clock in its fan-in. Synthesis may name a wrapper's last
        stage after the net it drives, so only the first stage is found by
        name, and the stage after it by connection."""
        groups = {}
        for flop, (cell, pins) in self.netlist.instances.items():
            if "CLK" not in pins or "Q" not in pins or "D" not in pins:
                continue
            for name in instance_names:
                found = re.search(rf"(^|.*\.){re.escape(name)}\.", flop)
                if not found:
                    continue
                clock = self.clock_root(flop, "CLK")
                own = [source for source in self.sources(self.netlist.net(flop, "D"))
                       if source[0] != "port" and source[1] == "Q"
                       and self.clock_root(source[0], "CLK") == clock]
                if not own:
                    groups[flop] = found.group(0).rstrip(".")
                break
        return groups

    def next_stage(self, flop, following):
        """Whether a flip-flop's D input takes the output of another directly."""
        if "D" not in self.netlist.instances[following][1]:
            return False
        driver = self.backward(self.netlist.net(following, "D"))
        return driver == (flop, "Q")

    def trace(self, chain):
        """Elements of one chain from scan_in to scan_out."""
        net = self.netlist.resolve(f"scan_in[{chain}]")
        elements, visited, inverted = [], set(), False
        while True:
            reached = self.forward(net)
            if not reached:
                raise CheckError(f"chain {chain} is broken after "
                                 f"{elements[-1][0] if elements else 'scan_in'}: no scan input follows")
            if len(reached) > 1:
                listed = ", ".join(f"{name}/{pin}" for name, pin, _ in reached[:4])
                raise CheckError(f"chain {chain} forks after "
                                 f"{elements[-1][0] if elements else 'scan_in'} into {listed}")
            instance, pin, flipped = reached[0]
            inverted ^= flipped
            if instance == "port":
                if pin != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {pin}")
                return elements, inverted
            if instance in visited:
                raise CheckError(f"chain {chain} loops back to {instance}")
            visited.add(instance)
            if pin == "SCD":
                elements.append((instance, 1, self.clock_root(instance, "CLK")))
                net = self.netlist.net(instance, "Q")
            else:
                index = int(pin[len("scan_in["):-1])
                cell = self.netlist.instances[instance][0]
                length, tile_inverted = self.tile_chains[cell][index]
                inverted ^= tile_inverted
                elements.append((instance, length, self.clock_root(instance, "core_clk")))
                net = self.netlist.net(instance, f"scan_out[{index}]")


def check_level(label, netlist, tracer, chains):
    """Traces every chain; returns {chain: (length, inverted, clock)} and a list of faults."""
    faults, result, on_chain = list(netlist.conflicts), {}, set()
    for chain in range(chains):
        try:
            elements, inverted = tracer.trace(chain)
        except CheckError as error:
            faults.append(str(error))
            continue
        length = sum(count for _, count, _ in elements)
        clocks = {clock for _, _, clock in elements}
        on_chain.update(name for name, _, _ in elements)
        if None in clocks:
            faults.append(f"chain {chain}: the clock of a flip-flop could not be traced to a port")
        if len(clocks) > 1:
            faults.append(f"chain {chain} mixes the clocks {', '.join(sorted(map(str, clocks)))}")
        if inverted:
            faults.append(f"chain {chain} inverts the pattern")
        last = elements[-1][0] if elements else None
        if last in tracer.groups:
            faults.append(f"chain {chain} ends on {last}, the first stage of {tracer.groups[last]}")
        for (name, _, _), (following, _, _) in zip(elements, elements[1:]):
            if name in tracer.groups and not tracer.next_stage(name, following):
                faults.append(f"chain {chain}: first stage {name} of {tracer.groups[name]} "
                              f"is followed by {following}, which is not its second stage")
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        result[chain] = (length, inverted, clock)
        print(f"{label} chain {chain}: {len(elements)} elements, {length} flip-flops, "
              f"clock {clock}, last {last}")
    missing = sorted(tracer.scan_flops - on_chain)
    if missing and len(result) == chains:
        faults.append(f"{len(missing)} scan flip-flops are on no chain, first {missing[0]}")
    for flop, synchronizer in sorted(tracer.groups.items()):
        print(f"{label} synchronizer {synchronizer}: first stage {flop}")
    print(f"{label}: {len(tracer.scan_flops)} scan flip-flops, "
          f"{len(tracer.groups)} synchronizer first stages")
    return result, faults


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(label, design, sources, chains, work, timeout):
    build = work / f"sim_{label}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-j", "3", "--build-jobs", "3",
               "--Mdir", str(build), "--top-module", "scan_shift_tb", "-o", "scan_shift",
               f"-DSCAN_DESIGN={design}", f"-DSCAN_CHAINS={len(chains)}",
               "-CFLAGS", "-O1"]
    if design == "localizer":
        command.append("-DSCAN_FABRIC")
    command += [str(source) for source in sources] + [str(ROOT / "tb/scan/scan_shift_tb.sv")]
    seconds = run(command, work / f"build_{label}.log", timeout)
    print(f"{label}: simulator built in {seconds:.0f} s")
    arguments = [str(build / "scan_shift")]
    for chain, (length, _, clock) in chains.items():
        arguments += [f"+length{chain}={length}", f"+clock{chain}={1 if clock == 'fabric_clk' else 0}"]
    log = work / f"run_{label}.log"
    try:
        seconds = run(arguments, log, timeout)
    except CheckError as error:
        lines = log.read_text().splitlines() if log.is_file() else []
        for line in lines:
            if line.startswith("FAIL") or line.startswith("SCAN SHIFT"):
                print(f"{label}: {line}")
        raise error
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain") or line.startswith("FAIL") or line.startswith("SCAN SHIFT"):
            print(f"{label}: {line}")
    if not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        raise CheckError(f"{label}: the simulation gave no verdict, see {log}")
    print(f"{label}: shifted in {seconds:.0f} s")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the tile and the top.")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-database")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-database")
    parser.add_argument("--level", choices=("tile", "top", "both"), default="both")
    parser.add_argument("--work", default=str(ROOT / "build/own_checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, simulate nothing")
    parser.add_argument("--clock-to-output", type=float, default=0.0,
                        help="register delay in the cell models, ns")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        models = cell_models(work, options.timeout, options.clock_to_output)
        definitions = {}
        for model in models:
            definitions.update(modules_of(model))
        kinds = liberty_functions(CELL_LIBERTY)
        synchronizers = synchronizer_instances()

        tile_netlist, tile_source = netlist_of("tile", options.tile_netlist, options.tile_database,
                                               work, options.timeout)
        print(f"tile: {tile_source}")
        tile_definitions = modules_of(tile_netlist)
        if "fit_tile" not in tile_definitions:
            raise CheckError(f"{tile_netlist} holds no module fit_tile")
        tile = Netlist(tile_netlist, "fit_tile", definitions)
        tile_chains, tile_faults = check_level("tile", tile, Tracer(tile, kinds, synchronizers), 2)
        faults += [f"tile: {fault}" for fault in tile_faults]

        if options.level in ("tile", "both") and len(tile_chains) == 2 and not options.trace_only:
            simulate("tile", "fit_tile", models + [tile_netlist], tile_chains, work, options.timeout)

        if options.level in ("top", "both"):
            top_netlist, top_source = netlist_of("top", options.top_netlist, options.top_database,
                                                 work, options.timeout)
            print(f"top: {top_source}")
            definitions.update(tile_definitions)
            top = Netlist(top_netlist, "localizer", definitions)
            segments = {"fit_tile": {index: (length, inverted)
                                     for index, (length, inverted, _) in tile_chains.items()}}
            if len(segments["fit_tile"]) != 2:
                raise CheckError("the top cannot be traced while a tile chain is broken")
            top_chains, top_faults = check_level("top", top, Tracer(top, kinds, synchronizers, segments), 9)
            faults += [f"top: {fault}" for fault in top_faults]
            if len(top_chains) == 9 and not options.trace_only:
                simulate("top", "localizer", models + [tile_netlist, top_netlist], top_chains, work,
                         options.timeout)
    except CheckError as error:
        faults.append(str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        faults.append(f"{type(error).__name__}: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("SCAN SHIFT", "FAIL" if faults else "PASS")
    return 1 if faults else 0


def synchronizer_instances():
    """Instance names of the synchronizer wrappers in the RTL."""
    names = set()
    pattern = re.compile(rf"^\s*({'|'.join(SYNCHRONIZERS)})\b\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    for source in sorted((ROOT / "rtl").rglob("*.sv")):
        for match in pattern.finditer(source.read_text()):
            names.add(match.group(2))
    if not names:
        raise CheckError("no synchronizer instance found in the RTL")
    return sorted(names)


if __name__ == "__main__":
    sys.exit(main())
