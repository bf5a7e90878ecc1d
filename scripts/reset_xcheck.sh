#!/bin/bash
# usage: scripts/reset_xcheck.sh [RTL_DIR] [BUILD_DIR]
set -u

rtl_dir=${1:-rtl}
build_dir=${2:-build/xcheck/rtl}
mkdir -p "$build_dir"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
files=$(echo "$files" | sed "s#\brtl/#$rtl_dir/#g")

# the kit's clock-gate model as its Liberty function, as the bench builds it
printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' '  logic state;' \
  '  always_latch if (!CLK) state = ENA | SE;' '  assign GCLK = CLK & state;' 'endmodule' > "$build_dir/kit_cells.sv"

if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$build_dir/reset_xcheck.vvp" -s reset_xcheck_tb \
     models/*.sv $files "$build_dir/kit_cells.sv" scripts/reset_xcheck_tb.sv > "$build_dir/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build_dir/compile.log" | tail -n 20
  echo "XCHECK FAIL: the RTL in $rtl_dir does not compile"
  exit 1
fi

# the shortest reset the interface allows, and each domain leaving reset well after the other
status=0
for cycles in "1 1" "1 40" "40 1"; do
  set -- $cycles
  log="$build_dir/run.gpu$1.fabric$2.log"
  timeout 120 vvp -n "$build_dir/reset_xcheck.vvp" +gpu_reset_cycles=$1 +fabric_reset_cycles=$2 > "$log" 2>&1
  code=$?
  verdict=$(grep '^XCHECK' "$log" | tail -n 1)
  grep '^XCHECK unknown' "$log" | head -n 5
  if [ $code -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
    echo "FAIL  gpu_rst_n $1 cycles, fabric_rst_n $2 cycles: ${verdict:-no verdict (exit $code)}"
    status=1
  else
    echo "pass  gpu_rst_n $1 cycles, fabric_rst_n $2 cycles"
  fi
done
exit $status
