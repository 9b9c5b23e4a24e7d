#!/usr/bin/env python3
# Static IR drop per rail

import hashlib
import json
import os
import re
import sys

NAME = "check-ir"
RAILS = ("VDD", "VSS")
BUDGET_MV = 12.6
SUPPLY_MV = 700.0

# Item text of the ir check, for example "0.412 % (at most 2), 2.88 mV at u_x (12.5, 40.1)"
DROP = re.compile(r"^(?P<percent>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\)"
                  r"(?:, (?P<millivolts>[-+0-9.eE]+) mV at (?P<where>.*))?$")


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    report_path = os.environ.get("CHECK_REPORT", "build/signoff/homer_acq/report.json")
    database = os.environ.get("CHECK_ROUTED", "build/flow/6_final.odb")

    # Read the sign-off report
    print(f"{NAME}: reading {report_path}")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        fail(f"{report_path} has no checks")
    print(f"{NAME}: sign-off version {report.get('version')}, verdict {report.get('verdict')}")

    # Make sure the report judged the current database
    inputs = report.get("inputs") or {}
    if database in inputs:
        if not os.path.exists(database):
            fail(f"the report judged {database}, which no longer exists")
        if inputs[database] != file_hash(database):
            fail(f"the report judged another {database} than the one in the build")
        print(f"{NAME}: the report judged the current {database}")
    else:
        print(f"{NAME}: note: the report does not list {database} among its inputs")

    ir = report["checks"].get("ir")
    if not isinstance(ir, dict):
        fail(f"{report_path} has no ir check; run signoff with the ir check first")
    print(f"{NAME}: ir check status {ir.get('status')}")
    for note in ir.get("notes") or []:
        print(f"{NAME}: note: {note}")

    # Take the worst drop of each rail from its item
    drops = {}
    for item in ir.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            if item.get("status") != "pass":
                print(f"{NAME}: item {name} {item.get('status')}: {item.get('text')}")
            continue
        rail = name[len("drop/"):]
        text = item.get("text", "")
        match = DROP.match(text)
        if not match:
            fail(f"cannot read the drop of {rail}: {text!r}")
        # Judge the larger of the drop in mV, given to three digits, and the share at 0.7 V
        percent = float(match["percent"])
        millivolts = percent / 100 * SUPPLY_MV
        if match["millivolts"] is not None:
            millivolts = max(millivolts, float(match["millivolts"]))
        drops[rail] = millivolts
        where = match["where"] or "no place given"
        print(f"{NAME}: {rail} drops {millivolts:.2f} mV ({percent:.3f}% of the supply), at {where}")

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"the ir check gives no drop for {', '.join(missing)}")

    # Compare with the figure of the whole check
    figure = (ir.get("figures") or {}).get("ir_drop_mv")
    if isinstance(figure, dict) and isinstance(figure.get("value"), (int, float)):
        print(f"{NAME}: figure ir_drop_mv {figure['value']:.2f} mV")
        if abs(figure["value"] - max(drops.values())) > 0.01 * figure["value"] + 0.01:
            fail(f"the figure ir_drop_mv {figure['value']:.3f} mV differs from the worst rail")
    else:
        print(f"{NAME}: note: the ir check gives no figure ir_drop_mv")

    over = [rail for rail in RAILS if drops[rail] > BUDGET_MV]
    for rail in RAILS:
        print(f"{NAME}: {rail} {drops[rail]:.2f} mV against {BUDGET_MV} mV, "
              f"{'over' if rail in over else 'within'}")
    if over:
        fail(f"{', '.join(over)} over the budget of {BUDGET_MV} mV")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
