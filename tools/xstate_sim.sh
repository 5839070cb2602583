#!/usr/bin/env bash
# ======================================================================
# xstate_sim.sh  Four-state reset simulation of the final netlist
# ======================================================================

set -u

check=xstate_sim
netlist=${NETLIST:-}
bench=${XSTATE_BENCH:-tb/lfva_xstate_tb.sv}
work=${CHECK_DIR:-build/checks}/xstate
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "$check: $1"
  echo "$check: FAIL"
  exit 1
}

# Inputs
[ -n "$netlist" ] || fail "no netlist given (set NETLIST)"
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$bench" ] || fail "no testbench at $bench"
command -v poppy > /dev/null || fail "poppy is not on PATH"

models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for macro in $(grep -o '\bRM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
if [ ${#models[@]} -gt 2 ]; then
  models+=("$kit"/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist.v)
fi
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell or macro model at $model"
done

echo "  netlist      $netlist"
echo "  testbench    $bench"
for model in "${models[@]}"; do
  echo "  model        $model"
done

# Simulation
# The kit's cell models run with their specify blocks off, so every
# register starts unknown and only the reset can settle it.
mkdir -p "$work"
log=$work/run.log
poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top lfva_xstate_tb \
  "$bench" "$netlist" "${models[@]}" > "$log" 2>&1
status=$?

echo ""
grep -E "ns  |XSTATE|rror" "$log" | head -40
echo "  log          $log"
echo ""
[ $status -eq 0 ] || fail "the simulator exited with $status"
grep -q "^XSTATE PASS" "$log" || fail "the testbench did not report XSTATE PASS"
echo "$check: PASS"
