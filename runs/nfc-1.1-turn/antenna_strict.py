# Writes antenna_strict.txt from the report databases of the stricter copy of
# the kit's antenna deck ('signoff help closing', ihp-sg13g2): one line for each
# marked gate, with the largest cumulative metal ratio that the deck gives it.
# usage: python3 antenna_strict.py LABEL=REPORT.lyrdb ... > antenna_strict.txt
import re
import sys

print("# the kit's antenna deck made stricter as 'signoff help closing' gives it, on the GDS of")
print("# build nfc-1.1-turn; written by runs/nfc-1.1-turn/antenna_strict.py from its reports")
print("# gate (first point of its marker, um, in the cell named), largest cumulative ratio, limit 200")
for argument in sys.argv[1:]:
    label, path = argument.split("=", 1)
    text = open(path).read()
    if "<report-database>" not in text or "<items" not in text:
        sys.exit(f"{path}: not a report database with an item list")
    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    worst = {}
    for item in items:
        cell = re.search(r"<cell>([^<]*)</cell>", item).group(1)
        point = re.search(r"polygon: \(([^;]*);", item).group(1)
        sums = [(float(v), k) for k, v in re.findall(r"\[#(sum_m1_m\d)\] float: ([\d.]+)", item)]
        if not sums:
            sys.exit(f"{path}: a marker without a cumulative ratio")
        key = (cell, point)
        worst[key] = max(worst.get(key, (0, "")), max(sums))
    print(f"\n== {label}: {len(items)} markers on {len(worst)} gates")
    for (cell, point), (ratio, layers) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
        print(f"{cell:12s} ({point})  {layers} {ratio:.2f}")
