"""Writes a release run's excerpt from its log: python3 runs/signoff_excerpt.py RUN LOG OUT [HEADER],
for example RUN S15 and OUT runs/s15_signoff.txt.

Keeps sign-off's summary lines and the project checks' result lines of the two parts, and adds per
part the count of memory BIST passes and the worst clock-tree lines over modes and corners. It stops
on a log that lacks any of these.
"""
import re
import sys

run, log_path, out_path = sys.argv[1:4]
HEADER = sys.argv[4] if len(sys.argv) > 4 else "make signoff"
lines = open(log_path).read().splitlines()

# Each part's project checks open with its scan shift
starts = [i for i, line in enumerate(lines) if line.startswith("scan shift on build/")]
if len(starts) != 2:
    sys.exit(f"{log_path}: {len(starts)} parts with project checks, expected 2")
bounds = [(starts[0], starts[1]), (starts[1], len(lines))]

out = [
    f"Run {run}: {HEADER}",
    "Written by runs/signoff_excerpt.py from its log, in its order: the 100 MHz part, then the 111 MHz grade.",
    "",
    "SIGN-OFF",
]
summary = [line for line in lines
           if re.match(r"^(PASS|FAIL)  (antenna|equiv|slack|frozen|gatesim|drc|lvs|goals|faults|record) +\d+ of", line)
           or (line.startswith("SIGNOFF ") and "PARTIAL" not in line)]
if sum(1 for line in summary if line.startswith("SIGNOFF ")) != 2:
    sys.exit(f"{log_path}: not two sign-off verdicts")
out += summary

result = re.compile(r"^(scan shift: |reset outputs: |supply electromigration|static IR drop|layout check|"
                    r"(PASS|FAIL) (scan enable gate|table macro|prescale)|timed memory BIST, [A-Za-z0-9_]+: |"
                    r"PASS  VDD: |PASS  VSS: )")
for name, (first, last) in zip(["THE 100 MHZ PART", "THE GRADE"], bounds):
    part = lines[first:last]
    stop = [k for k, line in enumerate(part) if line.startswith(("signoff run", "SIGNOFF"))]
    if stop:
        part = part[:stop[0]]
    out += ["", f"PROJECT CHECKS, {name}"]
    out += [line for line in part if result.match(line)]
    bist = sum(1 for k in range(1, len(part))
               if part[k] == "BENCH PASS" and part[k - 1].startswith("test bist:"))
    out.append(f"memory BIST: BENCH PASS {bist} times (zero delay, then slow, typical and fast timed)")
    out.append("clock tree, the worst over modes and corners:")
    for prefix, field in (("PASS  insertion", 2), ("PASS  skew", 2), ("PASS  slew at", 8)):
        found = [line for line in part if line.startswith(prefix)]
        if not found:
            sys.exit(f"{log_path}: {name}: no line '{prefix}'")
        out.append(max(found, key=lambda line: float(line.split()[field])))
    failed = sorted(set(line for line in part if line.startswith("FAIL  ")))
    out += failed

out += [line for line in lines if line.startswith(f"=== {run} ")]
open(out_path, "w").write("\n".join(out) + "\n")
