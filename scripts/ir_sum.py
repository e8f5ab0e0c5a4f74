# Static IR drop over both levels

import argparse
import json
import sys

LIMIT_PCT = 3.0
SUPPLY_V = 1.2
FIGURES = ("ir_drop_pct", "ir_drop_mv")


def say(text):
    print(f"ir_sum: {text}", flush=True)


def figure(report, name):
    """A figure from the report's own list, or from the ir check's."""
    value = report.get("figures", {}).get(name)
    if value is None:
        entry = report.get("checks", {}).get("ir", {}).get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        raise RuntimeError(f"{report.get('name', '?')} has no figure {name}")
    return float(value)


def read_level(path, level):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise RuntimeError(f"{path} is a report of {report.get('top')}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise RuntimeError(f"{path} holds no ir check; run {level} whole")
    values = {name: figure(report, name) for name in FIGURES}
    say(f"{level}: {values['ir_drop_pct']:.3f}% ({values['ir_drop_mv']:.2f} mV), "
        f"ir check {ir.get('status')}, run {report.get('verdict')}, {path}")
    for item in ir.get("items", []):
        say(f"  {level} {item.get('name')}: {item.get('status')}, {item.get('text')}")
    return values


def main():
    parser = argparse.ArgumentParser(description="sum of both levels' static IR drop")
    parser.add_argument("channel_report", help="report.json of a whole bae_channel run")
    parser.add_argument("top_report", help="report.json of a whole bangor_bae run")
    args = parser.parse_args()

    channel = read_level(args.channel_report, "bae_channel")
    top = read_level(args.top_report, "bangor_bae")

    # Each figure is the level's worst rail, so the sum bounds any rail
    total_pct = channel["ir_drop_pct"] + top["ir_drop_pct"]
    total_mv = channel["ir_drop_mv"] + top["ir_drop_mv"]
    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1000
    good = total_pct <= LIMIT_PCT and total_mv <= limit_mv
    say(f"{'PASS' if good else 'FAIL'} sum: {total_pct:.3f}% ({total_mv:.2f} mV), "
        f"limit {LIMIT_PCT:.0f}% of {SUPPLY_V} V ({limit_mv:.0f} mV)")
    return 0 if good else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL sum: the check could not run: {error}")
        sys.exit(2)
