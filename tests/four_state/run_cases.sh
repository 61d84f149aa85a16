#!/usr/bin/env bash
# Runs every testbench case in the four-state simulator and fails unless each run exits 0 with BENCH PASS last.
set -u

out=${OUT:-build/four_state}
mkdir -p "$out"
files="$out/files.f"

python3 - "$files" <<'PYTHON'
import json
import sys

design = json.load(open("designs/pdcch_top.json"))
models = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv"]
with open(sys.argv[1], "w") as listing:
    for path in design["files"] + models + design["bench"]["files"]:
        listing.write(path + "\n")
PYTHON

cases=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/pdcch_top.json"))["bench"]["plusargs"]))')
missed=""
passed=0
for case in $cases; do
  log="$out/$case.log"
  $SIMULATE "$files" pdcch_tb 1 +case="$case" > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    missed="$missed $case"
    echo "four_state_fail $case exit $status: $(grep -m 1 -E 'ERROR|BENCH FAIL|error' "$log")"
  fi
done

echo "four_state_cases_passed $passed"
if [ -n "$missed" ]; then
  echo "missed$missed"
  exit 1
fi
