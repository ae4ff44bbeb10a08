"""Writes runs/s12_signoff.txt from the log of run S12: python3 runs/s12_excerpt.py LOG OUT.

Keeps sign-off's summary lines and the project checks' result lines of the three parts, adds per part
the count of memory BIST passes and the worst clock-tree lines over modes and corners, and ends with
the DEF comparison. It stops on a log that lacks any of these.
"""
import re
import sys

log_path, out_path = sys.argv[1:3]
lines = open(log_path).read().splitlines()

# Each part's project checks open with its scan shift
starts = [i for i, line in enumerate(lines) if line.startswith("scan shift on build/")]
if len(starts) != 3:
    sys.exit(f"{log_path}: {len(starts)} parts with project checks, expected 3")
bounds = [(starts[0], starts[1]), (starts[1], starts[2]), (starts[2], len(lines))]

out = [
    'Run S12: make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=4 on a clean checkout of c5cb3af with an',
    "empty home folder. Written by runs/s12_excerpt.py from its log, in its order: the base, the change,",
    "the grade, then the DEF comparison of release 1.1, its ECO and the grade.",
    "",
    "SIGN-OFF",
]
summary = [line for line in lines
           if re.match(r"^(PASS|FAIL)  (antenna|equiv|slack|frozen|drc|lvs|goals|faults|record) +\d+ of", line)
           or (line.startswith("SIGNOFF ") and "PARTIAL" not in line)]
if sum(1 for line in summary if line.startswith("SIGNOFF ")) != 3:
    sys.exit(f"{log_path}: not three sign-off verdicts")
out += summary

result = re.compile(r"^(scan shift: |reset outputs: |supply electromigration|static IR drop|layout check|"
                    r"PASS scan enable gate|quarantine_status on|timed memory BIST, [A-Za-z0-9_]+: |"
                    r"PASS  VDD: |PASS  VSS: )")
for name, (first, last) in zip(["THE BASE", "THE CHANGE", "THE GRADE"], bounds):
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

compare = [k for k, line in enumerate(lines) if "sha256sum -c" in line]
if not compare:
    sys.exit(f"{log_path}: no DEF comparison")
out += ["", "DEF AGAINST S11"]
out += [line.replace("/work/release/", "") for line in lines[compare[0]:compare[0] + 4]]
out += [line for line in lines if line.startswith("=== S12 exit")]
open(out_path, "w").write("\n".join(out) + "\n")
