#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_domains.py  Reset-domain check of the RTL blocks
# ------------------------------------------------------------------
"""Elaborates each block of a blocks file in yosys and checks that no
register with an asynchronous reset takes its data or enable from a
flop that a reset outside its own set clears.

Exit 0 when every block passes, 1 when a register fails, 2 when a block
cannot be read or run."""

import argparse
import fnmatch
import json
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BLOCKS = ROOT / "tests" / "cases" / "resets" / "blocks.toml"
YOSYS_TIMEOUT = 300


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Flop types: asynchronous pins, then checked pins with their label
FLOPS = {
    "$dff":    ((),              (("D", "D"),)),
    "$dffe":   ((),              (("D", "D"), ("EN", "EN"))),
    "$sdff":   ((),              (("D", "D"), ("SRST", "SRST"))),
    "$sdffe":  ((),              (("D", "D"), ("SRST", "SRST"), ("EN", "EN"))),
    "$sdffce": ((),              (("D", "D"), ("SRST", "SRST"), ("EN", "EN"))),
    "$adff":   (("ARST",),       (("D", "D"),)),
    "$adffe":  (("ARST",),       (("D", "D"), ("EN", "EN"))),
    "$aldff":  (("ALOAD",),      (("D", "D"), ("AD", "D"))),
    "$aldffe": (("ALOAD",),      (("D", "D"), ("AD", "D"), ("EN", "EN"))),
    "$dffsr":  (("SET", "CLR"),  (("D", "D"),)),
    "$dffsre": (("SET", "CLR"),  (("D", "D"), ("EN", "EN"))),
}

# Output bit i depends on input bit i alone
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}

# Memory writes and initial values drive nothing
SINKS = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$scopeinfo",
         "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair"}

UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$anyinit", "$mem", "$mem_v2"}


def bit_of(signal, index, signed):
    """Bit of an operand extended to the result's width."""
    if index < len(signal):
        return [signal[index]]
    if signed and signal:
        return [signal[-1]]
    return []


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, module, drivers, blackboxes):
        self.inputs = {}
        self.preds = {}
        self.flops = {}
        self.names = {}

        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                width = len(port["bits"])
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = name if width == 1 else f"{name}[{index}]"

        # Register names
        netnames = module["netnames"]
        for name in drivers:
            for bit in netnames.get(name, {}).get("bits", []):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
        fallback = {}
        for name, net in sorted(netnames.items(), key=lambda item: (item[0].count("."), item[0])):
            if not net.get("hide_name", 0):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        fallback.setdefault(bit, name)

        for number, (cell_name, cell) in enumerate(module["cells"].items()):
            kind = cell["type"]
            connections = cell["connections"]

            # Gate-level cells would hide their flops among the logic
            if kind in UNSUPPORTED or kind.startswith("$_"):
                raise CannotRun(f"cell {cell_name} of type {kind} is not supported")
            if kind in SINKS:
                continue

            if kind in FLOPS:
                width = parameter(cell, "WIDTH")
                for index, bit in enumerate(connections["Q"]):
                    self.flops[bit] = (cell_name, cell, index, width)
                    if bit not in self.names:
                        self.names[bit] = fallback.get(bit, cell_name)
                continue

            if kind in ("$memrd", "$memrd_v2"):
                # A clocked read port is a source with no reset. An
                # asynchronous one passes its address through.
                if parameter(cell, "CLK_ENABLE"):
                    if any(isinstance(bit, int) for bit in connections.get("ARST", [])):
                        raise CannotRun(f"memory read port {cell_name} has an asynchronous reset")
                    continue
                node = -(number + 1)
                self.preds[node] = [bit for bit in connections["ADDR"] + connections.get("EN", [])
                                    if isinstance(bit, int)]
                for bit in connections["DATA"]:
                    if isinstance(bit, int):
                        self.preds[bit] = [node]
                continue

            directions = cell.get("port_directions")
            if not directions:
                raise CannotRun(f"cell {cell_name} of type {kind} has no port directions")
            if not kind.startswith("$"):
                # Blackboxed macros: outputs are sources with no reset
                if kind not in blackboxes:
                    raise CannotRun(f"cell {cell_name} of module {kind} was not flattened")
                continue

            outputs = [port for port, direction in directions.items() if direction == "output"]
            inputs = [port for port, direction in directions.items() if direction == "input"]

            if kind in BITWISE:
                for port in outputs:
                    for index, bit in enumerate(connections[port]):
                        deps = []
                        for source in inputs:
                            deps += bit_of(connections[source], index,
                                           parameter(cell, f"{source}_SIGNED"))
                        self.preds[bit] = [dep for dep in deps if isinstance(dep, int)]
            elif kind in ("$mux", "$pmux", "$bmux", "$demux"):
                width = parameter(cell, "WIDTH")
                select = [bit for bit in connections["S"] if isinstance(bit, int)]
                a_bits, y_bits = connections["A"], connections["Y"]
                b_bits = connections.get("B", [])
                for index, bit in enumerate(y_bits):
                    if kind == "$mux":
                        deps = [a_bits[index], b_bits[index]]
                    elif kind == "$pmux":
                        deps = [a_bits[index]] + b_bits[index::width]
                    elif kind == "$bmux":
                        deps = a_bits[index::width]
                    else:
                        deps = [a_bits[index % width]]
                    self.preds[bit] = [dep for dep in deps if isinstance(dep, int)] + select
            else:
                node = -(number + 1)
                self.preds[node] = [bit for port in inputs for bit in connections[port]
                                    if isinstance(bit, int)]
                for port in outputs:
                    for bit in connections[port]:
                        if isinstance(bit, int):
                            self.preds[bit] = [node]

    def register(self, bit):
        if bit in self.flops:
            return self.names[bit]
        return self.inputs.get(bit, str(bit))


# ------------------------------------------------------------------
# Combinational cones
# ------------------------------------------------------------------

class Cone:
    """Sources of each bit through combinational cells, kept only where
    keep() holds. Loops are collapsed as strongly connected parts."""

    def __init__(self, netlist, keep):
        self.preds = netlist.preds
        self.keep = keep
        self.memo = {}
        self.pool = {}
        self.empty = frozenset()

    def leaf(self, bit):
        return frozenset((bit,)) if self.keep(bit) else self.empty

    def intern(self, sources):
        sources = frozenset(sources)
        return self.pool.setdefault(sources, sources)

    def sources(self, root):
        if root in self.memo:
            return self.memo[root]
        if root not in self.preds:
            return self.leaf(root)

        index = {root: 0}
        low = {root: 0}
        stack = [root]
        on_stack = {root}
        calls = [(root, iter(self.preds[root]))]
        counter = 1

        while calls:
            node, successors = calls[-1]
            descended = False
            for successor in successors:
                if successor in self.memo or successor not in self.preds:
                    continue
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    calls.append((successor, iter(self.preds[successor])))
                    descended = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if descended:
                continue

            calls.pop()
            if calls:
                parent = calls[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] != index[node]:
                continue

            members = []
            while True:
                member = stack.pop()
                on_stack.discard(member)
                members.append(member)
                if member == node:
                    break
            part = set(members)
            found = set()
            for member in members:
                for successor in self.preds[member]:
                    if successor in part:
                        continue
                    if successor in self.memo:
                        found |= self.memo[successor]
                    elif successor not in self.preds:
                        found |= self.leaf(successor)
            result = self.intern(found)
            for member in members:
                self.memo[member] = result

        return self.memo[root]

    def union(self, bits):
        found = set()
        for bit in bits:
            if isinstance(bit, int):
                found |= self.sources(bit)
        return found


# ------------------------------------------------------------------
# Reset sets
# ------------------------------------------------------------------

def pin_bits(connections, pin, index, width):
    bits = connections.get(pin, [])
    if len(bits) == width and width > 1:
        return [bits[index]]
    return bits


def reset_sets(netlist):
    """R of every flop bit with an asynchronous pin, as port names."""
    asynchronous = {}
    for bit, (_, cell, index, width) in netlist.flops.items():
        pins = FLOPS[cell["type"]][0]
        bits = [b for pin in pins for b in pin_bits(cell["connections"], pin, index, width)]
        if pins:
            asynchronous[bit] = bits

    def keep(bit):
        return bit in netlist.inputs or bit in asynchronous

    cone = Cone(netlist, keep)
    sources = {bit: cone.union(bits) for bit, bits in asynchronous.items()}

    resets = {bit: set() for bit in asynchronous}
    changed = True
    while changed:
        changed = False
        for bit, found in sources.items():
            before = len(resets[bit])
            for source in found:
                if source in netlist.inputs:
                    resets[bit].add(netlist.inputs[source])
                else:
                    resets[bit] |= resets[source]
            changed |= len(resets[bit]) != before
    return resets


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def first_stage_faults(netlist, patterns):
    """Each listed first stage must exist and sample one flop or port
    bit per flop, with no logic before it."""
    faults = []
    exempt = set()
    cone = Cone(netlist, lambda bit: bit in netlist.flops or bit in netlist.inputs)
    registers = defaultdict(list)
    for bit, (_, cell, index, width) in netlist.flops.items():
        registers[netlist.names[bit]].append((bit, cell, index))

    for pattern in patterns:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            faults.append((pattern, "first stage", "matches no register"))
            continue
        for name in sorted(matched):
            for bit, cell, index in registers[name]:
                exempt.add(bit)
                connections = cell["connections"]
                extra = [pin for pin in ("EN", "SRST") if pin in connections]
                loaded = [b for b in connections.get("AD", []) if isinstance(b, int)]
                data = connections["D"][index]
                if extra or loaded:
                    faults.append((name, "first stage", f"bit {index} has a {'/'.join(extra) or 'data load'} pin"))
                elif not isinstance(data, int):
                    faults.append((name, "first stage", f"D bit {index} is the constant {data}"))
                elif data in netlist.preds:
                    sources = sorted({netlist.register(source) for source in cone.sources(data)})
                    faults.append((name, "first stage", f"D bit {index} comes through logic from "
                                   f"{', '.join(sources) or 'constants'}"))
                elif data not in netlist.flops and data not in netlist.inputs:
                    faults.append((name, "first stage", f"D bit {index} comes from no flop or port"))
    return faults, exempt


def check(netlist, resets, exempt):
    reset_ports = set().union(*resets.values()) if resets else set()
    reset_bits = {bit for bit, name in netlist.inputs.items() if name in reset_ports}

    def carried(bit):
        if bit in resets:
            return resets[bit]
        if bit in reset_bits:
            return {netlist.inputs[bit]}
        return set()

    cone = Cone(netlist, lambda bit: bool(carried(bit)))
    failures = defaultdict(lambda: defaultdict(lambda: defaultdict(set)))
    for bit, own in resets.items():
        if bit in exempt:
            continue
        name = netlist.names[bit]
        _, cell, index, width = netlist.flops[bit]
        for pin, label in FLOPS[cell["type"]][1]:
            for source in cone.union(pin_bits(cell["connections"], pin, index, width)):
                for reset in carried(source) - own:
                    failures[name][reset][label].add(netlist.register(source))
    return failures, reset_ports


# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

def elaborate(block, rtl, work):
    # Sources, from a file list in the RTL folder or named in the block
    rtl = Path(rtl or ROOT / block["rtl"])
    names = block.get("files", "files.txt")
    if isinstance(names, str):
        listing = rtl / names
        if not listing.is_file():
            raise CannotRun(f"no file list {listing}")
        names = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
    replace = block.get("replace", {})
    files = [rtl / replace.get(name, name) for name in names]
    files += [ROOT / library for library in block.get("libraries", [])]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing source {', '.join(missing)}")

    top = block["top"]
    arguments = ["-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions", "--top", top]
    for name, value in block.get("parameters", {}).items():
        arguments += ["-G", f"{name}={int(value) if isinstance(value, bool) else value}"]
    for module in block.get("blackboxes", []):
        arguments += ["--blackboxed-module", module]
    arguments += [str(path) for path in files]

    # Flop cells are named after their registers until opt_dff slices
    # them, so the names are listed before it.
    drivers = work / "registers.txt"
    netlist = work / "netlist.json"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        "read_slang " + " ".join(arguments),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"select -write {drivers} t:$*dff*",
        "select -clear",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
        "",
    ]))

    log = work / "yosys.log"
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                             capture_output=True, text=True, timeout=YOSYS_TIMEOUT)
    except FileNotFoundError:
        raise CannotRun("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {YOSYS_TIMEOUT} s")
    if run.returncode != 0 or not netlist.is_file():
        tail = (run.stdout + run.stderr).strip().splitlines()[-15:]
        raise CannotRun("yosys failed:\n    " + "\n    ".join(tail))

    design = json.loads(netlist.read_text())
    if top not in design.get("modules", {}):
        raise CannotRun(f"no module {top} in the netlist")
    names = []
    for line in drivers.read_text().splitlines():
        cell = line.split("/", 1)[-1]
        if cell.startswith("$driver$"):
            names.append(cell[len("$driver$"):])
    blackboxes = {name for name, module in design["modules"].items()
                  if int(str(module.get("attributes", {}).get("blackbox", "0")), 2)}
    return design["modules"][top], names, blackboxes


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def run_block(label, block, rtl, work):
    start = time.monotonic()
    module, drivers, blackboxes = elaborate(block, rtl, work)
    netlist = Netlist(module, drivers, blackboxes)
    resets = reset_sets(netlist)
    if not resets:
        raise CannotRun("no register has an asynchronous reset")

    faults, exempt = first_stage_faults(netlist, block.get("first_stages", []))
    failures, reset_ports = check(netlist, resets, exempt)

    expected = set(block.get("reset_ports", []))
    if reset_ports != expected:
        faults.append(("reset ports", "traced", f"{', '.join(sorted(reset_ports)) or 'none'}, "
                       f"listed {', '.join(sorted(expected)) or 'none'}"))

    # Domains by register
    domains = defaultdict(set)
    for bit, own in resets.items():
        domains[" + ".join(sorted(own)) or "no reset input"].add(netlist.names[bit])
    registers = {netlist.names[bit] for bit in resets}
    exempt_names = {netlist.names[bit] for bit in exempt}
    seconds = time.monotonic() - start

    print(f"{label}  {block['top']}  {len(registers)} registers with an asynchronous reset, "
          f"{len(exempt_names)} exempt first stages, {seconds:.1f} s")
    for domain in sorted(domains):
        print(f"  {len(domains[domain]):5d}  {domain}")

    lines = []
    for name, detail, message in faults:
        lines.append(f"  {name}  {detail}  {message}")
    for name in sorted(failures):
        groups = []
        for reset in sorted(failures[name]):
            pins = failures[name][reset]
            groups.append(f"{reset}  " + "  ".join(
                f"{pin} <- {', '.join(sorted(pins[pin]))}" for pin in sorted(pins)))
        lines.append(f"  {name}  " + "; ".join(groups))
    for line in lines:
        print(line)
    return not lines


def main():
    parser = argparse.ArgumentParser(description="Reset-domain check of the RTL blocks")
    parser.add_argument("--blocks", type=Path, default=BLOCKS, help="blocks file (TOML)")
    parser.add_argument("--block", action="append", help="block to check, all when absent")
    parser.add_argument("--rtl", type=Path, help="RTL folder in place of each checked block's own")
    parser.add_argument("--work", type=Path, help="folder for the netlists, a temporary one when absent")
    options = parser.parse_args()

    status = 0
    try:
        blocks = tomllib.loads(options.blocks.read_text())
        labels = options.block or list(blocks)
        unknown = [label for label in labels if label not in blocks]
        if unknown:
            raise CannotRun(f"no block {', '.join(unknown)} in {options.blocks}")

        with tempfile.TemporaryDirectory(prefix="resets-") as scratch:
            for label in labels:
                work = (options.work or Path(scratch)) / label
                work.mkdir(parents=True, exist_ok=True)
                if not run_block(label, blocks[label], options.rtl, work):
                    status = max(status, 1)
    except (CannotRun, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"reset_domains: {error}", file=sys.stderr)
        status = 2

    print("RESETS PASS" if status == 0 else "RESETS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
