import json
import math
import re
import sys

# The specification's 2% of static drop per rail is shared by the levels, whose drops add.
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most (\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\)")

failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures += 1


def worst_drops(level, path):
    """The worst drop of each rail in one level's sign-off report, or None after a FAIL line."""
    item = f"report {level}"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        result(item, False, f"report missing: {path}")
        return None
    except (OSError, ValueError) as error:
        result(item, False, f"report unreadable, figures missing: {path} ({error})")
        return None

    if report.get("name") != level:
        result(item, False, f"figures missing: {path} is the report of {report.get('name')!r}, not {level}")
        return None
    if report.get("early"):
        result(item, False, f"figures missing: {path} is an early run, which has no ir check")
        return None
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        result(item, False, f"figures missing: the ir check was not run in {path}")
        return None

    drops = {}
    faults = []
    items = {entry.get("name"): entry for entry in check.get("items", [])}
    for rail in RAILS:
        entry = items.get(f"drop/{rail}")
        if entry is None:
            faults.append(f"{rail} missing")
            continue
        found = DROP.match(entry.get("text", ""))
        if entry.get("status") not in ("pass", "fail") or not found:
            faults.append(f"{rail} missing ({entry.get('status')}: {entry.get('text')!r})")
            continue
        drops[rail] = float(found.group(1))
    others = sorted(name for name in items if name.startswith("drop/") and name[5:] not in RAILS)
    if others:
        faults.append(f"rails without a share of the limit: {', '.join(others)}")

    # The item texts keep five digits; the figures must agree with them.
    if len(drops) == len(RAILS):
        figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
        summary = report.get("figures", {}).get("ir_drop_pct")
        worst = max(drops.values())
        for name, value in (("check figure", figure), ("report figure", summary)):
            if not isinstance(value, (int, float)) or not math.isclose(value, worst, rel_tol=1e-4, abs_tol=1e-6):
                faults.append(f"{name} ir_drop_pct {value!r} missing or not the worst rail's {worst:g}")

    if faults:
        result(item, False, f"{'; '.join(faults)} in {path}")
        return None
    rails = ", ".join(f"{rail} {drops[rail]:.4g}%" for rail in RAILS)
    result(item, True, f"ir check {check.get('status')}, {rails} in {path}")
    return drops


tile_report, top_report = sys.argv[1:3] if len(sys.argv) == 3 else ("build/signoff/mtr_tile/report.json", "build/signoff/mtr_top/report.json")
tile = worst_drops("mtr_tile", tile_report)
top = worst_drops("mtr_top", top_report)

# RAILS
for rail in RAILS:
    if tile is None or top is None:
        missing = " and ".join(level for level, drops in (("mtr_tile", tile), ("mtr_top", top)) if drops is None)
        result(f"drop {rail}", False, f"figure missing from {missing}")
        continue
    total = tile[rail] + top[rail]
    result(f"drop {rail}", total <= LIMIT_PCT,
           f"{tile[rail]:.4g}% in the tile and {top[rail]:.4g}% at the top, {total:.4g}% together (at most {LIMIT_PCT:g}%)")

print(f"RESULT {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
