import argparse
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    pass


def share_of(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CannotRun(f"{path} sets no [limits] ir_drop_pct")
    return float(share)


def figure_value(figure):
    if isinstance(figure, dict):
        figure = figure.get("value")
    if isinstance(figure, (int, float)):
        return float(figure)
    return None


# WORST DROP OF EACH RAIL IN ONE SIGN-OFF RUN
# The ir check gives an item for each supply net, whose text opens with the drop in percent of the supply, and may
# give figures ir_drop_NET_pct. The worst of what names a rail counts. A rail that nothing names, or an item whose
# text holds no percentage, stops the check.
def rail_drops(path):
    if not path.endswith(".json"):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")

    if "ir" in report.get("not_run", []):
        raise CannotRun(f"{path}: the run left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CannotRun(f"{path} has no ir check")
    if check.get("status") in (None, "error", "n/a"):
        raise CannotRun(f"{path}: the ir check ended as {check.get('status')}")

    drops = {rail: [] for rail in RAILS}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        rail = name.split("/")[-1].upper()
        if rail not in drops:
            continue
        found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", str(item.get("text", "")))
        if not found:
            raise CannotRun(f"{path}: no percentage in the ir item {name}: {item.get('text')!r}")
        drops[rail].append(float(found.group(1)))
    for figures in (check.get("figures", {}), report.get("figures", {})):
        for name, figure in figures.items():
            for rail in RAILS:
                if name.lower() in (f"ir_drop_{rail.lower()}_pct", f"ir_drop_pct_{rail.lower()}"):
                    value = figure_value(figure)
                    if value is None:
                        raise CannotRun(f"{path}: the figure {name} has no number")
                    drops[rail].append(value)

    for rail in RAILS:
        if not drops[rail]:
            raise CannotRun(f"{path} gives no drop for {rail}")
    return path, {rail: max(values) for rail, values in drops.items()}


# MAIN
# The drops of the two levels add, since the top is measured to the partition pins. A miss exits with 1, a check
# that can't run with 2.
parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="the lane's sign-off run folder or report.json")
parser.add_argument("--top", required=True, help="the top's sign-off run folder or report.json")
parser.add_argument("--total", type=float, default=3.0 / 1.25, help="limit of the sum in percent at virus power")
options = parser.parse_args()

misses = []
try:
    levels = {"mpm_lane": options.lane, "mpm": options.top}
    shares = {level: share_of(level) for level in levels}
    drops = {}
    for level, path in levels.items():
        report, drops[level] = rail_drops(path)
        print(f"{level}: {report}")
except CannotRun as error:
    print(f"ERROR: the IR sum check could not run: {error}")
    sys.exit(2)

print(f"{'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8}")
for rail in RAILS:
    lane = drops["mpm_lane"][rail]
    top = drops["mpm"][rail]
    total = lane + top
    print(f"{rail:6} {lane:8.3f} {top:8.3f} {total:8.3f}")
    for level, drop in (("mpm_lane", lane), ("mpm", top)):
        if drop > shares[level]:
            misses.append(f"{level} drops {drop:.3f}% on {rail}, over its share of {shares[level]}%")
    if total > options.total + 1e-9:
        misses.append(f"lane and top drop {total:.3f}% on {rail}, over {options.total:.1f}%")
print(f"limits: lane {shares['mpm_lane']}%, top {shares['mpm']}%, sum {options.total:.1f}%")

for miss in misses:
    print(f"MISS: {miss}")
if misses:
    print(f"IR SUM CHECK FAILED: {len(misses)} misses")
    sys.exit(1)
print("IR SUM CHECK PASSED")
