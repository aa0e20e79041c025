#!/usr/bin/env python3
"""Static IR drop of the two levels added per rail, against the 3% limit."""
import json
import re
import sys

LIMIT_PCT = 3.0
SHARES = {"nfc_channel": 2.0, "nfc": 1.0}


def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"FAIL no IR drop of {level} in {path}: {error}")
    rails = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not match:
            raise SystemExit(f"FAIL unparsed IR item of {level}: {item}")
        rails[item["name"][5:]] = float(match.group(1))
    if set(rails) != {"VDD", "VSS"}:
        raise SystemExit(f"FAIL {level} reports the rails {sorted(rails)}, not VDD and VSS")
    return rails


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: ir_share.py PARTITION_REPORT TOP_REPORT")
    partition = drops(sys.argv[1], "nfc_channel")
    top = drops(sys.argv[2], "nfc")
    failed = False
    for rail in ("VDD", "VSS"):
        total = partition[rail] + top[rail]
        shares = f"nfc_channel {partition[rail]:.3f}% of {SHARES['nfc_channel']}%, nfc {top[rail]:.3f}% of {SHARES['nfc']}%"
        over = [level for level, value in (("nfc_channel", partition[rail]), ("nfc", top[rail])) if value > SHARES[level]]
        if total > LIMIT_PCT or over:
            print(f"FAIL {rail}: {total:.3f}% in all ({shares})")
            failed = True
        else:
            print(f"ok   {rail}: {total:.3f}% in all, at most {LIMIT_PCT}% ({shares})")
    sys.exit(1 if failed else 0)


main()
