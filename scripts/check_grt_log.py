#!/usr/bin/env python3
# ============================================================================
# check_grt_log.py  No overflow left by the global route stage
# ============================================================================
# Detailed routing starts only from guides without overflow. The global
# router prints one congestion table, after its first full route, and a
# GRT-0115 warning after every route, full or incremental, that ends with
# overflow; the incremental routes after repair print no table. The stage
# passes when the table is found, its Total row parses with an overflow of
# 0, and no GRT-0115 warning stands in the log. A log without the table, or
# with a Total row that does not parse, fails.
import re
import sys


def main(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"check_grt_log: FAIL cannot read {path}: {error}")
        return 1

    failures = []
    table = None
    for index, line in enumerate(lines):
        if "GRT-0096" in line:
            table = index
            break
    if table is None:
        failures.append("no congestion table (GRT-0096) in the log")
    else:
        total = None
        for line in lines[table:table + 20]:
            if line.startswith("Total"):
                total = line
                break
        if total is None:
            failures.append("congestion table without a Total row")
        else:
            match = re.match(r"Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", total)
            if not match:
                failures.append(f"Total row does not parse: '{total}'")
            else:
                overflow = int(match.group(6))
                print(f"check_grt_log: first global route, total overflow {overflow}")
                if overflow:
                    failures.append(f"first global route ends with {overflow} overflowing edges")

    warnings = [line for line in lines if "GRT-0115" in line]
    print(f"check_grt_log: {len(warnings)} routes ended with congestion (GRT-0115)")
    if warnings:
        failures.append(f"{len(warnings)} global routes ended with congestion (GRT-0115)")

    for failure in failures:
        print(f"check_grt_log: FAIL {failure}")
    if failures:
        return 1
    print("check_grt_log: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_grt_log.py 5_grt.log")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
