#!/usr/bin/env python3
"""Static IR drop of each rail restated at 1.25 times the peak-workload power, from a sign-off report."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
POWER_SCALE = 1.25
LIMIT_PCT = 3.0


class CannotRun(Exception):
    pass


def rail_drops(report):
    """Drop of each supply net in percent, from the items drop/NET of the check ir."""
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise CannotRun("the report has no check ir")
    ir = checks["ir"]
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            raise CannotRun(f"the ir item {item['name']} gives no drop: '{item.get('text', '')}'")
        drops[net] = float(value.group(1))
    if not drops:
        raise CannotRun(f"the check ir has no drop of any rail (status {ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", default=str(REPOSITORY / "signoff/drumlin_rast.limits.toml"))
    args = parser.parse_args()

    try:
        path = pathlib.Path(args.report)
        if not path.exists():
            raise CannotRun(f"no sign-off report at {path}")
        report = json.loads(path.read_text())
        drops = rail_drops(report)
        figures = report.get("figures", {})
        power = figures.get("power_mw")
        if not isinstance(power, (int, float)):
            raise CannotRun("the report has no figure power_mw")
        reported = figures.get("ir_drop_pct")
        if not isinstance(reported, (int, float)) or abs(reported - max(drops.values())) > 0.01:
            raise CannotRun(f"the figure ir_drop_pct ({reported}) is not the worst rail's drop ({max(drops.values())})")
        macro_power = figures.get("macro_power_mw")
        limits = tomllib.loads(pathlib.Path(args.limits).read_text())
        macros = limits.get("power", {}).get("macro_mw", {})
        if not macros:
            raise CannotRun(f"{args.limits} gives no power.macro_mw")
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir_margin: {error}")
        return 1

    # Static drop is linear in the load current, so it scales with power.
    failed = []
    for net, drop in sorted(drops.items()):
        scaled = drop * POWER_SCALE
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        print(f"{verdict} {net}: {drop:.3f}% at {power:.4g} mW, {scaled:.3f}% at {POWER_SCALE:g} x ({POWER_SCALE * power:.4g} mW), limit {LIMIT_PCT:g}%")
        if verdict == "FAIL":
            failed.append(net)
    estimates = ", ".join(f"{value:g} mW per {name}" for name, value in macros.items())
    macro_words = f"{macro_power:.4g} mW of macros" if isinstance(macro_power, (int, float)) else "macro power not reported"
    print(f"note: the macro power figures ({estimates}; {macro_words} in this run) are estimates, "
          "because the macros have no characterized power")
    worst = max(drops.values()) * POWER_SCALE
    if failed:
        print(f"FAIL ir_margin: {worst:.3f}% on {', '.join(failed)} at {POWER_SCALE:g} x peak-workload power (at most {LIMIT_PCT:g}% per rail), {path}")
        return 1
    print(f"PASS ir_margin: worst rail {worst:.3f}% at {POWER_SCALE:g} x peak-workload power (at most {LIMIT_PCT:g}% per rail), {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
