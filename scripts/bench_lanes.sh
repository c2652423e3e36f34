#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh  Testbench runs at one lane count
# ============================================================================
set -euo pipefail

fail() {
  echo "bench_lanes: $*" >&2
  echo "BENCH_LANES FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
[ $# -ge 1 ] || fail "usage: $0 LANES [--replace PATH=FILE ...]"
lanes=$1
shift
# Lane count 1 builds the design with no parameter override, as sign-off does.
# With ULFE_TB_LANES2 the bench sets LANES = 2 on the design itself.
case "$lanes" in
  1) defines=() ;;
  2) defines=(+define+ULFE_TB_LANES2) ;;
  *) fail "LANES must be 1 or 2, not '$lanes'" ;;
esac

# --replace builds FILE in place of the project file PATH
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs PATH=FILE"
      spec=$2
      [[ "$spec" == *=* ]] || fail "--replace needs PATH=FILE, not '$spec'"
      replace[${spec%%=*}]=${spec#*=}
      shift 2
      ;;
    *) fail "unknown argument '$1'" ;;
  esac
done

build=${BUILD:-$root/build/bench-lanes$lanes}
threads=${THREADS:-4}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------
design=$root/design.json
[ -f "$design" ] || fail "$design not found"

read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "files":
    print("\n".join(design["files"]))
elif key == "bench_files":
    print("\n".join(design["bench"]["files"]))
elif key == "bench_top":
    print(design["bench"]["top"])
elif key == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "seconds":
    print(design["bench"]["seconds"])
EOF
}

rtl=$(read_design files) || fail "design.json has no file list"
bench=$(read_design bench_files) || fail "design.json has no bench files"
top=$(read_design bench_top) || fail "design.json has no bench top"
plusargs=$(read_design plusargs) || fail "design.json has no bench plusargs"
period=$(read_design period) || fail "design.json has no clock period"
budget=$(read_design seconds) || fail "design.json has no bench seconds"

# The bench's budget is for the one-lane build, whose runs gate-level
# simulation and mutants repeat. The two-lane build simulates a second lane
# over the same cycles and is run here alone, so it gets half as much again.
if [ "$lanes" != 1 ]; then
  budget=$(python3 -c "import sys; print(1.5 * float(sys.argv[1]))" "$budget")
fi
mapfile -t rtl_files <<< "$rtl"
mapfile -t bench_files <<< "$bench"
mapfile -t runs <<< "$plusargs"

sources=()
for path in "${rtl_files[@]}" "${bench_files[@]}"; do
  if [ -n "${replace[$path]+set}" ]; then
    [ -f "${replace[$path]}" ] || fail "${replace[$path]} not found"
    sources+=("$(realpath "${replace[$path]}")")
    unset "replace[$path]"
  else
    sources+=("$root/$path")
  fi
done
[ ${#replace[@]} -eq 0 ] || fail "--replace names files outside design.json: ${!replace[*]}"

# SRAM views of the kit and the clock gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources+=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "$root/tb/cells/sg13g2_slgcp_1.v")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$build"
echo "bench_lanes: LANES $lanes, build in $build"
verilator --binary --timing --assert -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL "${defines[@]}" --top-module "$top" -Mdir "$build" -o "$top" \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; fail "build failed, see $build/build.log"; }
[ -x "$build/$top" ] || fail "no executable $build/$top"

# ----------------------------------------------------------------------------
# Runs from the project root
# ----------------------------------------------------------------------------
cd "$root"
failed=0
total_start=$(date +%s.%N)

# Processor time of the runs, read from the shell's child totals. The budget
# holds it rather than the wall time, which a loaded machine stretches (42.1 s
# of wall time for runs that take under 30 s alone).
child_seconds() {
  tail -1 "$1" | python3 -c "import re, sys; print(sum(int(m) * 60 + float(s) for m, s in re.findall(r'(\d+)m([\d.]+)s', sys.stdin.read())))"
}
times > "$build/times_start"
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run_${name}.log"
  start=$(date +%s.%N)
  code=0
  # shellcheck disable=SC2086
  timeout 120 "$build/$top" $args "+period_ns=$period" > "$log" 2>&1 || code=$?
  seconds=$(python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" "$start" "$(date +%s.%N)")

  # Verilator's closing report lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  first=$(grep -m1 -E "MISMATCH|CHECK FAILED|watchdog|SATURATION|%Error|Assertion failed" "$log" || true)
  verdict=pass
  [ "$last" = "BENCH PASS" ] || verdict=fail
  [ "$code" -eq 0 ] || verdict=fail
  grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log" && verdict=fail
  printf '%-24s %6s s  %-4s  exit %-3s  %s\n' "$name" "$seconds" "$verdict" "$code" "${first:-$last}"
  grep -h "^FIGURE" "$log" | sed 's/^/    /' || true
  [ "$verdict" = pass ] || failed=$((failed + 1))
done
total=$(python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" "$total_start" "$(date +%s.%N)")
times > "$build/times_end"
cpu=$(python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" \
  "$(child_seconds "$build/times_start")" "$(child_seconds "$build/times_end")")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "bench_lanes: LANES $lanes, ${#runs[@]} runs in $cpu s of processor time ($total s of wall time, budget $budget s), $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs did not end in BENCH PASS"
python3 -c "import sys; sys.exit(float(sys.argv[1]) <= 0 or float(sys.argv[1]) >= float(sys.argv[2]))" "$cpu" "$budget" \
  || fail "runs took $cpu s of processor time, outside the budget of $budget s"
echo "BENCH_LANES PASS"
