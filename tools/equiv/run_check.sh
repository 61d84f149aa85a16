#!/usr/bin/env bash
set -u

work=$EQUIV_WORK
level=$EQUIV_LEVEL
expect=${EQUIV_EXPECT:-equivalent}

fail() {
  echo "equiv_error $*"
  echo "equiv FAIL"
  exit 1
}

# FOLDER AND INPUTS
# eqcheck refuses a path through a symbolic link and inputs in its own working folder.
cd "$work" || fail "no working folder $work"
[ -n "${EQUIV_CLOCKS// }" ] || fail "no clock named"
[ -n "${EQUIV_LIBS// }" ] || fail "no Liberty file found"
[ "$(pwd -P)" = "$work" ] || fail "$work is reached through a symbolic link"
for input in in/reference.v in/reference.v.boxes in/reference.findings in/netlist.v in/stages/hints.lec; do
  [ -s "$input" ] || fail "missing input $work/$input"
done
rm -f job.yaml report.json eqcheck.log eqcheck.out

golden_x=$EQUIV_GOLDEN_X
case $golden_x in
  free|dont_care) ;;
  *) fail "golden_x must be free or dont_care, not '$golden_x'" ;;
esac
x_findings=$(grep -c -E '^(x|undriven|full_case|parallel_case) ' in/reference.findings)

# With more than one clock the control rule is off, so glitches and crossings go unjudged.
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
control_rule=on
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control_rule=off
fi
libraries=$(printf "'%s', " $EQUIV_LIBS)

# JOB
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# RUN
# The outer limit only catches a hung run; the budget inside ends a search with exit 2.
start=$(date +%s)
timeout $((EQUIV_BUDGET_S + 300)) $EQUIV_EXE --config job.yaml > eqcheck.out 2>&1
status=$?
wall=$(( $(date +%s) - start ))

echo "level $level"
echo "netlist $EQUIV_SOURCE"
echo "netlist_sha256 $(sha256sum in/netlist.v | cut -c 1-16)"
# The hints guide the search only; a synthesis other than the level's own leaves the proof sound.
if [ -n "${EQUIV_SYNTH_NETLIST:-}" ] && cmp -s in/synth/netlist.v "$EQUIV_SYNTH_NETLIST"; then
  echo "hints_from_level_synthesis yes"
else
  echo "hints_from_level_synthesis no"
fi
echo "golden_x $golden_x"
echo "x_findings $x_findings"
echo "control_rule $control_rule"
echo "exit_code $status"
echo "wall_s $wall"
if [ -s report.json ]; then
  python3 - report.json <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
stores = counted.get("stores", [None, None])
print(f"verdict {report.get('verdict')}")
print(f"outputs_compared {counted.get('outputs_compared')}")
print(f"box_pins_compared {counted.get('box_pins_compared')}")
print(f"registers_reference {stores[0]}")
print(f"registers_netlist {stores[1]}")
print(f"differences {report.get('comparison', {}).get('differences_found')}")
print(f"undecided {report.get('diagnosis', {}).get('undecided', 0)}")
PYTHON
fi
grep -m 1 -o 'Found difference for [^(]*' eqcheck.out | sed -E 's/^Found difference for ([A-Z]+: )?/difference_at /; s/ +$//'
grep -m 1 -o 'Verdict: .*' eqcheck.out | sed 's/^Verdict: /verdict_text /'

# RESULT
# Only exit 0 passes; exit 2 (no answer) is a failure. The self-test needs exit 1, a difference shown.
case "$expect:$status" in
  equivalent:0)
    echo "equiv PASS" ;;
  different:1)
    echo "equiv_selftest PASS (the bad netlist was found different)" ;;
  different:*)
    echo "equiv_selftest FAIL (the bad netlist gave exit $status, not 1)"
    exit 1 ;;
  *)
    echo "equiv FAIL (exit $status)"
    exit 1 ;;
esac
