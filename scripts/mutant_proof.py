#!/usr/bin/env python3
"""Equivalence of a unit and its mutant at the unit's ports, bounded and by induction, with Yosys and yosys-smtbmc on z3."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

READ_OPTIONS = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions " \
               "--unroll-limit 100000"


def run(command, log, cwd, timeout=None):
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def renamed(text, names):
    for name in names:
        text = re.sub(r"\b" + re.escape(name) + r"\b", name + "_mutant", text)
    return text


def ports(work, sources, top):
    script = work / "ports.ys"
    script.write_text(f"read_slang --top {top} {READ_OPTIONS} {' '.join(sources)}\nwrite_json ports.json\n")
    if run(["yosys", "-q", "-s", str(script)], work / "ports.log", work) != 0:
        sys.exit(f"mutant_proof: cannot read {top}, see {work / 'ports.log'}")
    module = json.loads((work / "ports.json").read_text())["modules"][top]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def miter(top, port_list):
    declarations = []
    for name, direction, width in port_list:
        if direction == "input":
            declarations.append(f"  input logic [{width - 1}:0] {name}")
    for side in ("original", "mutant"):
        for name, direction, width in port_list:
            if direction == "output":
                declarations.append(f"  output logic [{width - 1}:0] {side}_{name}")
    lines = ["module miter (", ",\n".join(declarations), ");"]
    for side, module in (("original", top), ("mutant", top + "_mutant")):
        connections = []
        for name, direction, width in port_list:
            connections.append(f".{name}({name})" if direction == "input" else f".{name}({side}_{name})")
        lines.append(f"  {module} {side} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def state_names(smt2, side):
    """Registers and memories of one side of the flat miter, from the annotations of the SMT-LIB file"""
    registers, memories = [], []
    for line in smt2.read_text().splitlines():
        fields = line.split()
        if len(fields) > 2 and fields[2].startswith(side + "."):
            name = fields[2][len(side) + 1:]
            if line.startswith("; yosys-smt2-register "):
                registers.append(name)
            elif line.startswith("; yosys-smt2-memory "):
                memories.append(name)
    return registers, memories


def equal_flops(flat, name, flop_bits):
    """Assertions that the bits of a register that flip-flops drive are equal on both sides.
    Bits that no flip-flop drives, such as the unused fields of a struct, take any value in each step."""
    bits = flat["netnames"]["original." + name]["bits"]
    driven = [i for i, bit in enumerate(bits) if bit in flop_bits]
    if len(bits) == 1:
        return [f"assert (= [original.{name}] [mutant.{name}])"] if driven else []
    ranges = []
    for i in driven:
        if ranges and ranges[-1][1] == i - 1:
            ranges[-1][1] = i
        else:
            ranges.append([i, i])
    if ranges == [[0, len(bits) - 1]]:
        return [f"assert (= [original.{name}] [mutant.{name}])"]
    return [f"assert (= ((_ extract {high} {low}) [original.{name}]) ((_ extract {high} {low}) [mutant.{name}]))"
            for low, high in ranges]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--unit", required=True, help="module that the patch changes")
    parser.add_argument("--top", help="module compared at its ports, by default the unit")
    parser.add_argument("--harness", nargs="*", default=[], help="files of the top when it is not in rtl/")
    parser.add_argument("--reset", default="reset", help="input held at 1 for the first cycles")
    parser.add_argument("--reset-value", type=int, default=1)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--reset-once", action="store_true", help="no reset after the first cycles")
    parser.add_argument("--compare-from", type=int, default=0, help="first cycle in which the outputs are compared")
    parser.add_argument("--qualify", action="append", default=[], metavar="OUTPUT=VALID",
                        help="OUTPUT compared lane by lane only where its lane of VALID is 1")
    parser.add_argument("--differ", action="append", default=[], metavar="STATE",
                        help="register or memory left out of the state that both sides must share")
    parser.add_argument("--assert", dest="asserts", action="append", default=[], metavar="EXPRESSION",
                        help="further invariant, in the constraint syntax of yosys-smtbmc")
    parser.add_argument("--induction", type=int, default=0, metavar="STEPS",
                        help="also run temporal induction over this many steps, for a proof without bound")
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--solver", default="z3", choices=["z3", "yices"],
                        help="yices only for --expect different: a difference that it finds is a trace of its own")
    parser.add_argument("--expect", choices=["equal", "different"], default="equal")
    parser.add_argument("--work", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    top = args.top or args.unit
    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "mutant").mkdir(parents=True)
    root = pathlib.Path.cwd()

    # Mutant sources
    shutil.copytree(root / "rtl", work / "mutant" / "rtl")
    for harness in args.harness:
        (work / "mutant" / harness).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / harness, work / "mutant" / harness)
    with open(args.patch) as patch:
        if subprocess.run(["patch", "-s", "-p1", "-d", str(work / "mutant")], stdin=patch).returncode != 0:
            sys.exit(f"mutant_proof: {args.patch} does not apply")
    changed = [pathlib.Path(line.split()[1]).relative_to("b") for line in open(args.patch)
               if line.startswith("+++ ")]
    renames = [args.unit] + ([top] if top != args.unit else [])
    mutant_files = []
    for path in dict.fromkeys(changed + [pathlib.Path(h) for h in args.harness]):
        source = work / "mutant" / path if path in changed else root / path
        target = work / (path.stem + "_mutant" + path.suffix)
        target.write_text(renamed(source.read_text(), renames))
        mutant_files.append(str(target))

    original_files = [str(root / f) for f in args.rtl + args.harness]
    models = [str(path) for path in sorted((root / "rtl" / "models").glob("fakeram*.v"))]

    # Miter of the two tops, inputs shared
    port_list = ports(work, original_files + models, top)
    (work / "miter.sv").write_text(miter(top, port_list))

    script = work / "miter.ys"
    script.write_text("\n".join([
        f"read_slang --top miter {READ_OPTIONS} -I{root / 'rtl'} {' '.join(original_files + mutant_files + models)} "
        f"{work / 'miter.sv'}",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "memory -nomap -nordff",
        "opt -keepdc -fast",
        "async2sync",
        "dffunmap",
        "stat",
        "write_json miter.json",
        "write_smt2 -wires miter.smt2",
    ]) + "\n")
    started = time.time()
    if run(["yosys", "-s", str(script)], work / "miter.log", work) != 0:
        sys.exit(f"mutant_proof: Yosys failed, see {work / 'miter.log'}")

    # Equal start states, the reset, and the outputs compared
    registers, memories = state_names(work / "miter.smt2", "original")
    mutant_registers, mutant_memories = state_names(work / "miter.smt2", "mutant")
    if not registers or set(registers) != set(mutant_registers) or set(memories) != set(mutant_memories):
        sys.exit("mutant_proof: the state of the two sides does not match by name")
    flat = json.loads((work / "miter.json").read_text())["modules"]["miter"]
    flop_bits = set()
    for cell in flat["cells"].values():
        if cell["type"] == "$dff":
            flop_bits.update(cell["connections"]["Q"])
    named = set()
    for name in registers:
        named.update(flat["netnames"]["original." + name]["bits"])
        named.update(flat["netnames"]["mutant." + name]["bits"])
    if not flop_bits <= named:
        sys.exit("mutant_proof: a flip-flop drives no named register, so its start state would be free")
    unknown = set(args.differ) - set(registers + memories)
    if unknown:
        sys.exit(f"mutant_proof: no state named {', '.join(sorted(unknown))}")

    constraints = ["initial"]
    for name in registers + memories:
        constraints.append(f"assume (= [original.{name}] [mutant.{name}])")
    if args.reset_cycles:
        constraints.append(f"state 0:{args.reset_cycles - 1}")
        active = f"[{args.reset}]" if args.reset_value else f"(not [{args.reset}])"
        constraints.append(f"assume {active}")
        if args.reset_once:
            constraints.append(f"state {args.reset_cycles}:*")
            constraints.append(f"assume (not {active})")
    constraints.append(f"always {args.compare_from}")
    outputs = [name for name, direction, width in port_list if direction == "output"]
    widths = {name: width for name, direction, width in port_list}
    qualified = dict(item.split("=") for item in args.qualify)
    for name in outputs:
        if name not in qualified:
            constraints.append(f"assert (= [original_{name}] [mutant_{name}])")
            continue
        valid = qualified[name]
        lanes = widths[valid]
        lane = widths[name] // lanes
        for k in range(lanes):
            low, high = k * lane, k * lane + lane - 1
            enabled = f"(= ((_ extract {k} {k}) [original_{valid}]) #b1)" if lanes > 1 else f"[original_{valid}]"
            original = f"((_ extract {high} {low}) [original_{name}])" if widths[name] > 1 else f"[original_{name}]"
            mutant = f"((_ extract {high} {low}) [mutant_{name}])" if widths[name] > 1 else f"[mutant_{name}]"
            constraints.append(f"assert (or (not {enabled}) (= {original} {mutant}))")
    for name in memories:
        if name not in args.differ:
            constraints.append(f"assert (= [original.{name}] [mutant.{name}])")
    for name in registers:
        if name not in args.differ:
            constraints += equal_flops(flat, name, flop_bits)
    for expression in args.asserts:
        constraints.append(f"assert {expression}")
    (work / "miter.smtc").write_text("\n".join(constraints) + "\n")
    # Induction takes no start state and no reset, and assumes the invariants in every step of its window
    invariants = constraints[constraints.index(f"always {args.compare_from}") + 1:]
    (work / "induction.smtc").write_text("\n".join(["always"] + invariants) + "\n")
    if args.induction and args.depth < args.compare_from + args.induction:
        sys.exit("mutant_proof: the bounded check must reach the compare cycle plus the induction steps")
    print(f"mutant_proof: {top}, {len(registers)} registers and {len(memories)} memories a side, "
          f"{len(outputs)} outputs compared from cycle {args.compare_from}, "
          f"{args.reset} held for {args.reset_cycles} cycles, depth {args.depth}")

    if args.solver != "z3" and args.expect != "different":
        sys.exit("mutant_proof: a proof of equality runs on z3")
    result = run(["yosys-smtbmc", "-s", args.solver, "--presat", "-t", str(args.depth), "--smtc", "miter.smtc",
                  "--dump-vcd", "difference.vcd", "miter.smt2"], work / "smtbmc.log", work, args.timeout)
    seconds = time.time() - started
    log = (work / "smtbmc.log").read_text()
    for line in [line[line.rindex("##"):] for line in log.splitlines() if "##" in line][-4:]:
        print("  " + line)
    if result is None:
        sys.exit(f"mutant_proof: no answer within {args.timeout} s")
    if "Status: PASSED" in log and result == 0:
        verdict = "equal"
    elif "Status: FAILED" in log:
        verdict = "different"
    else:
        sys.exit(f"mutant_proof: yosys-smtbmc ended without a verdict, see {work / 'smtbmc.log'}")
    print(f"mutant_proof: {verdict} at the ports of {top} up to depth {args.depth}, {seconds:.0f} s")
    if verdict == "equal" and args.induction:
        started = time.time()
        result = run(["yosys-smtbmc", "-s", "z3", "--presat", "-i", "-t", str(args.induction), "--smtc", "induction.smtc",
                      "--dump-vcd", "induction.vcd", "miter.smt2"], work / "induction.log", work, args.timeout)
        seconds = time.time() - started
        log = (work / "induction.log").read_text()
        for line in [line[line.rindex("##"):] for line in log.splitlines() if "##" in line][-3:]:
            print("  " + line)
        if result == 0 and "Status: PASSED" in log:
            print(f"mutant_proof: induction over {args.induction} steps holds, so the sides are equal "
                  f"without bound, {seconds:.0f} s")
        else:
            verdict = "open"
            print(f"mutant_proof: induction over {args.induction} steps does not hold, {seconds:.0f} s")
    if verdict != args.expect:
        sys.exit(f"mutant_proof: expected {args.expect}")


if __name__ == "__main__":
    main()
