#!/usr/bin/env bash
# RTL equivalence against a committed revision
#
# Each module is read twice, from the base revision (gold) and from the
# working tree or EQUIV_GATE (gate), flattened and matched by register and
# wire names. Yosys proves every match by SAT over EQUIV_SEQ cycles and then
# by induction; a match that is not proven fails the run. Registers that a
# change adds or removes have no match and are covered through the cycles
# around them. Clock gates are read as a pass-through whose enable stays as a
# named wire, so that the enables are compared as well.
set -euo pipefail

base=${EQUIV_BASE:-17e23a1}
gate_dir=${EQUIV_GATE:-rtl}
out=${EQUIV_OUT:-build/equiv}
seq=${EQUIV_SEQ:-2}
limit=${EQUIV_TIMEOUT:-1800}
modules=${EQUIV_MODULES:-tod_counter tod_dpll dwell_sequencer plan_memory}

mkdir -p "$out/gold" "$out/stub"
failed=0

# gold sources from the base revision
for file in bae_pkg product_sum tod_counter tod_dpll dwell_sequencer plan_memory loop_compare; do
  git show "$base:rtl/$file.sv" > "$out/gold/$file.sv"
done

# clock gate as a pass-through with its enable kept
cat > "$out/stub/clock_gate.sv" <<'STUB'
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  (* keep *) logic enable_probe;
  assign enable_probe = enable | test_enable;
  assign gated_clk = clk;
endmodule
STUB

# time-plan SRAM as a black box with the wrapper's ports
{
  echo "(* blackbox *)"
  sed -n '/^module sram_1p_512x64/,/^);/p' rtl/sram_1p_512x64.sv
  echo "endmodule"
} > "$out/stub/sram_1p_512x64.sv"

read_design() {
  local name=$1 dir=$2 module=$3 extra=$4
  cat <<SCRIPT
read_slang -D SYNTHESIS --ignore-assertions --top $module $dir/bae_pkg.sv $out/stub/clock_gate.sv $out/stub/sram_1p_512x64.sv $extra $dir/product_sum.sv $dir/$module.sv
hierarchy -top $module
proc
flatten
memory -nomap
async2sync
opt_clean
rename $module $name
design -stash $name
SCRIPT
}

for module in $modules; do
  echo "equiv: $module, $gate_dir against $base"
  gate_extra=""
  if [ -f "$gate_dir/prefix_adder.sv" ]; then gate_extra="$gate_dir/prefix_adder.sv"; fi
  {
    read_design gold "$out/gold" "$module" ""
    read_design gate "$gate_dir" "$module" "$gate_extra"
    cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq $seq
equiv_status -assert
SCRIPT
  } > "$out/$module.ys"
  # a proof that runs out of time is a failure
  status=0
  timeout "$limit" yosys -q -l "$out/$module.log" -s "$out/$module.ys" > /dev/null 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "equiv: $module equivalent ($(grep -o "Found [0-9]* \$equiv cells" "$out/$module.log" | tail -1), all proven)"
  elif [ $status -eq 124 ]; then
    echo "equiv: $module NOT proven, no result within $limit s, see $out/$module.log"
    failed=1
  else
    echo "equiv: $module NOT proven, see $out/$module.log"
    grep -E "Unproven|unproven|ERROR" "$out/$module.log" | head -20 || true
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "equiv: FAILED"
  exit 1
fi
echo "equiv: all modules equivalent"
