import json
import pathlib
import sys

# Copies of both levels' sign-off reports whose ir check gives VDD 2.2% together, over
# the 2% limit, and VSS 1.45%, within it. The item texts follow the sign-off command's.
DROPS = {"mtr_tile": {"VDD": 0.3, "VSS": 0.25}, "mtr_top": {"VDD": 1.9, "VSS": 1.2}}
SHARES = {"mtr_tile": 0.5, "mtr_top": 1.5}

tile_report, top_report, folder = sys.argv[1:4]
for level, path in (("mtr_tile", tile_report), ("mtr_top", top_report)):
    report = json.loads(pathlib.Path(path).read_text())
    items = []
    for rail, drop in DROPS[level].items():
        status = "pass" if drop <= SHARES[level] else "fail"
        items.append({"name": f"drop/{rail}", "status": status,
                      "text": f"{drop:.5g} % (at most {SHARES[level]:.5g}), {drop * 7:.3g} mV at u_cell (10, 20)"})
    worst = max(DROPS[level].values())
    report["checks"]["ir"] = {
        "status": "fail" if any(item["status"] == "fail" for item in items) else "pass",
        "seconds": 1.0, "items": items, "notes": [],
        "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
                    "ir_drop_mv": {"value": worst * 7, "recorded": False, "scale": None}}}
    report["figures"]["ir_drop_pct"] = worst
    report["not_run"] = [name for name in report.get("not_run", []) if name != "ir"]
    report.pop("early", None)
    output = pathlib.Path(folder) / level / "report.json"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(report, indent=1) + "\n")
    print(f"wrote {output}")
