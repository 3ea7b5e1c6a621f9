#!/usr/bin/env python3
"""Static IR drop of every instance of the top, both levels added, per rail."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
SLICES = [f"u_slice{index}" for index in range(4)]
SLICE_MASTER = "wcg_slice"
# the configuration gives the slice's power to 0.1 mW
POWER_TOLERANCE_MW = 0.05


class InputError(Exception):
    pass


def read_voltages(folder, rail):
    path = f"{folder}/{rail}.voltage.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows or [field.strip() for field in rows[0]] != \
            ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise InputError(f"{path}: not a voltage report of the ir check")
    voltages = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            raise InputError(f"{path}:{number}: {len(row)} fields, 6 expected")
        try:
            volts = float(row[5])
        except ValueError:
            raise InputError(f"{path}:{number}: voltage '{row[5]}' is not a number")
        if not math.isfinite(volts):
            raise InputError(f"{path}:{number}: voltage '{row[5]}' is not a number")
        if row[1] != rail:
            raise InputError(f"{path}:{number}: terminal {row[1]} on the {rail} report")
        name = row[0].replace("\\", "")
        voltages[name] = volts
    if not voltages:
        raise InputError(f"{path}: no instance")
    return voltages


def configured_slice_mw(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    value = config.get("power", {}).get("macro_mw", {}).get(SLICE_MASTER)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{path}: no power.macro_mw.{SLICE_MASTER}")
    return float(value)


def reported_slice_mw(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    check = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise InputError(f"{path}: no power check")
    if check.get("status") != "pass":
        raise InputError(f"{path}: power check {check.get('status')}, not pass")
    value = check.get("figures", {}).get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: power check gives no power_mw")
    return float(value)


def drop_mv(rail, volts, supply, path):
    drop = supply - volts if rail == "VDD" else volts
    if drop < -1e-6 or drop > supply:
        raise InputError(f"{path}: {volts} V lies outside 0 to {supply} V")
    return 1e3 * max(drop, 0.0)


def worst(rail, voltages, supply, path):
    name = max(voltages, key=lambda key: drop_mv(rail, voltages[key], supply, path))
    return name, drop_mv(rail, voltages[name], supply, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's sign-off ir folder")
    parser.add_argument("--top", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off")
    parser.add_argument("--supply", type=float, required=True, help="supply of the ir corner in volts")
    parser.add_argument("--limit", type=float, required=True, help="limit per rail in percent")
    args = parser.parse_args()

    # The top's ir check draws each slice at the power that its configuration
    # gives, which must be the slice's own.
    try:
        configured = configured_slice_mw(args.config)
        reported = reported_slice_mw(args.slice_report)
    except InputError as error:
        print(f"error: {error}")
        print("FAIL ir-instances (input)")
        return 1
    if abs(configured - reported) > POWER_TOLERANCE_MW:
        print(f"error: {args.config} draws {configured} mW for each slice, "
              f"the slice's sign-off reports {reported:.4f} mW ({args.slice_report})")
        print("FAIL ir-instances (slice power)")
        return 1
    print(f"slice power: {configured} mW in the configuration, {reported:.4f} mW reported")

    rows = []
    try:
        for rail in RAILS:
            slice_path = f"{args.slice}/{rail}.voltage.csv"
            top_path = f"{args.top}/{rail}.voltage.csv"
            slice_volts = read_voltages(args.slice, rail)
            top_volts = read_voltages(args.top, rail)
            slice_name, slice_drop = worst(rail, slice_volts, args.supply, slice_path)

            for name in SLICES:
                if name not in top_volts:
                    raise InputError(f"{top_path}: no {name}")
                top_drop = drop_mv(rail, top_volts[name], args.supply, top_path)
                rows.append((name, rail, slice_drop, top_drop, f"slice worst at {slice_name}"))

            # SRAMs are the u_macro instances of the memory wrappers
            srams = sorted(name for name in top_volts if re.search(r"/u_macro$", name))
            if not srams:
                raise InputError(f"{top_path}: no SRAM")
            for name in srams:
                rows.append((name, rail, 0.0, drop_mv(rail, top_volts[name], args.supply, top_path), ""))

            logic = {name: volts for name, volts in top_volts.items()
                     if name not in SLICES and name not in srams
                     and not re.match(r"(FILLER|TAP|PHY|DECAP)", name)}
            if not logic:
                raise InputError(f"{top_path}: no logic cell")
            logic_name, logic_drop = worst(rail, logic, args.supply, top_path)
            rows.append(("top logic", rail, 0.0, logic_drop, f"worst at {logic_name}"))
    except InputError as error:
        print(f"error: {error}")
        print("FAIL ir-instances (input)")
        return 1

    limit_mv = args.limit * args.supply * 10
    failed = 0
    print(f"{'instance':42s} {'rail':4s} {'own mV':>7s} {'top mV':>7s} {'sum mV':>7s} {'sum %':>6s}  state")
    for name, rail, own, top, note in rows:
        total = own + top
        state = "ok" if total <= limit_mv else "OVER"
        failed += state != "ok"
        print(f"{name:42s} {rail:4s} {own:7.2f} {top:7.2f} {total:7.2f} {total / args.supply / 10:6.2f}  {state}  {note}".rstrip())

    name, rail, own, top, _ = max(rows, key=lambda row: row[2] + row[3])
    summary = f"worst {(own + top) / args.supply / 10:.2f}% ({name}, {rail}) against {args.limit:.1f}%"
    if failed:
        print(f"FAIL ir-instances: {failed} of {len(rows)} over, {summary}")
        return 1
    print(f"PASS ir-instances: {len(rows)} instance rails, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
