#!/usr/bin/env python3
import json
import os
import sys


def cannot_run(text):
    print(f"check_route: cannot run: {text}")
    sys.exit(2)


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 5:
        cannot_run("usage: check_route.py LEVEL REPORTS_DIR LOGS_DIR PENDING")
    level, reports, logs, pending_path = sys.argv[1:]

    # ROUTER VIOLATIONS
    violations_path = os.path.join(reports, "5_route_violations.txt")
    if not os.path.exists(violations_path):
        cannot_run(f"no {violations_path}")
    with open(violations_path) as file:
        fields = file.read().split()
    if len(fields) != 2 or fields[0] != "router_violations" or not fields[1].isdigit():
        cannot_run(f"unparsed {violations_path}")
    violations = int(fields[1])

    # FINAL SLACK
    metrics_path = os.path.join(logs, "6_report.json")
    if not os.path.exists(metrics_path):
        cannot_run(f"no {metrics_path}")
    with open(metrics_path) as file:
        metrics = json.load(file)
    figures = {}
    for name, key in (("setup", "finish__timing__setup__ws"), ("hold", "finish__timing__hold__ws")):
        value = metrics.get(key)
        if not isinstance(value, (int, float)):
            cannot_run(f"{metrics_path} has no {key}")
        figures[name] = value

    # VERDICT
    listed = pending_keys(pending_path)
    misses = []
    rows = [
        (f"route_{level}_violations", violations > 0, f"{violations} router violations"),
        (f"route_{level}_setup", figures["setup"] < 0, f"setup WNS {figures['setup']:.1f} ps at the slow corner"),
        (f"route_{level}_hold", figures["hold"] < 0, f"hold WNS {figures['hold']:.1f} ps at the fast corner"),
    ]
    for key, missed, text in rows:
        if not missed:
            state = "pass"
        elif key in listed:
            state = "listed"
        else:
            state = "MISS"
            misses.append(key)
        print(f"{key:32s} {state:6s} {text}")
    if misses:
        print(f"check_route: {len(misses)} misses not in {pending_path}: {' '.join(misses)}")
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
