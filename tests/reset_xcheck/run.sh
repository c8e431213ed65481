#!/bin/bash
# ===========================================================================
# run.sh: four-state reset check of the control outputs
# ===========================================================================
# Usage: tests/reset_xcheck/run.sh [RTL_FOLDER]
# Run from the repository root. RTL_FOLDER replaces rtl/ in the file list.

set -u
rtl=${1:-rtl}
work=build/reset_xcheck
mkdir -p "$work"
sed "s#^rtl/#${rtl%/}/#" tests/reset_xcheck/files.f > "$work/files.f"

poppy sim -f "$work/files.f" --top reset_xcheck_tb --seed 1 --threads 2 > "$work/sim.log" 2>&1
status=$?
tail -n 25 "$work/sim.log"

if [ $status -ne 0 ]; then
  echo "reset_xcheck: FAIL (simulator exit $status)"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$work/sim.log"; then
  echo "reset_xcheck: FAIL (no XCHECK PASS line)"
  exit 1
fi
echo "reset_xcheck: PASS"
