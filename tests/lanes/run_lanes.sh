#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ -z "${SIM_VERILATE:-}" ]; then
  echo "missed simulator_command (SIM_VERILATE is empty; run make lanes)"
  exit 1
fi
THREADS=${THREADS:-4}
OUT=build/lanes
DESIGN=designs/pdcch_top.json
PACKAGE=rtl/common/pdcch_pkg.sv
CYCLE_LIMIT=2100                 # the specification's symbol cycles at four lanes
ALLOWED_LANES="1 2 4"
REFUSED_LANES=3

misses=()

# Package copy with LANES set
package_copy() {
  mkdir -p "$2"
  sed -E "s/^(\s*localparam int LANES = )[0-9]+;/\1$1;/" "$PACKAGE" > "$2/pdcch_pkg.sv"
  if [ "$(grep -cE "^\s*localparam int LANES = $1;" "$2/pdcch_pkg.sv")" != 1 ]; then
    misses+=("lanes_$1_package")
    return 1
  fi
}

# File list of the design, package replaced
design_list() {
  python3 - "$DESIGN" "$2" "$1/pdcch_pkg.sv" "$PACKAGE" <<'EOF'
import json, sys
design, path, copy, package = sys.argv[1:5]
node = json.load(open(design))
for key in path.split("."):
    node = node[key]
print(" ".join(copy if name == package else name for name in node))
EOF
}

# CASES
# Every folder with an ops.hex must be among the plusargs of some bench, so that no case is left out: the
# top's, the release 1.1 level's or the slice's own. A run may pair cases with commas; each pair runs as one bench
# run, as in sign-off. The lane counts below run the top's cases.
cases=$(python3 -c "import json,sys; print(' '.join(p.split('=',1)[1] for p in json.load(open(sys.argv[1]))['bench']['plusargs'] if p.startswith('+case=')))" "$DESIGN")
listed="$cases $(python3 -c "import json,sys; print(' '.join(p.split('=',1)[1] for f in sys.argv[1:] for p in json.load(open(f))['bench']['plusargs'] if p.startswith('+case=')))" designs/*.json) $(grep -ho '+case=[a-z0-9_,]*' signoff/*.toml | cut -d= -f2 | tr '\n' ' ')"
for folder in tests/cases/*/ops.hex; do
  name=$(basename "$(dirname "$folder")")
  case " ${listed//,/ } " in
    *" $name "*) ;;
    *) misses+=("case_not_listed_$name") ;;
  esac
done
case " ${cases//,/ } " in
  *" workload "*) ;;
  *) misses+=("case_not_listed_workload") ;;
esac

# BENCH AT EACH ALLOWED LANE COUNT
for lanes in $ALLOWED_LANES; do
  work=$OUT/L$lanes
  rm -rf "$work"
  package_copy "$lanes" "$work" || continue
  sources="rtl/models/*.sv $(design_list "$work" files) $(design_list "$work" bench.files)"

  if ! $SIM_VERILATE --binary --timing --timescale 1ns/1ps -j "$THREADS" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --top-module pdcch_tb \
      --Mdir "$work/obj" -o bench $sources > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    misses+=("lanes_${lanes}_build")
    continue
  fi

  # Cases run side by side, one thread each.
  for name in $cases; do
    while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
      wait -n
    done
    timeout 1200 "$work/obj/bench" "+case=$name" > "$work/$name.log" 2>&1 &
  done
  wait

  passed=0
  for name in $cases; do
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -1)" = "BENCH PASS" ]; then
      passed=$((passed + 1))
    else
      grep -m 3 -E 'BENCH FAIL|Error|error' "$work/$name.log"
      misses+=("lanes_${lanes}_case_$name")
    fi
  done
  echo "lanes_${lanes}_cases_passed $passed"

  # Throughput, normalized to four lanes
  cycles=$(awk '/^FIGURE symbol_cycles/ { print $3 }' "$work/workload.log")
  reported=$(awk '/^FIGURE lanes/ { print $3 }' "$work/workload.log")
  if [ -z "$cycles" ] || [ "$reported" != "$lanes" ]; then
    misses+=("lanes_${lanes}_symbol_cycles")
    continue
  fi
  echo "lanes_${lanes}_symbol_cycles $cycles"
  awk -v c="$cycles" -v n="$lanes" -v key="lanes_${lanes}_normalized_cycles" 'BEGIN { printf "%s %g\n", key, c * n / 4 }'
  if [ $((cycles * lanes)) -gt $((CYCLE_LIMIT * 4)) ]; then
    misses+=("lanes_${lanes}_normalized_cycles")
  fi
done

# REFUSAL OF THREE LANES
# The slice alone is elaborated, and the run must stop on the slice's own LANES check, not on anything else.
work=$OUT/L$REFUSED_LANES
rm -rf "$work"
if package_copy "$REFUSED_LANES" "$work"; then
  $SIM_VERILATE --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module pdcch_slice \
    rtl/models/*.sv $(design_list "$work" files) > "$work/elaborate.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -qE '^%Error: .*pdcch_slice\.sv:[0-9]+.*LANES' "$work/elaborate.log"; then
    echo "lanes_${REFUSED_LANES}_refused 1"
  else
    echo "lanes_${REFUSED_LANES}_refused 0"
    misses+=("lanes_${REFUSED_LANES}_refused")
  fi
fi

if [ ${#misses[@]} -gt 0 ]; then
  echo "missed ${misses[*]}"
  exit 1
fi
