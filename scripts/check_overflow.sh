#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_overflow.sh: stop the flow after global routing unless it ended
# without overflow. Reads the final usage table of the global-route log.
# Usage: scripts/check_overflow.sh LOG
# ---------------------------------------------------------------------------
set -euo pipefail
log=${1:?usage: check_overflow.sh LOG}
if [[ ! -s $log ]]; then
    echo "OVERFLOW FAIL: no global-route log at $log"
    exit 1
fi
# The table's Total row holds the usage percentage and ends in "H / V / total" overflow; the last one printed is
# the final routing. Other lines start with "Total" too (cell counts of the repairs), so the row is matched whole.
total=$(awk '/^Total[ \t]+[0-9]+[ \t]+[0-9]+[ \t]+[0-9.]+%[ \t]+[0-9]+ \/ +[0-9]+ \/ +[0-9]+[ \t]*$/ {line = $0} END {print line}' "$log")
if [[ -z $total ]]; then
    echo "OVERFLOW FAIL: no usage table in $log"
    exit 1
fi
overflow=$(awk '{print $NF}' <<<"$total")
if ! [[ $overflow =~ ^[0-9]+$ ]]; then
    echo "OVERFLOW FAIL: unparsed total line: $total"
    exit 1
fi
if (( overflow > 0 )); then
    echo "OVERFLOW FAIL: $overflow gcells overflowed after global routing ($log)"
    exit 1
fi
echo "OVERFLOW PASS: no overflow after global routing ($log)"
