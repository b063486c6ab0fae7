#!/usr/bin/env python3
"""Shift random patterns through every scan chain of a gate-level netlist in Verilator."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(HERE, "scan_shift.sv")
TOP = "scan_shift"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STORAGE_PRIMITIVES = ("altos_dff", "altos_dff_err", "altos_latch")
MINIMUM_COMPARED = 256

# The kit models store state in UDP tables, which Verilator turns into latches open while the
# clock is high, so a whole chain would flush in one cycle. We compile the kit's models with
# these edge-triggered and level-sensitive modules in place of the three primitives they use.
STORAGE_MODULES = {
    "altos_dff": """module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk)
    q <= d;
endmodule
""",
    "altos_dff_err": """module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule
""",
    "altos_latch": """module altos_latch (output reg q, input v, input clk, input d);
  always_latch
    if (clk)
      q = d;
endmodule
""",
}


class Netlist:
    """Instances, drivers and ports of a flat gate-level netlist."""

    def __init__(self, path, outputs):
        text = open(path).read()
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}

        for direction, width, names in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([\w\s,]+);", text, re.M):
            for name in names.replace(" ", "").split(","):
                self.ports[name] = (direction, int(width) + 1 if width else 1)

        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.aliases[left] = right

        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = dict(connection.findall(body))
            self.instances[name] = (master, pins)
            for pin in outputs.get(CELL_SUFFIX.sub("_ASAP7_75t_R", master), ()):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]

    def trace(self, chain):
        """Walk from scan_out[chain] back to a scan input, counting flops and inversions."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(len(self.instances) + 2):
            while net in self.aliases:
                net = self.aliases[net]
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                source = int(port.group(1))
                return flops, inversions, None if source == chain else f"reaches scan_in[{source}]"
            if net not in self.drivers:
                return flops, inversions, f"net {net} has no driver"
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER.match(master):
                net = pins.get("A", "")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A", "")
            else:
                return flops, inversions, f"passes through {master} {name}"
        return flops, inversions, "loops"


def model_outputs(files):
    outputs = {}
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M):
                pins.update(declaration.replace(" ", "").split(","))
            outputs[name] = pins
    return outputs


def platform_files(folder):
    return sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))


def prepare_cells(platform, masters, folder):
    """Copies of the kit's models for every threshold voltage in use, and the storage modules."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = []
    voltages = sorted({CELL_SUFFIX.search(master).group(1) for master in masters if CELL_SUFFIX.search(master)})
    unnamed = re.compile(r"^(\s*)(" + "|".join(STORAGE_PRIMITIVES) + r")\s*\(", re.M)
    for voltage in voltages:
        for path in platform_files(platform):
            text = open(path).read()
            text = unnamed.sub(r"\1\2 \2_storage (", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text)
            copy = os.path.join(folder, f"{voltage}_{os.path.basename(path)}")
            with open(copy, "w") as handle:
                handle.write(text)
            files.append(copy)
    for name, text in STORAGE_MODULES.items():
        path = os.path.join(folder, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(text)
        files.append(path)
    return files


def verilate(netlist, models, cells, chains, folder, threads):
    command = [
        "verilator", "--binary", "--timing", "--top-module", TOP, f"-GCHAINS={chains}",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "-j", str(threads), "--Mdir", folder, "-o", TOP,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
    ]
    command += [f"+define+_udp_def_{name}_" for name in STORAGE_PRIMITIVES]
    command += [HARNESS, netlist] + models + cells
    with open(os.path.join(folder, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan: Verilator failed, see {folder}/verilator.log")


def simulate(folder, cycles, seed):
    record = os.path.join(folder, "record.txt")
    command = [os.path.join(folder, TOP), f"+cycles={cycles}", f"+record={record}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan: simulation failed, see {folder}/simulation.log")
    return record


def read_record(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for line in open(path):
        observed, driven = line.split()
        for chain in range(chains):
            outputs[chain].append(observed[chains - 1 - chain])
            inputs[chain].append(driven[chains - 1 - chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def find_delays(sent, seen):
    """Every delay and polarity at which the output repeats the input for at least 256 cycles."""
    inverted = sent.translate(str.maketrans("01", "10"))
    cycles = len(sent)
    found = []
    for delay in range(cycles - MINIMUM_COMPARED + 1):
        if seen[delay:] == sent[:cycles - delay]:
            found.append((delay, False))
        if seen[delay:] == inverted[:cycles - delay]:
            found.append((delay, True))
    return found


def run(arguments):
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    cells_folder = os.path.join(arguments.work, "cells")
    build_folder = os.path.join(arguments.work, "obj")

    netlist_path = os.path.abspath(arguments.netlist)
    platform = platform_files(arguments.platform)
    netlist = Netlist(netlist_path, model_outputs(platform))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        sys.exit("scan: the netlist has no scan_in and scan_out ports")
    chains = netlist.ports["scan_in"][1]
    if chains != arguments.chains:
        print(f"scan: the netlist has {chains} chains, not {arguments.chains}; FAIL")
        return False
    flops = netlist.scan_flops()
    cycles = 2 * -(-len(flops) // chains) + MINIMUM_COMPARED
    print(f"scan: {os.path.basename(netlist_path)} has {len(flops)} scan flip-flops and {chains} chains,"
          f" shifting {cycles} cycles")

    masters = {master for master, _ in netlist.instances.values()}
    cells = prepare_cells(arguments.platform, masters, cells_folder)
    os.makedirs(build_folder, exist_ok=True)
    verilate(netlist_path, [os.path.abspath(model) for model in arguments.model], cells, chains, build_folder,
             arguments.threads)
    built = time.time()
    record = simulate(build_folder, cycles, arguments.seed)
    sent, seen = read_record(record, chains)

    lengths = []
    failed = 0
    for chain in range(chains):
        members, inversions, fault = netlist.trace(chain)
        delays = find_delays(sent[chain], seen[chain])
        if len(delays) == 1:
            length, inverting = delays[0]
            lengths.append(length)
            simulated = f"length {length}, {'inverting' if inverting else 'non-inverting'}"
        else:
            length, inverting = None, None
            simulated = "no length found" if not delays else f"{len(delays)} lengths found"
        if fault:
            structure = f"netlist trace {fault} after {len(members)} flip-flops"
        else:
            structure = f"netlist {len(members)} flip-flops, {inversions} inversions"
        passed = (fault is None and length == len(members) and inverting == bool(inversions % 2))
        failed += not passed
        print(f"chain {chain:2d}: {simulated}; {structure}; {'PASS' if passed else 'FAIL'}")

    shifted = sum(lengths)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    complete = shifted == len(flops)
    spread = f"lengths {min(lengths)} to {max(lengths)}" if lengths else "no lengths"
    verdict = "PASS" if failed == 0 and balanced and complete else "FAIL"
    print(f"scan: {chains - failed} of {chains} chains pass, {shifted} of {len(flops)} scan flip-flops"
          f" shifted, {spread}, build {built - started:.0f} s, simulation {time.time() - built:.0f} s; {verdict}")
    return verdict == "PASS"


def break_chain(arguments):
    """Copy the netlist with the middle flip-flop of one chain fed from the next chain."""
    netlist = Netlist(arguments.netlist, model_outputs(platform_files(arguments.platform)))
    chains = netlist.ports["scan_in"][1]
    victims, _, fault = netlist.trace(arguments.chain)
    donors, _, _ = netlist.trace((arguments.chain + 1) % chains)
    if fault or not victims or not donors:
        sys.exit(f"scan: chain {arguments.chain} cannot be traced in {arguments.netlist}")
    victim = victims[len(victims) // 2]
    donor = donors[len(donors) // 2]
    new_input = netlist.instances[donor][1]["SI"]

    text = open(arguments.netlist).read()
    statement = re.compile(r"(^\s*\w+\s+" + re.escape(victim) + r"\s*\(.*?\.SI\()\s*[^()]*?\s*(\))", re.M | re.S)
    text, count = statement.subn(lambda match: match.group(1) + new_input + " " + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"scan: no SI pin of {victim} found")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan: {victim} of chain {arguments.chain} now takes {new_input}, the scan input of {donor}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="the kit's verilog/stdcell folder")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="build, shift and check every chain")
    check.add_argument("--work", required=True)
    check.add_argument("--chains", type=int, required=True)
    check.add_argument("--model", action="append", default=[], help="macro model")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--seed", type=int, default=1)

    broken = commands.add_parser("break", help="write a copy with one chain broken")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "check":
        sys.exit(0 if run(arguments) else 1)
    break_chain(arguments)


if __name__ == "__main__":
    main()
