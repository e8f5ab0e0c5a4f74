#!/usr/bin/env bash
# Reset mend equivalence against the frozen RTL
set -euo pipefail
shopt -s inherit_errexit
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
base=${EQUIV_BASE:-2955b72}
gate_dir=$(cd "${EQUIV_GATE:-rtl}" && pwd)
mkdir -p "${EQUIV_OUT:-build/equiv_mend}"
out=$(cd "${EQUIV_OUT:-build/equiv_mend}" && pwd)
limit=${EQUIV_TIMEOUT:-1800}
proofs=${EQUIV_PROOFS:-slave register top}
say() { echo "equiv_reset_mend: $*"; }

# check the tools
for tool in git yosys yosys-abc sby timeout; do
  if ! command -v "$tool" > /dev/null; then
    say "FAIL, $tool is not installed"
    exit 1
  fi
done

# gather the sources, the frozen modules renamed
sources=$out/sources
rm -rf "$sources"
mkdir -p "$sources"
cp "$gate_dir"/*.sv "$root/tb/clock_gate_cell.sv" "$sources/"
frozen() {
  local module=$1 header=$2
  git -C "$root" show "$base:rtl/$module.sv" \
    | sed "s/^module $module$header\$/module ${module}_frozen$header/" > "$sources/${module}_frozen.sv"
  if [ "$(grep -c "^module ${module}_frozen$header\$" "$sources/${module}_frozen.sv")" -ne 1 ]; then
    say "FAIL, $module at $base could not be renamed"
    exit 1
  fi
}
frozen axi_lite_slave " ("
frozen register_file ""
say "gold from $base, gate from $gate_dir"

status=0
summary=()

# Run one miter with sby. Only PASS counts, which prove mode gives for an
# unbounded proof alone.
prove() {
  local proof=$1
  local name=reset_mend_$proof
  rm -rf "${out:?}/$proof"
  say "$proof: proving $name.sby (abc pdr, limit $limit s), log $out/$proof.log"
  local start result=0
  start=$(date +%s)
  (cd "$root/formal" && FORMAL_SOURCES=$sources timeout -k 30 "$limit" \
    sby -f --prefix "$out/$proof" "$name.sby") > "$out/$proof.log" 2>&1 || result=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict
  verdict=$(head -n 1 "$out/$proof/status" 2>/dev/null | awk '{ print $1 }' || true)
  if [ $result -eq 124 ] || [ $result -eq 137 ]; then
    verdict=TIMEOUT
  fi
  verdict=${verdict:-ERROR}
  if [ "$verdict" = PASS ]; then
    say "$proof: PASS in $seconds s"
  else
    say "$proof: $verdict in $seconds s"
    grep -o 'failed assertion .*check_flatten_[a-z_]*__assert.* step [0-9]*' "$out/$proof.log" \
      | sed 's/^.*check_flatten_\([a-z_]*\)__assert.* step \([0-9]*\)$/  \1 fails at step \2/' | sort -u || true
    grep -E 'ERROR' "$out/$proof.log" | head -5 || true
    status=1
  fi
  summary+=("$(printf '%-10s %-8s %s s' "$proof" "$verdict" "$seconds")")
}

# Make one side's top with every module as a black box, everted, so that
# every input of each instance is an output of the top
top_side() {
  local side=$1 dir=$2
  local files=() path module
  mkdir -p "$out/top/$side"
  for path in $3; do
    module=$(basename "$path" .sv)
    if [ "$module" = bae_pkg ] || [ "$module" = bangor_bae ]; then
      cp "$dir/$module.sv" "$out/top/$side/"
    else
      {
        echo "(* blackbox *)"
        sed -n "/^module $module\b/,/^);/p" "$dir/$module.sv"
        echo "endmodule"
      } > "$out/top/$side/$module.sv"
    fi
    files+=("$out/top/$side/$module.sv")
  done
  cat <<SCRIPT
read_slang --top bangor_bae ${files[*]}
hierarchy -check -top bangor_bae
proc
opt_clean
select -assert-none bangor_bae/t:\$*
tee -q -o $out/top/$side.cells dump bangor_bae/c:*
expose -evert bangor_bae/c:*
opt_clean
select -assert-none bangor_bae/c:*
check -assert
SCRIPT
}

# Prove the top's connections equal but for the slave's test_mode
prove_top() {
  say "top: proving every instance input and output of the top equal, log $out/top.log"
  rm -rf "$out/top"
  mkdir -p "$out/top/base"
  local path
  for path in $(git -C "$root" show "$base:rtl/bangor_bae.f"); do
    git -C "$root" show "$base:$path" > "$out/top/base/$(basename "$path")"
  done
  local gate_list=$root/rtl/bangor_bae.f
  if [ -f "$gate_dir/bangor_bae.f" ]; then gate_list=$gate_dir/bangor_bae.f; fi

  # every other module must be the frozen one
  local module changed=""
  if ! git -C "$root" show "$base:rtl/bangor_bae.f" | cmp -s - "$gate_list"; then
    changed="bangor_bae.f"
  fi
  for path in $(cat "$gate_list"); do
    module=$(basename "$path" .sv)
    case $module in
      axi_lite_slave | register_file | bangor_bae) ;;
      *) cmp -s "$out/top/base/$module.sv" "$gate_dir/$module.sv" || changed="$changed $module" ;;
    esac
  done
  if [ -n "$changed" ]; then
    say "top: FAIL, changed from $base outside the mend: $changed"
    status=1
    summary+=("$(printf '%-10s %s' top FAIL)")
    return
  fi
  say "top: every other module of the top is as at $base"

  {
    top_side gold "$out/top/base" "$(git -C "$root" show "$base:rtl/bangor_bae.f")"
    echo "splitnets -ports"
    echo "tee -q -o $out/top/gold.outputs select -list bangor_bae/o:*"
    echo "rename bangor_bae gold"
    echo "design -stash gold"
    top_side gate "$gate_dir" "$(cat "$gate_list")"
    echo "tee -o $out/top/test_mode.txt sat -prove u_axi_slave.test_mode test_mode -verify"
    echo "delete -port bangor_bae/w:u_axi_slave.test_mode"
    echo "splitnets -ports"
    echo "tee -q -o $out/top/gate.outputs select -list bangor_bae/o:*"
    echo "rename bangor_bae gate"
    echo "design -stash gate"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_outcmp gold gate miter"
    echo "hierarchy -top miter"
    echo "sat -verify -prove trigger 0 -show-outputs"
  } > "$out/top.ys"
  local result=0
  timeout "$limit" yosys -q -l "$out/top.log" -s "$out/top.ys" > /dev/null 2>&1 || result=$?

  # the same instances, parameters and ports on both sides
  local side verdict=FAIL
  for side in gold gate; do
    grep -E '^ +(cell|parameter) ' "$out/top/$side.cells" > "$out/top/$side.instances" 2>/dev/null || true
    sed 's/^bangor_bae\///' "$out/top/$side.outputs" 2>/dev/null | sort > "$out/top/$side.outputs.sorted" || true
  done
  if [ $result -eq 124 ]; then
    say "top: FAIL, no result within $limit s, see $out/top.log"
  elif [ -s "$out/top/test_mode.txt" ] && ! grep -q SUCCESS "$out/top/test_mode.txt"; then
    say "top: FAIL, u_axi_slave.test_mode is not the top's test_mode, see $out/top.log"
  elif [ ! -s "$out/top/gold.instances" ] || ! cmp -s "$out/top/gold.instances" "$out/top/gate.instances"; then
    say "top: FAIL, the instances or their parameters differ, see $out/top/gold.cells and $out/top/gate.cells"
  elif [ ! -s "$out/top/gold.outputs.sorted" ] || ! cmp -s "$out/top/gold.outputs.sorted" "$out/top/gate.outputs.sorted"; then
    say "top: FAIL, the instance pins differ, see $out/top/gold.outputs and $out/top/gate.outputs"
  elif [ $result -ne 0 ]; then
    say "top: FAIL, not proven, see $out/top.log"
    grep -E 'ERROR' "$out/top.log" | head -5 || true
    grep -E '^ +\\cmp_' "$out/top.log" | awk '$NF ~ /^0+$/ { print "  differs: " substr($1, 6) }' | head -20 || true
  else
    verdict=PASS
    say "top: PASS, $(wc -l < "$out/top/gold.outputs.sorted") output bits equal (instance inputs and top outputs), u_axi_slave.test_mode is test_mode"
  fi
  if [ $verdict != PASS ]; then
    status=1
  fi
  summary+=("$(printf '%-10s %s' top "$verdict")")
}

for proof in $proofs; do
  case $proof in
    slave | register) prove "$proof" ;;
    top) prove_top ;;
    *) say "FAIL, no proof $proof"; status=1 ;;
  esac
done

# print the summary
say "summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS, every proof unbounded"
