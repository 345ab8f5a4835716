#!/usr/bin/env python3
"""Static drop per rail through both levels: the top's drop to the engine's
supply pins plus the engine's own drop from those pins, against 3%.

The top's sign-off run sees each engine as its abstract, loaded at its M6
supply pins with the engine run's power, so its figure stops at those pins.
The engine's run starts from the same pins as ideal supplies. The two add.
"""

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise ValueError("%s: no ir check with items" % report_path)
    found = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError("%s: unread drop line '%s'" % (report_path, item.get("text")))
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError("%s: no drop for %s" % (report_path, ", ".join(missing)))
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: ir_total.py ENGINE_REPORT_JSON TOP_REPORT_JSON")
        return 2
    try:
        engine = drops(sys.argv[1])
        top = drops(sys.argv[2])
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("ir_total: FAIL: %s" % error)
        return 1
    failed = False
    for rail in RAILS:
        total = engine[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print("ir_total: %s: engine %.2f%% + top %.2f%% = %.2f%% (at most %.1f%%) %s"
              % (rail, engine[rail], top[rail], total, LIMIT_PCT, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
