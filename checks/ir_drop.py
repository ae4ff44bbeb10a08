import json
import re
import sys

RAILS = ("VDD", "VSS")
SUPPLY_MV = 1200.0
LIMIT_PCT = 2.0
PEAK_SCALE = 1.25                       # static drop scales with the current


def main(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {path}: {error}")
        return 1

    items = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        items[item.get("name")] = item

    failures = 0
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            print(f"FAIL  {rail}: {path} has no ir figure for this rail")
            failures += 1
            continue

        # Signoff writes "1.23 % (at most 1.6), 14.8 mV at INSTANCE (X, Y)"
        match = re.match(r"([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at (.*)$", item.get("text", ""))
        if match is None:
            print(f"FAIL  {rail}: cannot read the drop from '{item.get('text')}' ({item.get('status')})")
            failures += 1
            continue
        percent = float(match.group(1))
        millivolts = float(match.group(2))
        where = match.group(3)

        scaled = PEAK_SCALE * millivolts
        allowed = SUPPLY_MV * LIMIT_PCT / 100
        ok = scaled <= allowed and PEAK_SCALE * percent <= LIMIT_PCT
        print(f"{'PASS' if ok else 'FAIL'}  {rail}: {millivolts:.3g} mV ({percent:.3g}%) at the workload, "
              f"{scaled:.3g} mV ({PEAK_SCALE * percent:.3g}%) at {PEAK_SCALE} times, "
              f"limit {allowed:.3g} mV ({LIMIT_PCT}%), worst at {where}")
        failures += 0 if ok else 1

    if failures:
        print(f"static IR drop at {PEAK_SCALE} times the workload: FAIL, {failures} rails failed or unread")
        return 1
    print(f"static IR drop at {PEAK_SCALE} times the workload: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL  usage: ir_drop.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
