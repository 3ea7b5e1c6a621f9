#!/usr/bin/env bash
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
variant=good
if [ "${1:-}" = "--bad" ]; then
  variant=bad
fi
sources=${FOURSTATE_SOURCES:-$project}
work=${FOURSTATE_WORK:-$project/build/checks/fourstate}/$variant
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_seconds=300

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# tools and inputs
for tool in iverilog vvp yosys python3 timeout patch; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$cell_models" "$project/tests/cases/clock_gate_cells.v" "$project/scripts/fourstate_tb.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -d "$sources/rtl/models" ] || fail "$sources/rtl/models is missing"

rm -rf "$work"
mkdir -p "$work"

# with --bad, a copy of the RTL with tests/cases/fourstate_bad.patch applied
source_root=$sources
if [ $variant = bad ]; then
  source_root=$work/source
  mkdir -p "$source_root"
  cp -r "$sources/rtl" "$source_root/"
  patch -d "$source_root" -p1 < "$project/tests/cases/fourstate_bad.patch" > "$work/patch.log" 2>&1 \
    || fail "tests/cases/fourstate_bad.patch does not apply (see $work/patch.log)"
fi

# Icarus cannot elaborate whole unpacked-array assignments in the RTL, so each
# level is read by slang in Yosys and written back as plain Verilog. Only proc
# and opt_clean run, so no register or mux is optimised away and every register
# keeps its unknown start.
result=0
for level in wcg_top wcg_slice; do
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$project/designs/$level.json" "$source_root") || fail "cannot read designs/$level.json"
  for file in $files; do
    [ -f "$file" ] || fail "$file is missing"
  done
  printf '(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule\n' > "$work/blackboxes.v"
  TMPDIR=/tmp timeout 300 yosys -q -l "$work/$level.yosys.log" -p "
    read_verilog -lib $work/blackboxes.v $source_root/rtl/models/fakeregfile_64x64.v $source_root/rtl/models/fakeregfile_128x64.v
    read_slang $files
    hierarchy -top $level
    proc
    chformal -remove
    opt_clean
    write_verilog -noattr $work/$level.v" > /dev/null 2>&1 \
    || fail "$level: yosys could not read the RTL (see $work/$level.yosys.log)"

  iverilog -g2012 -o "$work/$level.vvp" -s fourstate_${level#wcg_}_tb \
    "$project/scripts/fourstate_tb.sv" "$work/$level.v" "$source_root"/rtl/models/*.v \
    "$project/tests/cases/clock_gate_cells.v" "$cell_models" > "$work/$level.iverilog.log" 2>&1 \
    || fail "$level: iverilog failed (see $work/$level.iverilog.log)"

  timeout $sim_seconds vvp -n "$work/$level.vvp" > "$work/$level.sim.log" 2>&1
  status=$?
  grep -E '^(error|fourstate)' "$work/$level.sim.log"
  if [ $status -eq 124 ]; then
    echo "FAIL fourstate $level: simulation stopped after $sim_seconds s"
    result=1
  elif [ $status -ne 0 ]; then
    echo "FAIL fourstate $level: vvp exited with $status (see $work/$level.sim.log)"
    result=1
  elif ! grep -q "^fourstate $level: \(PASS\|FAIL\)$" "$work/$level.sim.log"; then
    echo "FAIL fourstate $level: simulation did not reach its end (exit $status, see $work/$level.sim.log)"
    result=1
  elif ! grep -q "^fourstate $level: PASS$" "$work/$level.sim.log"; then
    result=1
  fi
done

if [ $result -ne 0 ]; then
  echo "FAIL fourstate ($variant RTL)"
  exit 1
fi
echo "PASS fourstate ($variant RTL)"
