#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=${1:?usage: scripts/check_clock.sh DATABASE [SPEF, with CORNER standing for slow or fast]}
spef=${2:-}
reports=${CLOCK_REPORTS:-${BUILD_DIR:-build/cpi}/reports/clock}
mkdir -p "$reports"
stage=$(basename "$database" .odb)

failed=0
for mode in func capture; do
  for corner in slow fast; do
    log=$reports/${stage}_${mode}_${corner}.log
    CLOCK_DB=$database CLOCK_SPEF=${spef//CORNER/$corner} CLOCK_MODE=$mode CLOCK_CORNER=$corner \
      openroad -exit -no_init -threads 2 scripts/check_clock.tcl > "$log" 2>&1
    status=$?

    # the table, or the tail of a session that stopped before it
    if grep -q "^clock check of" "$log"; then
      sed -n '/^clock check of/,$p' "$log" | grep -v "^CLOCK "
    else
      echo "clock check of $database, mode $mode, corner $corner"
      tail -n 20 "$log"
    fi

    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "CLOCK PASS" ]; then
      echo "$mode $corner: pass"
    else
      echo "$mode $corner: failed (log $log)"
      failed=1
    fi
    echo
  done
done

if [ $failed -ne 0 ]; then
  echo "CLOCK FAIL"
  exit 1
fi
echo "CLOCK PASS"
