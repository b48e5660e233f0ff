import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

# Endpoints whose function differs between the unpatched and the patched
# netlist of one level, from eqcheck's strict comparison with registers paired
# by name: one line each, "register NAME data", "macro INSTANCE PIN" or
# "output PORT". Anything short of a complete list fails.
parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("--run", required=True, help="the run folder")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(text):
    print(f"CHANGED_POINTS FAIL {text}")
    sys.exit(1)


# RUN FOLDER
# eqcheck refuses symbolic links and inputs in its own folder.
run = pathlib.Path(os.path.realpath(args.run))
if run.exists():
    shutil.rmtree(run)
(run / "in").mkdir(parents=True)
shutil.copy(args.start, run / "in" / "start.v")
shutil.copy(args.patched, run / "in" / "patched.v")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


lines = [
    "input_paths: [in/start.v, in/patched.v]",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    "registers: paired",
    f"clock: {quoted(args.clock)}",
    "max_reported_differences: 1000000",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if len(args.clock) > 1:
    lines.append("control_rule: off")
if args.constant:
    lines.append("constants: {" + ", ".join(constant.replace("=", ": ") for constant in args.constant) + "}")
(run / "job.yaml").write_text("\n".join(lines) + "\n")

with open(run / "run.log", "w") as log:
    try:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.wall + 300).returncode
    except subprocess.TimeoutExpired:
        fail(f"eqcheck overstayed {args.wall + 300} s")
if status not in (0, 1):
    fail(f"eqcheck exit {status}, see {run}/run.log")
try:
    report = json.loads((run / "report.json").read_text())
except (OSError, ValueError) as error:
    fail(f"no report: {error}")

# A COMPLETE LIST
comparison = report.get("comparison", {})
diagnosis = report.get("diagnosis", {})
differences = comparison.get("differences", [])
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    fail(f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} points compared")
if comparison.get("differences_truncated") or len(differences) != comparison.get("differences_found", 0):
    fail("the list of differences is cut short")
if diagnosis.get("undecided"):
    fail(f"{diagnosis['undecided']} points undecided")
for design in report.get("designs", []):
    points = design.get("compare_points", {})
    if points.get("one_sided") or points.get("open") or points.get("broken"):
        fail(f"{design.get('role')}: {points.get('one_sided')} one-sided, {points.get('open')} open, "
             f"{points.get('broken')} broken points")
if (status == 0) != (not differences):
    fail(f"exit {status} with {len(differences)} differences")

# NAMES
# A register's point is NAME:data, a macro input INSTANCE.PIN, an output its
# port's name.
outputs = set()
text = pathlib.Path(args.patched).read_text(errors="replace")
for declaration in re.finditer(r"(?m)^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
    for name in declaration.group(3).split(","):
        name = name.strip().lstrip("\\").strip()
        if declaration.group(1) is None:
            outputs.add(name)
        else:
            high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
            outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
found = []
for difference in differences:
    point = difference.get("candidate") or difference.get("golden")
    register = re.match(r"^(.*):(\w+)$", point)
    if register:
        if register.group(2) != "data":
            fail(f"a point of unknown kind: {point}")
        found.append(f"register {register.group(1)} data")
    elif point in outputs:
        found.append(f"output {point}")
    elif "." in point:
        instance, pin = point.rsplit(".", 1)
        found.append(f"macro {instance} {pin}")
    else:
        fail(f"a point of unknown kind: {point}")
pathlib.Path(args.output).write_text("".join(line + "\n" for line in sorted(found)))
print(f"CHANGED_POINTS {len(found)} of {comparison.get('compare_points_compared')} points differ")
