# Reads the report database of the stricter copy of the kit's antenna deck
# (run.sh) and prints one line for each marked gate, with the largest
# cumulative metal ratio that the deck gives it. The deck marks every gate at
# or over the limit of 200; a ratio up to 220 may stand where the deck is used
# so (the sign-off tool's closing notes, ihp-sg13g2), and a gate over 220
# fails. A report that is missing, holds no item list, or holds a marker
# without a cumulative metal ratio fails too.
# usage: python3 ratios.py LABEL REPORT.lyrdb
import re
import sys

LIMIT = 200.0
MAY_STAND = 220.0

label, path = sys.argv[1], sys.argv[2]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL {label}: {error}")
if "<report-database>" not in text or "<items" not in text:
    sys.exit(f"FAIL {label}: {path} is not a report database with an item list")
items = re.findall(r"<item>(.*?)</item>", text, re.S)
if len(items) != text.count("<item>"):
    sys.exit(f"FAIL {label}: {path} holds an unterminated item")
worst = {}
for item in items:
    cell = re.search(r"<cell>([^<]*)</cell>", item)
    point = re.search(r"polygon: \(([^;]*);", item)
    sums = [(float(v), k) for k, v in re.findall(r"\[#(sum_m1_m\d)\] float: ([\d.]+)", item)]
    if not cell or not point or not sums:
        sys.exit(f"FAIL {label}: a marker without a cell, a polygon or a cumulative metal ratio:\n{item.strip()[:400]}")
    key = (cell.group(1), point.group(1))
    worst[key] = max(worst.get(key, (0.0, "")), max(sums))
over = [entry for entry in worst.items() if entry[1][0] > MAY_STAND]
print(f"== {label}: {len(items)} markers on {len(worst)} gates at or over {LIMIT:.0f}, "
      f"{len(over)} over {MAY_STAND:.0f}")
for (cell, point), (ratio, layers) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
    verdict = "FAIL" if ratio > MAY_STAND else "over"
    print(f"{verdict} {cell:12s} ({point})  {layers} {ratio:.2f}")
sys.exit(1 if over else 0)
