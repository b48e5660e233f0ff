import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# INPUTS
# Paths are relative to the run folder, which holds the inputs one folder below.
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
]

# CLAIM
# The reference marks out-of-range selects as unknown, and synthesis may give
# them any value (the top's sequencer reads its shift table so).
lines += [
    "mode: replace",
    "golden_x: dont_care",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]
if len(args.clock) > 1:
    lines.append("control_rule: off")
if args.constant:
    held = [constant.replace("=", ": ") for constant in args.constant]
    lines.append("constants: {" + ", ".join(held) + "}")

# BUDGETS AND OUTPUTS
lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]

with open(args.output, "w") as job:
    job.write("\n".join(lines) + "\n")
