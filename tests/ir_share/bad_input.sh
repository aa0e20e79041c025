#!/bin/bash
# the check must fail on a top over its share and on a missing report
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
if python3 "$root/tests/ir_share/ir_share.py" "$root/tests/cases/ir_share_partition.json" \
    "$root/tests/cases/ir_share_top_over.json"; then
    echo "FAIL a top drop of 1.4% passed"
    status=1
fi
if python3 "$root/tests/ir_share/ir_share.py" "$root/tests/cases/ir_share_partition.json" /nonexistent.json; then
    echo "FAIL a missing report passed"
    status=1
fi
if python3 "$root/tests/ir_share/ir_share.py" "$root/tests/cases/ir_share_partition.json" \
    "$root/tests/cases/ir_share_partition.json"; then
    :
else
    echo "FAIL two drops within their shares failed"
    status=1
fi
[ $status -eq 0 ] && echo "bad inputs rejected"
exit $status
