"""Job file of eqcheck for one netlist against the reference of the RTL."""
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=540)
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        # The reference reads some arrays past their end (the findings list them as x); the RTL
        # never uses those values, so an x of the reference may take any value.
        "golden_x: dont_care",
        # Datapath registers without a reset may hold anything after it, in both designs.
        "unset_registers: chosen_after_reset",
        "coarse_cells: true",
        f"clock: [{args.clock}]",
        f"reset: {{{args.reset}: 0}}",
        f"reset_cycles: {args.reset_cycles}",
    ]

    # Scan enable held low, so the scan muxes and the test enables of the clock gates are off
    if args.hold:
        held = ", ".join(item.replace("=", ": ") for item in args.hold)
        lines.append(f"constants: {{{held}}}")

    lines += [
        f"hints: {quoted([args.stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
