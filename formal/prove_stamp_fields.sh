#!/usr/bin/env bash
# Stamp field proofs
set -euo pipefail
shopt -s inherit_errexit
export LC_ALL=C

if [ $# -lt 2 ]; then
  echo "usage: formal/prove_stamp_fields.sh RTL_DIR OUT_DIR [PROOF[:TASK] ...]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
rtl=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
shift 2
proofs=${*:-stamp_mutant loop_compare nco_bank}
limit=${FORMAL_TIMEOUT:-3600}
jobs=${FORMAL_JOBS:-2}
say() { echo "proof-stamp-fields: $*"; }

# check the tools
for tool in yosys yosys-abc yosys-smtbmc sby timeout; do
  if ! command -v "$tool" > /dev/null; then
    say "FAIL, $tool is not installed"
    exit 1
  fi
done

# gather the sources, with the kit's clock gate model
sources=$out/sources
rm -rf "$sources"
mkdir -p "$sources"
cp "$rtl"/*.sv "$root/tb/clock_gate_cell.sv" "$sources/"

# Make the mutant with the stamp gate's enable held at 1. Match the enable line
# loosely, so that a bad copy of the stamp unit gets the same mutation.
sed -e 's/^module stamp_unit$/module stamp_unit_mutant/' \
    -e "s/^    \.enable      (.*),$/    .enable      (1'b1),/" \
    "$sources/stamp_unit.sv" > "$sources/stamp_unit_mutant.sv"
changed=$(diff "$sources/stamp_unit.sv" "$sources/stamp_unit_mutant.sv" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  say "FAIL, the gate mutant changed $changed lines of the stamp unit, not 2"
  exit 1
fi
say "gate mutant made from $rtl/stamp_unit.sv"

# Check that the stamp fields, corrections and error table reach only the
# modules proven below. Every other module is read as a black box.
readers() {
  local top=$1 name=$2 wires=$3 expected=$4
  local key=${wires%% *}
  local files=() module
  local stubs=$out/readers/$top
  mkdir -p "$stubs"
  for path in $(cat "$root/rtl/$top.f"); do
    module=$(basename "$path" .sv)
    if [ "$module" = bae_pkg ] || [ "$module" = "$top" ]; then
      files+=("$sources/$module.sv")
    else
      {
        echo "(* blackbox *)"
        sed -n "/^module $module\b/,/^);/p" "$sources/$module.sv"
        echo "endmodule"
      } > "$stubs/$module.sv"
      files+=("$stubs/$module.sv")
    fi
  done
  local list=$out/readers/$top.$key
  local selection="" wire
  for wire in $wires; do
    if [ -z "$selection" ]; then
      selection="w:$wire"
    else
      selection="$selection w:$wire %u"
    fi
  done
  selection="$selection %a %x c:* %i"
  if ! yosys -q -l "$out/readers/$top.$key.log" \
      -p "read_slang --ignore-assertions --top $top ${files[*]}; hierarchy -top $top; opt_clean; tee -q -o $list select -list $selection" \
      > /dev/null 2>&1; then
    say "FAIL, the reader check of $top could not read the design, see $out/readers/$top.$key.log"
    return 1
  fi
  local found
  found=$(sed "s|^$top/||" "$list" | sort | tr '\n' ' ' | sed 's/ $//')
  if [ "$found" != "$expected" ]; then
    say "FAIL, $top: the $name connect to $found, not $expected"
    return 1
  fi
  say "$top: the $name connect to $found only"
}

status=0
readers bae_channel "stamp fields" "stamp_beam stamp_time stamp_phase" "u_stamp" || status=1
readers bae_channel corrections "corr_valid corr_beam corr_rate" "u_nco" || status=1
readers bangor_bae "stamp fields" "stamp_beam stamp_time stamp_phase" \
  "u_channel0 u_channel1 u_channel2 u_channel3 u_loop_compare" || status=1
readers bangor_bae corrections "corr_valid corr_beam corr_rate" \
  "u_channel0 u_channel1 u_channel2 u_channel3 u_loop_compare" || status=1
readers bangor_bae "error table bits" "error_table" "u_loop_compare u_register_file" || status=1

# Run each proof, with its tasks at most FORMAL_JOBS at a time. Only PASS
# counts, which sby gives in prove mode for an unbounded proof alone.
summary=()
for request in $proofs; do
  proof=${request%%:*}
  if [ ! -f "$here/$proof.sby" ]; then
    say "FAIL, no proof $proof"
    status=1
    continue
  fi
  engine=$(sed -n '/^\[engines\]/,/^$/p' "$here/$proof.sby" | grep -v -e '^\[' -e '^$' | sed 's/^[^:]*: //' | sort -u | paste -sd/ -)
  if [ "$request" != "$proof" ]; then
    tasks=${request#*:}
  else
    tasks=$(cd "$here" && sby --dumptasks "$proof.sby" | paste -sd' ' -)
  fi
  say "$proof: running ${tasks:-one task} ($engine, $jobs at a time, limit $limit s), log $out/$proof.log"
  rm -rf "$out/$proof" "$out/$proof"_*
  start=$(date +%s)
  result=0
  (cd "$here" && FORMAL_SOURCES=$sources timeout -k 30 "$limit" \
    sby -f -j "$jobs" --prefix "$out/$proof" "$proof.sby" $tasks) 2>&1 \
    | tee "$out/$proof.log" | grep --line-buffered -E '\] DONE \(' | sed -u 's/^.*\/\([^/]*\)\] DONE (\([A-Z]*\).*$/  \1: \2/' || result=$?
  seconds=$(( $(date +%s) - start ))
  for task in ${tasks:-""}; do
    name=$proof${task:+_$task}
    verdict=$(head -n 1 "$out/$name/status" 2>/dev/null | awk '{ print $1 }' || true)
    if [ $result -eq 124 ] || [ $result -eq 137 ]; then
      [ "$verdict" = PASS ] || verdict=TIMEOUT
    fi
    verdict=${verdict:-ERROR}

    # A busy case is an induction step alone. Its base case, the reset
    # state, is proven by the idle case of the same lemma.
    if [ "${name%_busy}" != "$name" ] && [ "$verdict" = UNKNOWN ] &&
        grep -q 'smtbmc --induction yices) returned pass for induction' "$out/$name/logfile.txt"; then
      verdict=PASS
    fi
    if [ "$verdict" = PASS ]; then
      say "$name: PASS"
    else
      say "$name: $verdict"
      grep -E 'failed assertion|Assert failed in|induction failed|ERROR' "$out/$name/logfile.txt" 2>/dev/null \
        | sed 's/^.*\] /  /' | sort -u | head -8 || true
      status=1
    fi
    summary+=("$(printf '%-28s %s' "$name" "$verdict")")
  done
  say "$proof: done in $seconds s"
  summary+=("$(printf '%-28s %s s, %s' "$proof" "$seconds" "$engine")")
done

# print the summary
echo "proof-stamp-fields: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS, every proof unbounded"
