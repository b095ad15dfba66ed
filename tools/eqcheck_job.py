#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : job file of the equivalence check
# ============================================================================
import argparse
import sys

# Findings of the reference that need its x to count as any value.
LOOSE = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--boxes", help="black-box declarations of the reference")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kinds = set()
    with open(args.findings) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                kinds.add(line.split()[0])

    # Black boxes of the reference are declared to both designs.
    with open("in/ref.v.boxes" if args.boxes is None else args.boxes) as handle:
        boxes = "module" in handle.read()
    paths = ("[['in/ref.v', 'in/ref.v.boxes'], ['in/net.v', 'in/ref.v.boxes']]" if boxes
             else "['in/ref.v', 'in/net.v']")

    clocks = args.clocks.split()
    lines = [
        f"input_paths: {paths}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & LOOSE else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_L']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
