#!/bin/bash
# ===========================================================================
# run.sh: four-state reset check of the control outputs
# ===========================================================================
# Usage: make reset-xcheck, or tests/reset_xcheck/run.sh [RTL_FOLDER] with
# SIM_FOUR_STATE set as the make include of the tools sets it
# Run from the repository root. RTL_FOLDER replaces rtl/ in the file list.

set -u
rtl=${1:-rtl}
work=build/reset_xcheck
mkdir -p "$work"
sed "s#^rtl/#${rtl%/}/#" tests/reset_xcheck/files.f > "$work/files.f"

# The simulator's command comes from the make include of the tools
if [ -z "${SIM_FOUR_STATE:-}" ]; then
  echo "reset_xcheck: FAIL (SIM_FOUR_STATE is not set; run through make reset-xcheck)"
  exit 1
fi
$SIM_FOUR_STATE reset_xcheck_tb -f "$work/files.f" > "$work/sim.log" 2>&1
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
