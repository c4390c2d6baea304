#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HELPERS = ROOT / "scripts" / "scan_shift"
CHAINS = {"attn_tile": 8, "attn_top": 9}
RING_CHAIN = 8
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PATTERN_MARGIN = 64
PERIOD_NS = 10

SCAN_FLOP = re.compile(r"^SDF[HL]x")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_GATE = re.compile(r"^AND2x")
CLOCK_GATE_CELL = re.compile(r"^ICG")

# ASAP7's Liberty gives the clock gates no function, so read_liberty leaves
# them out. The latch is open while CLK is low, as in the cell.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

"""


class ShiftFailure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, env=None, timeout=900):
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=timeout, cwd=ROOT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ShiftFailure(f"{Path(command[0]).name} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.monotonic() - started


def require(path, what):
    if not Path(path).is_file():
        raise ShiftFailure(f"{what} {path} is missing")
    return Path(path)


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ShiftFailure(f"no typical {group} {threshold} Liberty file in {folder}")
            files.append(found[-1])
    return files


def cell_models(build, files):
    """Write the kit's cells as Verilog from Liberty, and the clock gates from CLOCK_GATE."""
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(map(str, files))}; write_verilog -noattr {cells}"],
        build / "cells.log")
    gates = set()
    for path in files:
        if "_SEQ_" in path.name:
            gates.update(re.findall(r"cell \((ICG\w+)\)", path.read_text()))
    if not gates:
        raise ShiftFailure("no clock gate cells found in the SEQ Liberty files")
    clock_gates = build / "clock_gates.v"
    clock_gates.write_text("".join(CLOCK_GATE.format(name=name) for name in sorted(gates)))
    return [cells, clock_gates]


def connectivity(build, level, netlists, files, memories):
    """Read the netlists against blackbox cells and return Yosys's JSON of them."""
    target = build / "netlist.json"
    script = [f"read_liberty -lib {' '.join(map(str, files))}"]
    script += [f"read_verilog -sv -lib {memory}" for memory in memories]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -check -top {level}", f"write_json {target}"]
    run(["yosys", "-q", "-p", "; ".join(script)], build / "netlist_json.log")
    return json.loads(target.read_text())["modules"]


class Module:
    """Drivers and loads of every net bit of one netlist module."""

    def __init__(self, name, module):
        self.name = name
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.names = {}
        for port, data in self.ports.items():
            if data.get("upto"):
                raise ShiftFailure(f"{name}: port {port} is declared [low:high]")
            for index, bit in enumerate(data["bits"]):
                where = (None, port, index + data.get("offset", 0))
                if data["direction"] in ("input", "inout"):
                    self.drivers[bit].append(where)
                if data["direction"] in ("output", "inout"):
                    self.loads[bit].append(where)
        for cell, data in self.cells.items():
            directions = data.get("port_directions", {})
            for pin, bits in data["connections"].items():
                if pin not in directions:
                    raise ShiftFailure(f"{name}: cell {cell} ({data['type']}) has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if directions[pin] in ("output", "inout"):
                        self.drivers[bit].append((cell, pin, index))
                    if directions[pin] in ("input", "inout"):
                        self.loads[bit].append((cell, pin, index))
        for net, data in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(data["bits"]):
                self.names.setdefault(bit, net if len(data["bits"]) == 1 else f"{net}[{index}]")

    def kind(self, cell):
        return self.cells[cell]["type"]

    def pin_bit(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[index] if index < len(bits) else None

    def port_bit(self, port, index):
        data = self.ports[port]
        return data["bits"][index - data.get("offset", 0)]

    def net(self, bit):
        return self.names.get(bit, str(bit))

    def source(self, bit):
        """The input port that a net comes from, through buffers, inverters and clock gates."""
        for _ in range(64):
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                return None
            cell, pin, index = drivers[0]
            if cell is None:
                return pin
            kind = self.kind(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = self.pin_bit(cell, "A")
            elif CLOCK_GATE_CELL.match(kind):
                bit = self.pin_bit(cell, "CLK")
            else:
                return None
        return None

    def follow(self, bit, tile_type):
        """Chain elements that a net reaches through buffers, inverters and scan_en gates, with their inversion."""
        reached = []
        problems = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen or isinstance(bit, str):
                if isinstance(bit, str):
                    problems.append(f"chain net is tied to constant {bit}")
                continue
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                names = ", ".join(f"{cell or 'port'}.{pin}" for cell, pin, _ in drivers) or "nothing"
                problems.append(f"net {self.net(bit)} has {len(drivers)} drivers ({names})")
            for cell, pin, index in self.loads.get(bit, []):
                if cell is None:
                    if pin == "scan_out":
                        reached.append(("port", None, index, inverted))
                    continue
                kind = self.kind(cell)
                if SCAN_FLOP.match(kind) and pin == "SI":
                    reached.append(("flop", cell, 0, inverted))
                elif kind == tile_type and pin == "scan_in":
                    reached.append(("tile", cell, index, inverted))
                elif BUFFER.match(kind) and pin == "A":
                    pending.append((self.pin_bit(cell, "Y"), inverted))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((self.pin_bit(cell, "Y"), inverted ^ 1))
                elif SCAN_GATE.match(kind) and pin in ("A", "B"):
                    other = self.pin_bit(cell, "B" if pin == "A" else "A")
                    if self.source(other) == "scan_en":
                        pending.append((self.pin_bit(cell, "Y"), inverted))
        return reached, problems


def trace(module, count, tiles=None):
    """Walk each chain from scan_in to scan_out. Returns the chains and the errors found."""
    chains = {}
    errors = []
    owner = {}
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ShiftFailure(f"{module.name} has no scan_in or scan_out port")
    widths = (len(module.ports["scan_in"]["bits"]), len(module.ports["scan_out"]["bits"]))
    if widths != (count, count):
        raise ShiftFailure(f"{module.name} has {widths[0]} scan inputs and {widths[1]} scan outputs, expected {count}")
    for chain in range(count):
        bit = module.port_bit("scan_in", chain)
        length = 0
        inverted = 0
        flops = 0
        hops = []
        clocks = set()
        last = f"scan_in[{chain}]"
        while True:
            reached, problems = module.follow(bit, "attn_tile")
            errors += [f"chain {chain}: {problem}" for problem in problems]
            if len(reached) != 1:
                what = ", ".join(f"{cell or 'scan_out'} {kind}" for kind, cell, _, _ in reached) or "no SI, tile or scan_out"
                errors.append(f"chain {chain}: broken after {last}, whose output reaches {what}")
                break
            kind, cell, index, through = reached[0]
            inverted ^= through
            if kind == "port":
                if index != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{index}]")
                expected = "ring_clk" if module.name == "attn_top" and chain == RING_CHAIN else "clk"
                if clocks != {expected}:
                    errors.append(f"chain {chain}: flops on {', '.join(sorted(map(str, clocks)))}, expected {expected} only")
                chains[chain] = {"length": length, "inverted": inverted, "flops": flops, "hops": hops, "out": index,
                                 "clocks": clocks}
                break
            key = cell if kind == "flop" else (cell, index)
            if key in owner:
                errors.append(f"chain {chain}: loops back to {cell} (chain {owner[key]})")
                break
            owner[key] = chain
            if kind == "flop":
                length += 1
                flops += 1
                inverted ^= 1
                clocks.add(module.source(module.pin_bit(cell, "CLK")))
                bit = module.pin_bit(cell, "QN")
                last = cell
            else:
                if tiles is None or index not in tiles:
                    errors.append(f"chain {chain}: enters {cell} on scan_in[{index}], which has no traced chain")
                    break
                inner = tiles[index]
                length += inner["length"]
                inverted ^= inner["inverted"]
                if inner["clocks"] != {"clk"}:
                    errors.append(f"chain {chain}: the tile's chain {index} is not on the tile's clk")
                clocks.add(module.source(module.pin_bit(cell, "clk")))
                hops.append(cell)
                bit = module.pin_bit(cell, "scan_out", inner["out"])
                last = f"{cell}.scan_out[{inner['out']}]"
            if bit is None:
                errors.append(f"chain {chain}: {last} has no output net")
                break
    unchained = []
    for cell, data in module.cells.items():
        kind = data["type"]
        if (SCAN_FLOP.match(kind) or OTHER_STATE.match(kind)) and cell not in owner:
            unchained.append(f"{cell} ({kind})")
        if kind == "attn_tile" and tiles is not None:
            unchained += [f"{cell} (attn_tile chain {index})" for index in sorted(tiles) if (cell, index) not in owner]
    return chains, errors, unchained


def testbench(build, level, top, chains, longest):
    """Write the shift testbench for this netlist's ports and traced chains."""
    count = CHAINS[level]
    pattern = longest + PATTERN_MARGIN
    lengths = ", ".join(str(chains[chain]["length"] if chain in chains else 0) for chain in range(count))
    inversions = ", ".join(str(chains[chain]["inverted"] if chain in chains else 0) for chain in range(count))
    checked = ", ".join("1" if chain in chains else "0" for chain in range(count))
    declarations = []
    connections = []
    for port, data in top.ports.items():
        width = len(data["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port in ("clk", "ring_clk"):
            connections.append(f".{port}(clock)")
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif data["direction"] == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            declarations.append(f"  wire {vector}unused_{port};")
            connections.append(f".{port}(unused_{port})")
    text = (HELPERS / "scan_shift_tb.sv").read_text()
    replacements = {
        "CHAIN_COUNT": str(count),
        "PATTERN_LENGTH": str(pattern),
        "LONGEST_CHAIN": str(longest),
        "CHAIN_LENGTHS": lengths,
        "CHAIN_INVERSIONS": inversions,
        "CHAIN_CHECKED": checked,
        "HALF_PERIOD": str(PERIOD_NS / 2),
        "DESIGN": level,
        "UNUSED_OUTPUTS": "\n".join(declarations),
        "PORT_CONNECTIONS": ",\n    ".join(connections),
    }
    for key, value in replacements.items():
        text = text.replace(f"@{key}@", value)
    target = build / "scan_shift_tb.sv"
    target.write_text(f"// Generated by scripts/scan_shift.py from scripts/scan_shift/scan_shift_tb.sv\n{text}")
    return target


def report(level, chains, errors, unchained, tile_chains=None):
    if tile_chains is not None:
        for chain, data in sorted(tile_chains.items()):
            say(f"attn_tile chain {chain}: {data['length']} flops on {' '.join(sorted(map(str, data['clocks'])))}, "
                f"{'inverting' if data['inverted'] else 'not inverting'}")
    for chain, data in sorted(chains.items()):
        hops = f", through {len(data['hops'])} tiles ({' '.join(data['hops'])})" if data["hops"] else ""
        own = f" ({data['flops']} of the top's own)" if data["hops"] else ""
        say(f"{level} chain {chain}: {data['length']} flops{own} on {' '.join(sorted(map(str, data['clocks'])))}{hops}, "
            f"{'inverting' if data['inverted'] else 'not inverting'}")
    for error in errors:
        say(f"error: {error}")
    for flop in unchained:
        say(f"error: flop on no chain: {flop}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb); default build/LEVEL/6_final.v")
    parser.add_argument("--tile-netlist", help="tile netlist or database for attn_top; default build/attn_tile/6_final.v")
    parser.add_argument("--build", help="work folder; default build/sim/scan_LEVEL")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and of the flops' start values")
    arguments = parser.parse_args()

    level = arguments.level
    build = Path(arguments.build or ROOT / "build" / "sim" / f"scan_{level}").resolve()
    started = time.monotonic()
    try:
        # Check the tools
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ShiftFailure(f"{tool} is not on the PATH")
        build.mkdir(parents=True, exist_ok=True)

        # Find the netlists, written from a database where one is given
        sources = [(level, arguments.netlist or f"build/{level}/6_final.v")]
        if level == "attn_top":
            sources.append(("attn_tile", arguments.tile_netlist or "build/attn_tile/6_final.v"))
        netlists = {}
        for name, source in sources:
            path = require(ROOT / source if not Path(source).is_absolute() else source, f"{name} netlist")
            if path.suffix == ".odb":
                if shutil.which("openroad") is None:
                    raise ShiftFailure("openroad is not on the PATH")
                written = build / f"{name}.v"
                say(f"writing the {name} netlist from {path}")
                environment = dict(os.environ, NETLIST_DATABASE=str(path), NETLIST_FILE=str(written))
                run(["openroad", "-no_init", "-exit", "-threads", "1", str(HELPERS / "write_netlist.tcl")],
                    build / f"{name}_netlist.log", env=environment)
                path = require(written, f"{name} netlist")
            netlists[name] = path
            say(f"{name} netlist: {path}")

        # Build the cell models
        files = liberty_files()
        say(f"reading {len(files)} Liberty files into cell models")
        models = cell_models(build, files)
        memories = sorted((ROOT / "rtl" / "models").glob("fakeram7_*.sv")) if level == "attn_top" else []
        if level == "attn_top" and not memories:
            raise ShiftFailure("no SRAM models in rtl/models")

        # Trace the chains
        say("reading the netlist connectivity")
        modules = connectivity(build, level, list(netlists.values()), files, memories)
        errors = []
        unchained = []
        tile_chains = None
        if level == "attn_top":
            if "attn_tile" not in modules:
                raise ShiftFailure("the top netlist has no attn_tile module after linking the tile netlist")
            tile = Module("attn_tile", modules["attn_tile"])
            tile_chains, tile_errors, tile_unchained = trace(tile, CHAINS["attn_tile"])
            errors += [f"attn_tile {error}" for error in tile_errors]
            unchained += [f"attn_tile {flop}" for flop in tile_unchained]
        top = Module(level, modules[level])
        chains, top_errors, top_unchained = trace(top, CHAINS[level], tile_chains)
        errors += top_errors
        unchained += top_unchained
        report(level, chains, errors, unchained, tile_chains)
        if not chains:
            raise ShiftFailure("no chain could be traced")
        longest = max(data["length"] for data in chains.values())
        say(f"traced {len(chains)} of {CHAINS[level]} chains in {time.monotonic() - started:.0f} s, longest {longest} flops")

        # Build the simulation
        # Leave out Verilator's DFG pass and the C++ optimisation. On the flat top the
        # DFG pass alone took six minutes, and unoptimised C++ of the netlist builds
        # in a quarter of the time and still shifts the top in under 20 s.
        bench = testbench(build, level, top, chains, longest)
        sources = [*models, *memories, *netlists.values(), bench]
        options = ["--binary", "--timing", "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
                   "--x-initial", "unique", "-j", "4", "--threads", "1", "--top-module", "scan_shift_tb",
                   "-Mdir", str(build / "obj")]
        if level == "attn_top":
            options += ["--hierarchical", str(HELPERS / "tile_block.vlt")]
        shutil.rmtree(build / "obj", ignore_errors=True)
        say(f"building the simulation with Verilator ({len(sources)} files)")
        seconds = run(["verilator", *options, *map(str, sources)], build / "verilator.log", timeout=1800)
        say(f"built in {seconds:.0f} s")

        # Shift the pattern
        say(f"shifting {longest + PATTERN_MARGIN} pattern bits plus {longest} cycles to flush")
        log = build / "shift.log"
        command = [str(build / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
                   f"+seed={arguments.seed}"]
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
            for line in process.stdout:
                output.write(line)
                if line.startswith("shift:"):
                    print(f"scan_shift: {line[6:].strip()}", flush=True)
            process.wait(timeout=900)
        passed = process.returncode == 0 and "SHIFT PASS" in log.read_text()
        if not passed:
            errors.append(f"the shift simulation failed (log {log})")
        if errors or unchained:
            raise ShiftFailure(f"{len(errors)} errors, {len(unchained)} flops on no chain")
    except (ShiftFailure, subprocess.TimeoutExpired) as failure:
        say(str(failure))
        print(f"SCAN SHIFT FAIL {level} ({time.monotonic() - started:.0f} s)", flush=True)
        return 1
    print(f"SCAN SHIFT PASS {level}: {len(chains)} chains ({time.monotonic() - started:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
