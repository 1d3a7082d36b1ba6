#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_VERILOG = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
CHAIN_LIMIT = 500
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_SUFFIX = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DH|DL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INSTANCE_HEADER = re.compile(r"^(\s*)((?:chk_)?[A-Za-z0-9]+_ASAP7_75t_R|chk_\w+|pcd_engine|fakeram7_\w+)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\(")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out")
STARTED = time.time()


def progress(text):
    print(f"[{time.time() - STARTED:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"FAIL: {text}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    """Return the bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
        digits = expression.split("'")[1][1:]
        return ["1'b" + digit for digit in digits]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = plain(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = plain(expression)
    if name in widths and widths[name] > 1 and "[" not in name:
        return [f"{name}[{index}]" for index in range(widths[name] - 1, -1, -1)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def connections(text):
    """Split '.PIN(net), ...' into (pin, expression) pairs."""
    pairs = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pairs
        open_paren = text.find("(", start)
        pin = plain(text[start + 1:open_paren])
        depth = 0
        index = open_paren
        escaped = False
        while index < len(text):
            char = text[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pairs.append((pin, text[open_paren + 1:index]))
        position = index + 1


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.read(path)

    def read(self, path):
        text = pathlib.Path(path).read_text()
        body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")
        self.module = body.group(1)
        for statement in self.statements(body.group(3)):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    name = plain(name)
                    self.widths[name] = width
                    if match.group(1) != "wire":
                        self.ports[name] = (match.group(1), width)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((expand(left, self.widths), expand(right, self.widths)))
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
                if not match:
                    fail(f"cannot read the statement: {statement[:80]}")
                master, name = match.group(1), plain(match.group(2))
                pins = {}
                for pin, expression in connections(match.group(3)):
                    pins[pin] = expand(expression, self.widths)
                self.instances[name] = (master, pins)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == ";":
                yield " ".join("".join(current).split())
                current = []
                continue
            current.append(char)


def bit_loads(netlist, engine_pins):
    """Map each net to the instance pins that read it."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        base = CELL_SUFFIX.sub(r"\1", master)
        for pin, bits in pins.items():
            if master in engine_pins:
                direction = engine_pins[master].get(pin)
                if direction != "INPUT":
                    continue
                for offset, net in enumerate(reversed(bits)):
                    loads.setdefault(net, []).append((name, f"{pin}[{offset}]" if len(bits) > 1 else pin, base))
            elif pin not in OUTPUT_PINS:
                for net in bits:
                    loads.setdefault(net, []).append((name, pin, base))
    for left, right in netlist.assigns:
        for out_net, in_net in zip(left, right):
            loads.setdefault(in_net, []).append(("assign", out_net, "ASSIGN"))
    return loads


def net_drivers(netlist, engine_pins):
    """Map each net to the outputs that drive it, with each assign as a driver of its left side."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if master in engine_pins:
                if engine_pins[master].get(pin) != "OUTPUT":
                    continue
            elif pin not in OUTPUT_PINS:
                continue
            for net in bits:
                drivers.setdefault(net, []).append(name)
    for left, right in netlist.assigns:
        for out_net, in_net in zip(left, right):
            drivers.setdefault(out_net, []).append(f"assign from {in_net}")
    return drivers


def reachable(netlist, loads, net, scan_outs):
    """Follow a net through buffers and inverters to the scan inputs and ports that it reaches."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in scan_outs:
            found.append(("port", current, inverted))
        for instance, pin, base in loads.get(current, []):
            if base == "ASSIGN":
                frontier.append((pin, inverted))
            elif base.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inverted))
            elif base == "pcd_engine" and pin.startswith("scan_in"):
                found.append(("engine", f"{instance}/{pin}", inverted))
            elif PASS_THROUGH.match(base) and pin == "A":
                output = netlist.instances[instance][1].get("Y", [])
                if output:
                    frontier.append((output[0], inverted ^ base.startswith("INV")))
    return found


def trace_chains(netlist, engine_pins):
    loads = bit_loads(netlist, engine_pins)
    drivers = net_drivers(netlist, engine_pins)
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width == 0:
        fail("the netlist has no scan_in port")
    scan_outs = {out_name(port, width) for port in range(width)}
    chains = []
    engine_chains = []
    for port in range(width):
        net = f"scan_in[{port}]" if width > 1 else "scan_in"
        length = 0
        inversions = 0
        seen = set()
        error = None
        kind = None
        while True:
            found = reachable(netlist, loads, net, scan_outs)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                error = f"after {length} flops the net {net} reaches {targets}"
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "engine":
                engine_chains.append((port, target))
                break
            if kind == "port":
                if target != out_name(port, width):
                    error = f"after {length} flops the chain leaves at {target}"
                elif len(drivers.get(target, [])) > 1:
                    error = f"{target} has {len(drivers[target])} drivers: {', '.join(drivers[target])}"
                break
            if target in seen:
                error = f"the chain loops at {target}"
                break
            scan_input = netlist.instances[target][1]["SI"][0]
            if len(drivers.get(scan_input, [])) > 1:
                error = f"the scan input of {target} has {len(drivers[scan_input])} drivers"
                break
            seen.add(target)
            length += 1
            inversions += 1
            net = netlist.instances[target][1]["QN"][0]
        if kind == "engine" and not error:
            continue
        reached = kind == "port" and target == out_name(port, width)
        chains.append({"port": port, "length": length, "invert": inversions % 2, "error": error, "reached": reached})
    return chains, engine_chains


def out_name(port, width):
    return f"scan_out[{port}]" if width > 1 else "scan_out"


def engine_pin_directions(lef_path):
    directions = {}
    pin = None
    for line in pathlib.Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
            directions[pin] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    buses = {}
    for pin, direction in directions.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, -1)
        entry = buses.setdefault(name, [direction, -1])
        entry[1] = max(entry[1], index)
    return buses


def write_engine_stub(path, buses):
    lines = ["// Engine stand-in for the spine's scan shift", "module pcd_engine ("]
    ports = []
    for name, (direction, high) in sorted(buses.items()):
        kind = "input" if direction == "INPUT" else "output"
        ports.append(f"  {kind} wire {'[' + str(high) + ':0] ' if high >= 0 else ''}{name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, (direction, high) in sorted(buses.items()):
        if direction == "OUTPUT":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_cells(path, netlist_text):
    """Wrap each flop of the kit so that its output follows the clock by 20 ps."""
    kit_text = "".join((KIT_VERILOG / name).read_text() for name in KIT_FILES)
    used = sorted(set(re.findall(r"\bchk_(\w+)\b", netlist_text)))
    lines = ["// Kit flops with a clock-to-output delay", "`timescale 1ns/1ps"]
    for base in used:
        match = re.search(rf"\bmodule\s+{base}_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", kit_text, re.S)
        if not match:
            fail(f"no kit model for {base}")
        pins = [pin.strip() for pin in match.group(1).split(",")]
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            outputs.update(name.strip() for name in declaration.split(","))
        lines.append(f"module chk_{base} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        for pin in sorted(outputs):
            lines.append(f"  wire {pin}_cell;")
        connections_text = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base}_ASAP7_75t_R kit_cell ({connections_text});")
        for pin in sorted(outputs):
            lines.append(f"  assign #0.02 {pin} = {pin}_cell;")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def instance_name(match):
    name = match.group(3)
    if name.startswith("\\"):
        renamed = name.rstrip() + "_cell "
    else:
        renamed = name + "_cell"
    return f"{match.group(1)}{match.group(2)} {renamed} ("


def prepare_netlist(source, target):
    """Drop physical-only cells and point every cell at the kit's RVT model."""
    kept = []
    dropped = 0
    for line in pathlib.Path(source).read_text().splitlines():
        words = line.split()
        if words and PHYSICAL_ONLY.match(words[0]) and line.rstrip().endswith("();"):
            dropped += 1
            continue
        if words and SEQUENTIAL.match(words[0]) and CELL_SUFFIX.fullmatch(words[0]):
            line = line.replace(words[0], "chk_" + CELL_SUFFIX.sub(r"\1", words[0]), 1)
        else:
            line = CELL_SUFFIX.sub(r"\1_ASAP7_75t_R", line)

        # Rename each instance, since the layout tools may give a net the same name
        line = INSTANCE_HEADER.sub(instance_name, line)
        kept.append(line)
    text = "\n".join(kept) + "\n"
    pathlib.Path(target).write_text(text)
    return text, dropped


def write_pattern(path, chains, ports, length, seed):
    """Alternating bits, a walking one, a walking zero, then random bits, different in every chain."""
    generator = random.Random(seed)
    rows = [[0] * ports for _ in range(length)]
    for chain in chains:
        port = chain["port"]
        for shift in range(length):
            if shift < 64:
                bit = (shift + port) & 1
            elif shift < 128:
                bit = int(shift - 64 == port % 64)
            elif shift < 192:
                bit = int(shift - 128 != port % 64)
            else:
                bit = generator.getrandbits(1)
            rows[shift][port] = bit
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


def write_includes(out, netlist, chains, shifts, length):
    lines = [
        f"localparam int PORTS = {netlist.ports['scan_in'][1]};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int PATTERN_LENGTH = {length};",
        f"localparam int SHIFTS = {shifts};",
        f"localparam string PATTERN_FILE = \"{out / 'pattern.mem'}\";",
        "int chain_port [0:CHAINS-1];",
        "int chain_length [0:CHAINS-1];",
        "logic chain_invert [0:CHAINS-1];",
        "task automatic load_chains;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"  chain_port[{index}] = {chain['port']};")
        lines.append(f"  chain_length[{index}] = {chain['length']};")
        lines.append(f"  chain_invert[{index}] = 1'b{chain['invert']};")
    lines.append("endtask")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    # Tie every functional input low
    connections_list = []
    for name, (direction, width) in netlist.ports.items():
        if name in ("clk", "scan_en", "scan_in"):
            connections_list.append(f"    .{name}({name})")
        elif name == "scan_out":
            connections_list.append(f"    .{name}({name})")
        elif direction == "input":
            connections_list.append(f"    .{name}('0)")
        else:
            connections_list.append(f"    .{name}()")
    dut = [f"{netlist.module} dut ("] + [",\n".join(connections_list)] + ["  );"]
    (out / "scan_dut.svh").write_text("  " + "\n".join(dut) + "\n")


def latest_database(level):
    for stage in STAGES:
        path = ROOT / "build" / level / f"{stage}.odb"
        if path.exists():
            return path
    fail(f"no placed database for {level} under build/{level}")


def write_netlist(odb, target, log):
    script = target.parent / "write_netlist.tcl"
    script.write_text("read_db $::env(ODB)\nwrite_verilog $::env(NETLIST)\n")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
        env=dict(os.environ, ODB=str(odb), NETLIST=str(target)),
        stdout=open(log, "w"),
        stderr=subprocess.STDOUT,
    )
    if result.returncode != 0 or not target.exists():
        fail(f"openroad could not write the netlist of {odb} (see {log})")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a level.")
    parser.add_argument("--level", required=True, choices=["pcd_engine", "pcd_top"])
    parser.add_argument("--odb", help="database with stitched chains (default: the latest stage in build/LEVEL)")
    parser.add_argument("--netlist", help="Verilog netlist to use instead of one written from the database")
    parser.add_argument("--engine-lef", default=str(ROOT / "build/pcd_engine/pcd_engine.lef"))
    parser.add_argument("--out", help="work directory (default: build/checks/LEVEL/scan)")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    out = pathlib.Path(args.out or ROOT / "build/checks" / args.level / "scan").resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Get the netlist
    raw = out / "netlist_raw.v"
    if args.netlist:
        source = pathlib.Path(args.netlist).resolve()
        progress(f"{args.level}: netlist {source}")
        raw = source
    else:
        odb = pathlib.Path(args.odb).resolve() if args.odb else latest_database(args.level)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(odb.stat().st_mtime))
        progress(f"{args.level}: writing the netlist of {odb} ({stamp})")
        write_netlist(odb, raw, out / "write_netlist.log")

    # Read the netlist and trace the chains
    progress("reading the netlist")
    netlist = Netlist(raw)
    engine_pins = {}
    if any(master == "pcd_engine" for master, _ in netlist.instances.values()):
        buses = engine_pin_directions(args.engine_lef)
        engine_pins["pcd_engine"] = {name: direction for name, (direction, _) in buses.items()}
        write_engine_stub(out / "pcd_engine_stub.v", buses)
    flops = sum(1 for master, _ in netlist.instances.values() if master.startswith("SDFH"))
    progress(f"{netlist.module}: {len(netlist.instances)} instances, {flops} scan flops")
    chains, engine_chains = trace_chains(netlist, engine_pins)
    if engine_chains:
        engines = sorted(set(target.split("/")[0] for _, target in engine_chains))
        progress(
            f"{len(engine_chains)} chains enter the hardened engines ({', '.join(engines)}); "
            "they are shifted at the engine level"
        )
    broken = [chain for chain in chains if chain["error"]]
    good = [chain for chain in chains if chain["reached"]]
    for chain in broken:
        print(f"FAIL  chain {chain['port']}: {chain['error']}")
    if not good:
        fail("no chain of the level reaches its scan_out")
    lengths = [chain["length"] for chain in good]
    chained = sum(lengths)
    print(f"Chains of {netlist.module}: {len(good)} traced from scan_in[{good[0]['port']}] to "
          f"scan_in[{good[-1]['port']}], {chained} flops, lengths {min(lengths)} to {max(lengths)}")
    for chain in good:
        print(f"  chain {chain['port']:3d}: {chain['length']:4d} flops, "
              f"scan_out {'inverted' if chain['invert'] else 'true'}")
    long_chains = [chain for chain in good if chain["length"] > CHAIN_LIMIT]
    for chain in long_chains:
        print(f"FAIL  chain {chain['port']}: {chain['length']} flops, over {CHAIN_LIMIT}")
    unchained = flops - chained
    if unchained:
        print(f"FAIL  {unchained} scan flops are on no complete chain")

    # Write the bench inputs
    length = max(lengths) + args.margin
    shifts = length + max(lengths)
    text, dropped = prepare_netlist(raw, out / "netlist.v")
    progress(f"prepared the netlist, {dropped} physical-only cells dropped")
    write_cells(out / "cells.v", text)
    write_pattern(out / "pattern.mem", good, netlist.ports["scan_in"][1], length, args.seed)
    write_includes(out, netlist, good, shifts, length)

    # Compile and run
    sources = [str(out / "netlist.v"), str(out / "cells.v")]
    sources += [str(KIT_VERILOG / name) for name in KIT_FILES]
    sources += [str(ROOT / "tb/models/fakeram7_64x256.sv")]
    if engine_pins:
        sources.append(str(out / "pcd_engine_stub.v"))
    command = ["iverilog", "-g2012", "-o", str(out / "scan.vvp"), "-I", str(out), "-s", "scan_shift_tb",
               str(ROOT / "tests/scan/scan_shift_tb.sv")] + sources
    progress(f"compiling with Icarus ({len(good)} chains, {shifts} shifts)")
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail(f"Icarus could not compile the bench (see {out / 'compile.log'})")
    progress("simulating")
    verdict = None
    with open(out / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(out / "scan.vvp")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=out)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("Shift", "Simulation", "Chain", "Mismatch", "Early")):
                print("  " + line.rstrip(), flush=True)
            if line.startswith(("Simulation passed", "Simulation failed")):
                verdict = line.startswith("Simulation passed")
        process.wait()
    if verdict is None:
        fail(f"the simulation ended without a verdict (see {out / 'sim.log'})")

    # Sum up
    problems = []
    if broken:
        problems.append(f"{len(broken)} chains with trace errors")
    if long_chains:
        problems.append(f"{len(long_chains)} chains over {CHAIN_LIMIT} flops")
    if unchained:
        problems.append(f"{unchained} flops on no chain")
    if not verdict:
        problems.append("the shifted bits differ")
    progress("done")
    if problems:
        fail(f"scan shift of {netlist.module}, " + ", ".join(problems))
    print(f"PASS: scan shift of {netlist.module}, {len(good)} chains, longest {max(lengths)} flops "
          f"(limit {CHAIN_LIMIT})")


if __name__ == "__main__":
    main()
