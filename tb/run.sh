#!/usr/bin/env bash
# ============================================================================
# run.sh  Build the testbench once and run every plusarg set
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-/var/cache/ulfe-tb/obj}
threads=${THREADS:-4}
period=${PERIOD_NS:-8.695}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources
if [ -n "${DUT_FILES:-}" ]; then
  dut=($DUT_FILES)
else
  mapfile -t dut < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  dut=("${dut[@]/#/$root/}")
  dut+=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  [ -d "$root/tb/cells" ] && dut+=("$root"/tb/cells/*.v)
fi
mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")

# Build
mkdir -p "$build"
verilator --binary --timing --assert -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module ulfe_tb -Mdir "$build" -o ulfe_tb \
  "${dut[@]}" "$root/model/ulfe_model.sv" "$root/tb/ulfe_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Runs, from the project root as signoff does
cd "$root"
status=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run_${name}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/ulfe_tb" $args +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report lines start with '- '
  verdict=$(grep -v '^- ' "$log" | tail -1)
  first=$(grep -m1 -E "MISMATCH|CHECK FAILED|watchdog|SATURATION|%Error|Assertion failed" "$log" || true)
  printf '%-22s %6.1f s  %-11s %s\n' "$name" "$seconds" "$verdict" "$first"
  grep -h "^FIGURE" "$log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
  if grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then status=1; fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
