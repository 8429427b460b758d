#!/usr/bin/env python3
"""Static IR drop of the top and its partitions against their shares of the supply."""

import json
import re
import sys

REPORTS = ["build/signoff/tbc_top/report.json",
           "build/signoff/tbc_slice/report.json",
           "build/signoff/tbc_extract/report.json"]
TOP = "tbc_top"
PARTITIONS = ["tbc_slice", "tbc_extract"]
RAILS = ["VDD", "VSS"]

# Percent of the supply
LIMIT = {"tbc_top": 2.0, "tbc_slice": 1.0, "tbc_extract": 1.0}
TOTAL_LIMIT = 3.0


class Missing(Exception):
    pass


def drops(path):
    """The level of a report and the drop of each rail in percent and mV."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    level = report.get("top")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path}: the ir check did not run")

    # The figure exists only when every rail was analysed.
    figure = check.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise Missing(f"{path}: no figure ir_drop_pct")

    found = {}
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{path}: no item drop/{rail}")
        match = re.match(r"\s*([-+0-9.eE]+) % \(at most [0-9.eE+-]+\), ([-+0-9.eE]+) mV", item.get("text", ""))
        if match is None:
            raise Missing(f"{path}: drop/{rail} gives no figure: {item.get('text')!r}")
        found[rail] = (float(match.group(1)), float(match.group(2)))

    worst = max(share for share, _ in found.values())
    if abs(worst - figure["value"]) > 1e-3 * max(1.0, figure["value"]):
        raise Missing(f"{path}: ir_drop_pct {figure['value']:g} is not the worst rail's {worst:g}")
    return level, found


def main(paths):
    failures = 0

    def result(ok, message):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures += 1

    levels = {}
    for path in paths:
        try:
            level, found = drops(path)
        except Missing as error:
            result(False, str(error))
            continue
        except (AttributeError, TypeError, ValueError) as error:
            result(False, f"{path}: not laid out as a report of signoff ({error})")
            continue
        if level not in LIMIT:
            result(False, f"{path}: level {level!r} is not one of {', '.join(LIMIT)}")
            continue
        if level in levels:
            result(False, f"{path}: a second report of {level}")
            continue
        levels[level] = found
    for level in LIMIT:
        if level not in levels:
            result(False, f"no ir figures of {level}")
    if failures:
        print(f"ir split: {failures} failures, drops not judged")
        return 1

    # Each level on its own
    for level, found in levels.items():
        for rail in RAILS:
            share, millivolts = found[rail]
            result(share <= LIMIT[level],
                   f"{level} {rail} drop {share:.3f} % ({millivolts:.3g} mV), target at most {LIMIT[level]:g} %")

    # Top plus the worst partition
    for rail in RAILS:
        worst = max(PARTITIONS, key=lambda level: levels[level][rail][0])
        top_share = levels[TOP][rail][0]
        partition_share = levels[worst][rail][0]
        total = top_share + partition_share
        result(total <= TOTAL_LIMIT,
               f"{rail} drop {top_share:.3f} % in {TOP} plus {partition_share:.3f} % in {worst} is {total:.3f} %, "
               f"target at most {TOTAL_LIMIT:g} %")

    if failures:
        print(f"ir split: {failures} targets missed")
        return 1
    print("ir split: every level within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or REPORTS))
