#!/usr/bin/env bash
# Runs the shift testbench on a level's gate netlists and fails unless every chain passes.
set -u

mkdir -p "$OUT"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
log="$OUT/shift.log"
figures="$OUT/shift.txt"
rm -f "$log" "$figures"

# The kit's models are RVT only, and the other threshold voltages have the same function.
files="$OUT/files.f"
{
  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    echo "$models/asap7sc7p5t_$library.v"
  done
  echo rtl/models/fakeram_256x64.sv
  echo rtl/models/fakeregfile_64x64.sv
  for netlist in $NETLISTS; do
    copy="$OUT/$(basename "$netlist" .v)_rvt.v"
    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$copy" || exit 1
    echo "$copy"
  done
  echo tb/scan_shift_tb.sv
} > "$files"

defines=""
if [ "$LEVEL" = pdcch_top ]; then
  defines="define=SCAN_TOP"
fi

start=$(date +%s)
$SIMULATE "$files" scan_shift_tb 1 netlist $defines +chains="$TABLE" threads="$THREADS" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(chain_[0-9]+_|chains |chains_passed |scan_shift_pass )' "$log" > "$figures"
echo "shift_seconds $seconds" >> "$figures"
cat "$figures"

expected=$(wc -l < "$TABLE")
passed=$(grep -c '^chain_[0-9]*_pass 1$' "$figures")
if [ "$status" -ne 0 ] || [ "$passed" -ne "$expected" ] || ! grep -q '^scan_shift_pass 1$' "$figures"; then
  echo "scan_shift_fail exit $status, $passed of $expected chains passed, log in $log"
  grep -m 5 -iE 'error|fatal' "$log"
  exit 1
fi
