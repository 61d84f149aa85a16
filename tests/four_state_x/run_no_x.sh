#!/usr/bin/env bash
# Runs the no-unknown bench in the four-state simulator. With --selftest it runs a copy of the top whose
# UNDRIVEN output port is left open, and passes only if the bench then fails on that port.
set -u

out=${OUT:-build/four_state_x}
undriven=${UNDRIVEN:-llr_tlast}
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
fi

if [ -z "${SIMULATE:-}" ]; then
  echo "no_x_error SIMULATE is not set"
  exit 1
fi
mkdir -p "$out"

# SOURCES
top_file=rtl/top/pdcch_top.sv
if [ "$selftest" -eq 1 ]; then
  copy="$out/pdcch_top.sv"
  sed -E "s/^( *\.$undriven +)\($undriven\)/\1()/" "$top_file" > "$copy"
  if cmp -s "$top_file" "$copy"; then
    echo "no_x_error no connection of $undriven found in $top_file"
    exit 1
  fi
  top_file="$copy"
fi

files="$out/files.f"
python3 - "$files" "$top_file" <<'PYTHON' || exit 1
import json
import sys

design = json.load(open("designs/pdcch_top.json"))
models = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv"]
sources = [sys.argv[2] if path == "rtl/top/pdcch_top.sv" else path for path in design["files"]]
with open(sys.argv[1], "w") as listing:
    for path in sources + models + ["tests/four_state_x/no_x_tb.sv"]:
        listing.write(path + "\n")
PYTHON

# RUN
log="$out/no_x.log"
$SIMULATE "$files" no_x_tb 1 ${THREADS:+threads="$THREADS"} > "$log" 2>&1
status=$?
grep -E "^no_x_" "$log"
verdict=$(grep -E "^NO_X (PASS|FAIL)$" "$log" | tail -n 1)

if [ "$selftest" -eq 0 ]; then
  if [ "$status" -eq 0 ] && [ "$verdict" = "NO_X PASS" ]; then
    echo "no_x_result pass"
    exit 0
  fi
  echo "no_x_result fail (exit $status, ${verdict:-no verdict})"
  exit 1
fi

# The copy must fail, and on the port that was left open.
if [ "$status" -ne 0 ] && [ "$verdict" = "NO_X FAIL" ] && grep -q "^no_x_first_unknown $undriven " "$log"; then
  echo "no_x_selftest pass: the bench failed on the open $undriven, as it must"
  exit 0
fi
echo "no_x_selftest fail: exit $status, ${verdict:-no verdict}, $undriven left open"
exit 1
