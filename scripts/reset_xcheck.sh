#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset simulation in Icarus
# ============================================================================
#
# scripts/reset_xcheck.sh [--top spg_top|spg_lane] [--netlist FILE]...
#                         [--edit RTL_FILE SED_SCRIPT] [--work DIR]
#
# Without --netlist the RTL of designs/spg_top.json is simulated. --edit runs
# a sed script over a copy of one RTL file first.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top=spg_top
work=build/checks/reset
netlists=()
edits=()

while [ $# -gt 0 ]; do
  case $1 in
    --top)     top=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --edit)    edits+=("$2" "$3"); shift 3 ;;
    --work)    work=$2; shift 2 ;;
    *)         echo "reset_xcheck: FAIL unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

case $top in
  spg_top)  bench=spg_reset_tb ;;
  spg_lane) bench=spg_lane_reset_tb ;;
  *)        fail "no bench for $top" ;;
esac

: "${FLOW_HOME:?FLOW_HOME is not set}"
verilog=$FLOW_HOME/platforms/asap7/verilog
export TMPDIR=/tmp
rm -rf "$work/rtl"
mkdir -p "$work/models" "$work/rtl"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Icarus rejects the SRAM models' full-path delay, so their specify blocks
# are dropped. The cell models keep theirs, because the timing checks drive
# the delayed_* nets that the functions read.
for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$verilog/$ram.v" ] || fail "missing $verilog/$ram.v"
  sed '/^\s*specify/,/^\s*endspecify/d' "$verilog/$ram.v" > "$work/models/$ram.v"
done
models=("$work/models/fakeram_256x64.v" "$work/models/fakeram7_256x32.v")

# The kit ships RVT models only. LVT and SLVT cells share their function,
# so renamed copies stand in for them.
if [ ${#netlists[@]} -gt 0 ]; then
  for vt in R L SL; do
    out=$work/models/cells_$vt.v
    cat "$verilog"/stdcell/asap7sc7p5t_*_RVT_TT_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out"
    models+=("$out")
  done
else
  models+=("$verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------
sources=()
if [ ${#netlists[@]} -gt 0 ]; then
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    sources+=("$netlist")
  done
else
  mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('designs/spg_top.json'))['files']))")
  [ ${#sources[@]} -gt 0 ] || fail "no RTL files in designs/spg_top.json"
fi

# Edited copies replace their originals
edited=0
for ((i = 0; i < ${#edits[@]}; i += 2)); do
  target=${edits[i]}
  script=${edits[i+1]}
  copy=$work/rtl/$(basename "$target")
  sed -f "$script" "$target" > "$copy" || fail "cannot apply $script"
  cmp -s "$target" "$copy" && fail "$script changes nothing in $target"
  for j in "${!sources[@]}"; do
    [ "${sources[j]}" = "$target" ] && sources[j]=$copy && edited=1
  done
done
[ ${#edits[@]} -eq 0 ] || [ $edited -eq 1 ] || fail "edited file is not a source of the run"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
image=$work/$bench.vvp
log=$work/$bench.log

# iverilog can exit with 0 after an elaboration error, so the log is read too
compile() {
  rm -f "$image"
  iverilog -g2012 -o "$image" -s "$bench" tb/spg_reset_tb.sv "${sources[@]}" "${models[@]}" \
    > "$work/build.log" 2>&1 || return 1
  ! grep -q ": error:" "$work/build.log" && [ -f "$image" ]
}

# Three constructs that Icarus rejects are rewritten in copies and the build
# is repeated. A conditional between two enum values gets a cast to the
# declared type of its target, a whole unpacked array assignment becomes a
# foreach loop, and a continuous assignment to part of a variable that is
# also assigned in a process becomes always_comb. None changes a value.
copy_of() {
  copy=$work/rtl/$(basename "$1")
  [ "$1" = "$copy" ] || [ -n "${copied[$1]:-}" ] || cp "$1" "$copy"
  copied[$1]=1
  for j in "${!sources[@]}"; do
    [ "${sources[j]}" = "$1" ] && sources[j]=$copy
  done
}

declare -A copied
compile
status=$?
rewrites=0
for round in 1 2 3; do
  [ $status -eq 0 ] && break
  found=0
  while IFS=: read -r file line _; do
    copy_of "$file"
    target=$(sed -n "${line}p" "$copy" | sed -E 's/^\s*([A-Za-z_][A-Za-z0-9_]*)\s*<?=.*/\1/')
    type=$(grep -E "^\s*[A-Za-z_][A-Za-z0-9_]*\s+$target\s*;" "$copy" | awk '{print $1}' | head -n 1)
    [ -n "$type" ] || fail "no declared type for $target at $file:$line"
    sed -i -E "${line}s/^(\s*$target\s*<?=\s*)(.*);/\1$type'(\2);/" "$copy"
    found=$((found + 1))
  done < <(grep "error: This assignment requires an explicit cast" "$work/build.log" | sort -u)
  while IFS=: read -r file line _; do
    copy_of "$file"
    sed -i -E "${line}s/^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s*(<?=)\s*([A-Za-z_][A-Za-z0-9_]*)\s*;/\1foreach (\2[k]) \2[k] \3 \4[k];/" "$copy"
    found=$((found + 1))
  done < <(grep "doesn't match the context type" "$work/build.log" | grep -v "^\S*:\s*:" | sort -u -t: -k1,2)
  while IFS="'" read -r _ selection _; do
    file=$(grep -F "$selection" "$work/build.log" | head -n 1 | cut -d: -f1)
    name=${selection%%[*}
    copy_of "$file"
    sed -i -E "s/^(\s*)assign(\s+$name\s*\[)/\1always_comb\2/" "$copy"
    found=$((found + 1))
  done < <(grep "because it is also continuously assigned" "$work/build.log" | sort -u -t"'" -k2,2)
  [ $found -gt 0 ] || break
  rewrites=$((rewrites + found))
  compile
  status=$?
done
[ $rewrites -eq 0 ] || echo "reset_xcheck: $rewrites lines rewritten for Icarus"

# Icarus notes what it does not model exactly as "sorry". They cover the
# cell models' conditional edge paths and the sensitivity of always_comb
# to part selects, neither of which changes a settled value.
grep -v "sorry: " "$work/build.log" | head -n 20
[ $status -eq 0 ] || fail "the bench did not build, see $work/build.log"

timeout 3600 vvp -n "$image" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^  [0-9.]+ ns|^reset_xcheck" "$log"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep "^reset_xcheck: " "$log" | tail -n 1)
case $verdict in
  "reset_xcheck: PASS"*) exit 0 ;;
  "reset_xcheck: FAIL"*) exit 1 ;;
  *)                     fail "no verdict in $log" ;;
esac
