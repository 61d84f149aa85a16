#!/usr/bin/env python3
"""Hold the static drop of the slice and of the top to their shares of the rail's limit."""
import argparse
import json
import os
import sys
import tomllib


def report_path(path):
    return os.path.join(path, "report.json") if os.path.isdir(path) else path


def level_drop(path, design):
    """The ir_drop_pct of a sign-off report, or the reason why there is none."""
    path = report_path(path)
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    if report.get("top") != design:
        return None, f"{path}: a report of {report.get('top')}, not of {design}"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        return None, f"{path}: the ir check did not run"
    value = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None, f"{path}: no ir_drop_pct figure"
    return float(value), None


def locked_limit(path):
    with open(path, "rb") as file:
        return float(tomllib.load(file)["limits"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_report", help="sign-off output folder or report.json of the slice")
    parser.add_argument("top_report", help="sign-off output folder or report.json of the top")
    parser.add_argument("--slice-design", default="pdcch_slice")
    parser.add_argument("--top-design", default="pdcch_top")
    parser.add_argument("--slice-limits", default="signoff/pdcch_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/pdcch_top.limits.toml")
    parser.add_argument("--total", type=float, required=True, help="drop limit per rail, percent")
    args = parser.parse_args()

    limits = {"slice": locked_limit(args.slice_limits), "top": locked_limit(args.top_limits)}
    drops = {}
    missing = []
    for level, path, design in (("slice", args.slice_report, args.slice_design),
                                ("top", args.top_report, args.top_design)):
        drops[level], reason = level_drop(path, design)
        if reason:
            missing.append(reason)

    failures = []
    for level in ("slice", "top"):
        if drops[level] is None:
            print(f"ir_{level}_pct missing")
            continue
        print(f"ir_{level}_pct {drops[level]:.3f}")
        if drops[level] > limits[level]:
            failures.append(f"ir_{level}_pct {drops[level]:.3f} over {limits[level]:g}")
    if None in drops.values():
        print("ir_total_pct missing")
    else:
        total = drops["slice"] + drops["top"]
        print(f"ir_total_pct {total:.3f}")
        if total > args.total:
            failures.append(f"ir_total_pct {total:.3f} over {args.total:g}")

    for line in missing + failures:
        print(f"failed {line}")
    if missing or failures:
        sys.exit(1)
    print("ir_split pass")


if __name__ == "__main__":
    main()
