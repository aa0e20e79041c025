#!/bin/bash
# usage: tests/ir_share/run.sh [PARTITION_REPORT TOP_REPORT], after both
# levels' whole sign-off runs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
partition=${1:-$root/build/signoff/nfc_channel/report.json}
top=${2:-$root/build/signoff/nfc/report.json}
python3 "$root/tests/ir_share/ir_share.py" "$partition" "$top"
