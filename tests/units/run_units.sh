#!/bin/bash
# usage: tests/units/run_units.sh RTL_DIR BUILD_DIR KIT_CELLS TEST:GPU_PS:FABRIC_PS:WINDOW_PS...
set -u

rtl_dir=$1
build_dir=$2
kit_cells=$3
shift 3
jobs=${UNITS_JOBS:-2}
mkdir -p "$build_dir"
rm -f "$build_dir"/*.verdict

sources() {
  case $1 in
    ar_crossing) echo "$rtl_dir/reset_bridge.sv $rtl_dir/ar_crossing.sv" ;;
    return_crossing) echo "models/fakeregfile_64x64.sv $rtl_dir/sram_64x64_2clk.sv $rtl_dir/reset_bridge.sv $rtl_dir/return_crossing.sv" ;;
  esac
}

# each test with the RTL synchronizer and with the late-resolving one
for test in ar_crossing return_crossing; do
  for sync in "$rtl_dir/sync_bit.sv" tests/units/sync_bit_late.sv; do
    build="$build_dir/$test.$(basename "$sync" .sv).vvp"
    if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -Itests/units -s "${test}_tb" -o "$build" \
         "$rtl_dir/tile_prefetch_pkg.sv" "$sync" "$rtl_dir/clock_gate.sv" $(sources $test) "$kit_cells" \
         "tests/units/${test}_tb.sv" > "$build.log" 2>&1; then
      grep -v 'sorry: constant selects' "$build.log" | tail -n 20
      echo "FAIL  $test does not compile against $rtl_dir"
      exit 1
    fi
  done
done

run_one() {
  local test gpu fabric window sync name log start code seconds summary verdict
  IFS=: read -r test gpu fabric window <<< "$1"
  sync=sync_bit
  [ "$window" -gt 0 ] && sync=sync_bit_late
  name="$test.$gpu.$fabric.$window"
  log="$build_dir/$name.log"
  start=$(date +%s.%N)
  timeout 120 vvp -n "$build_dir/$test.$sync.vvp" +gpu_period_ps="$gpu" +fabric_period_ps="$fabric" \
    +sync_window_ps="$window" > "$log" 2>&1
  code=$?
  seconds=$(awk "BEGIN{printf \"%.1f\", $(date +%s.%N) - $start}")
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [[ "$summary" == *" 0 failed" ]] && ! grep -q '^ERROR' "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  {
    printf '%-5s %-16s gpu_clk %4s ps, fabric_clk %4s ps, window %3s ps  %-20s %5s s\n' \
      $verdict "$test" "$gpu" "$fabric" "$window" "${summary:-no summary (exit $code)}" "$seconds"
    [ $verdict = pass ] || grep -m 3 '^ERROR\|^FAIL' "$log" | sed 's/^/      /'
  } > "$log.verdict"
}

for run in "$@"; do
  run_one "$run" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

status=0
for run in "$@"; do
  IFS=: read -r test gpu fabric window <<< "$run"
  verdict="$build_dir/$test.$gpu.$fabric.$window.log.verdict"
  if [ -f "$verdict" ]; then
    cat "$verdict"
  else
    echo "FAIL  $run: no verdict"
  fi
  grep -q '^pass' "$verdict" 2>/dev/null || status=1
done
exit $status
