#!/usr/bin/env bash
# Top-level equivalence across the scan join
set -euo pipefail
shopt -s inherit_errexit
export LC_ALL=C

base=${EQUIV_BASE:-05b0354}
gate_dir=${EQUIV_GATE:-rtl}
out=${EQUIV_OUT:-build/scan_join}
limit=${EQUIV_TIMEOUT:-1800}
library=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$library/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
channels="u_channel0 u_channel1 u_channel2 u_channel3"

for file in "$cell_lib" "$sram_lib"; do
  if [ ! -f "$file" ]; then
    echo "equiv_scan_join: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$out/gold" "$out/gate"
rm -f "$out"/*.log "$out"/*.inputs* "$out"/*.outputs*
mkdir -p "$out/gold" "$out/gate"

# Gather the top's sources of each side, the partition as a stub with its ports
collect() {
  local side=$1 list=$2 source_of=$3
  local files=()
  for path in $list; do
    local name=${path#rtl/}
    "$source_of" "$name" > "$out/$side/$name"
    if [ "$name" = bae_channel.sv ]; then
      {
        echo "(* blackbox *)"
        sed -n '/^module bae_channel/,/^);/p' "$out/$side/$name"
        echo "endmodule"
      } > "$out/$side/bae_channel_stub.sv"
      files+=("$out/$side/bae_channel_stub.sv")
    else
      files+=("$out/$side/$name")
    fi
  done
  echo "${files[@]}"
}
from_base() { git show "$base:rtl/$1"; }
from_gate() { cat "$gate_dir/$1"; }

echo "equiv_scan_join: gold from $base, gate from $gate_dir"
gold_files=$(collect gold "$(git show "$base:rtl/bangor_bae.f")" from_base)

# Give the gold the RTL changes made beside the join, each tested apart: the
# DPLL's lock count (bench-dpll-disabled), the reset crossings
# (equiv-reset-mend, bench-reset-skew) and the plan's look-ahead below zero
# (bench-plan-near-zero)
for change in formal/dpll_lock_count.patch tb/reset_skew/mend.patch tb/plan_near_zero/mend.patch; do
  if ! patch -p2 -f -s --no-backup-if-mismatch -d "$out/gold" < "$change"; then
    echo "equiv_scan_join: FAIL, $change does not apply to the gold"
    exit 1
  fi
done
gate_files=$(collect gate "$(cat rtl/bangor_bae.f)" from_gate)

# Read and flatten one side. Each register is then cut into a state input and
# next-state and clock outputs named after it, and each black box is turned
# inside out (its inputs become outputs of the top), so that only logic is left
# and every register, output and black-box input is compared.
read_side() {
  local side=$1 files=$2
  cat <<SCRIPT
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang -D SYNTHESIS --ignore-assertions --top bangor_bae $files
hierarchy -check -top bangor_bae
proc
flatten
memory -nomap
opt_clean
select -assert-none bangor_bae/t:\$*mem* bangor_bae/t:\$*dlatch* bangor_bae/t:\$*sr*
select -assert-count 4 bangor_bae/t:bae_channel
select -assert-count 2 bangor_bae/t:RM_IHPSG13_1P_512x64_c2_bm_bist
select -assert-min 1 bangor_bae/t:sg13g2_slgcp_1
rename -wire -suffix .reg bangor_bae/t:\$adff bangor_bae/t:\$aldff
async2sync
autoname bangor_bae/t:\$dff %co:+[Q] bangor_bae/t:\$dff %d
expose -dff -evert-dff bangor_bae
delete bangor_bae/t:\$dff
expose -evert bangor_bae/t:bae_channel bangor_bae/t:RM_IHPSG13_1P_512x64_c2_bm_bist bangor_bae/t:sg13g2_slgcp_1
opt_clean
select -assert-none bangor_bae/c:* bangor_bae/t:\$* %d
check -assert
SCRIPT
}

# Prove the join in the gate
{
  read_side gate "$gate_files"
  echo "sat -prove scan_in[3:0] \\u_channel0.scan_in -verify"
  previous=u_channel0
  for channel in ${channels#u_channel0 }; do
    echo "sat -prove \\$channel.scan_in \\$previous.scan_out -verify"
    previous=$channel
  done
  echo "sat -prove scan_out[3:0] \\$previous.scan_out -verify"
} > "$out/join.ys"
echo "equiv_scan_join: proving the join of the partitions' chains in the gate"
status=0
timeout "$limit" yosys -q -l "$out/join.log" -s "$out/join.ys" > /dev/null 2>&1 || status=$?
if [ $status -ne 0 ]; then
  echo "equiv_scan_join: FAIL, the gate does not join the chains as given, see $out/join.log"
  grep -E "ERROR|failed" "$out/join.log" | head -5 || true
  exit 1
fi
echo "equiv_scan_join: join proven, scan_in[3:0] through $channels to scan_out[3:0]"

# Leave out the partitions' scan inputs and scan_out[3:0]
left_out=$out/left_out.txt
: > "$left_out"
for channel in $channels; do
  for bit in 0 1 2 3; do
    echo "$channel.scan_in[$bit]" >> "$left_out"
  done
done
for bit in 0 1 2 3; do
  echo "scan_out[$bit]" >> "$left_out"
done
left_out_selection=$(sed 's/\[/[[]/; s/^/bangor_bae\/w:/' "$left_out" | tr '\n' ' ')

# Prove every other output and black-box input equal
{
  for side in gold gate; do
    if [ $side = gold ]; then files=$gold_files; else files=$gate_files; fi
    read_side $side "$files"
    cat <<SCRIPT
splitnets -ports
tee -q -o $out/$side.inputs select -list bangor_bae/i:*
tee -q -o $out/$side.outputs select -list bangor_bae/o:*
select -assert-count $(wc -l < "$left_out") $left_out_selection
delete -port $left_out_selection
rename bangor_bae $side
design -stash $side
SCRIPT
  done
  cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 -show-outputs
SCRIPT
} > "$out/equiv.ys"
echo "equiv_scan_join: proving the gate equal to the gold outside the join"
status=0
timeout "$limit" yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1 || status=$?

# Both sides must have the same ports: outputs, black-box pins and registers
for list in gold.outputs gate.outputs gold.inputs gate.inputs; do
  if [ ! -s "$out/$list" ]; then
    echo "equiv_scan_join: FAIL, no port list $out/$list, see $out/equiv.log"
    grep -E "ERROR" "$out/equiv.log" | head -5 || true
    exit 1
  fi
  sed 's/^bangor_bae\///' "$out/$list" | sort > "$out/$list.sorted"
done
if ! cmp -s "$out/gold.outputs.sorted" "$out/gate.outputs.sorted" || ! cmp -s "$out/gold.inputs.sorted" "$out/gate.inputs.sorted"; then
  echo "equiv_scan_join: FAIL, gold and gate differ in their ports:"
  diff "$out/gold.outputs.sorted" "$out/gate.outputs.sorted" | grep '^[<>]' | head -10 || true
  diff "$out/gold.inputs.sorted" "$out/gate.inputs.sorted" | grep '^[<>]' | head -10 || true
  exit 1
fi
registers=$(grep -c '\.c$' "$out/gold.outputs.sorted" || true)
echo "equiv_scan_join: $(wc -l < "$out/gold.outputs.sorted") output bits on each side ($registers register clocks among them), $(wc -l < "$left_out") left out"

if [ $status -eq 124 ]; then
  echo "equiv_scan_join: FAIL, no result within $limit s, see $out/equiv.log"
  exit 1
elif [ $status -ne 0 ]; then
  echo "equiv_scan_join: FAIL, not proven, see $out/equiv.log"
  grep -E "ERROR" "$out/equiv.log" | head -5 || true
  # name the compared outputs that differ in the counterexample
  grep -E '^ +\\cmp_' "$out/equiv.log" | awk '$NF ~ /^0+$/ { print "  differs: " substr($1, 6) }' | head -20 || true
  exit 1
fi
echo "equiv_scan_join: equivalent, the proof of the miter's trigger passed"
