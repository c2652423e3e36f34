#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Icarus run for unknown outputs after reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=""
netlist=""
broken=0

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --broken)  broken=1; shift ;;
    --build)   build=$2; shift 2 ;;
    *) echo "four_state: unknown option $1" >&2; exit 2 ;;
  esac
done
[ -n "$build" ] || { echo "four_state: no build folder given (--build)" >&2; exit 2; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"
log=$build/run.log

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t rtl < <(jq -r '.files[]' "$root/design.json")
[ ${#rtl[@]} -gt 0 ] || { echo "four_state: no RTL files in design.json"; exit 1; }
rtl=("${rtl[@]/#/$root/}")
macros=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# A copy of fft_output.sv without the reset of the output FIFO count, which
# must leave fft_valid unknown after reset.
if [ $broken -eq 1 ]; then
  [ -z "$netlist" ] || { echo "four_state: --broken works on the RTL only"; exit 2; }
  mkdir -p "$build/broken"
  sed "/^ *stored_count *<= *'0;/d" "$root/rtl/fft_output.sv" > "$build/broken/fft_output.sv"
  if cmp -s "$root/rtl/fft_output.sv" "$build/broken/fft_output.sv"; then
    echo "four_state: the reset of stored_count was not found, no broken copy"
    exit 1
  fi
  for index in "${!rtl[@]}"; do
    [ "${rtl[$index]}" != "$root/rtl/fft_output.sv" ] || rtl[$index]=$build/broken/fft_output.sv
  done
fi

# The netlist run uses a copy of the kit's cell models without specify
# blocks, which Icarus rejects, with the delayed timing-check nets joined to
# the pins. Flip-flop outputs get 10 ps, so that no flip-flop behind a
# clock buffer or gate samples its neighbour's new value.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "four_state: netlist $netlist not found"; exit 1; }
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' \
      -e 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire_\(IQ\|IQN\));/\1buf #0.01 (\2, int_fwire_\3);/' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
  grep -q 'buf #0.01 (Q, int_fwire_IQ)' "$build/sg13g2_stdcell.v" \
    || { echo "four_state: flip-flop output delay not applied to the cell models"; exit 1; }
  dut=("$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/sg13g2_stdcell.v")
else
  dut=("${rtl[@]}" "$root"/tb/cells/*.v)
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus checks only the assertions that it supports.
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$build/four_state.vvp" \
     "$root/tb/four_state_tb.sv" "${dut[@]}" "${macros[@]}" > "$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects\|must have a constant initial value' "$build/build.log" | tail -20
  echo "four_state: build failed"
  exit 1
fi

status=0
timeout "${TIMEOUT:-1200}" vvp -n "$build/four_state.vvp" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -v '^VCD\|\$finish called' "$log" | tail -20
if [ $status -eq 124 ]; then
  echo "four_state: time-out after $seconds s"
  exit 1
fi

verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log" | tail -1 || true)
echo "four_state: ${verdict:-no verdict} after $seconds s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $broken -eq 1 ]; then
  if [ "$verdict" = "FOUR-STATE FAIL" ] && grep -q 'fft_valid is X or Z' "$log"; then
    echo "four_state: the broken copy fails as it must"
    exit 0
  fi
  echo "four_state: the broken copy was not caught"
  exit 1
fi
[ $status -eq 0 ] && [ "$verdict" = "FOUR-STATE PASS" ]
