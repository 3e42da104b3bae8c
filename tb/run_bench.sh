#!/usr/bin/env bash
# Testbench build and runs
set -u

cd "$(dirname "$0")/.."

# Sources, build folder and plusargs added to every run can be set from the environment
rtl_dir=${RTL_DIR:-rtl}
bench_dir=${BENCH_DIR:-build/bench}
period_ns=0.943
extra=${EXTRA_PLUSARGS:-}

# Runs, one plusargs entry each
runs=(
  "+test=workload"
  "+test=stride2"
  "+test=small"
  "+test=sparse"
  "+test=backpressure +seed=5"
  "+test=ahb +seed=6"
  "+test=npu_reset +seed=7"
  "+test=hclk_reset +seed=8"
  "+test=reset_ack +seed=9"
  "+test=scan_exit +seed=12"
  "+test=random +seed=10"
  "+test=random +seed=11"
)

# List the sources: packages first, then the rest of the RTL, the models and the bench
mkdir -p "$bench_dir"
files="$bench_dir/files.f"
{
  ls "$rtl_dir"/*_pkg.sv 2>/dev/null
  ls "$rtl_dir"/*.sv "$rtl_dir"/*.v 2>/dev/null | grep -v '_pkg\.sv$'
  ls tb/macros/*.v tb/cells/*.v
  echo tb/dsc_engine_tb.sv
} > "$files"
# Stop here when only the list is wanted (for another simulator)
if [ "${1:-}" = "--list" ]; then
  echo "$files"
  exit 0
fi

echo "bench: building from $(wc -l < "$files") files"
build_start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dsc_engine_tb -j 4 -Mdir "$bench_dir/obj" -f "$files" \
      > "$bench_dir/build.log" 2>&1; then
  tail -30 "$bench_dir/build.log"
  echo "bench: build failed (see $bench_dir/build.log)"
  exit 1
fi
build_end=$(date +%s.%N)
printf 'bench: built in %.1f s\n' "$(echo "$build_end - $build_start" | bc)"

# Run the runs named on the command line, or all of them
selected=("$@")
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ ${#selected[@]} -gt 0 ]; then
    keep=0
    for want in "${selected[@]}"; do
      [ "$want" = "$name" ] && keep=1
    done
    [ $keep -eq 1 ] || continue
  fi
  log="$bench_dir/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$bench_dir/obj/Vdsc_engine_tb" $entry $extra +period_ns=$period_ns > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=FAIL
  # Verilator's own closing notes start with a dash and follow the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  fi
  [ $verdict = PASS ] || failed=$((failed + 1))
  printf '%-28s %s  %6.2f s' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$log" | tr '\n' ' ' | sed 's/^/  /'
  echo
  if [ $verdict = FAIL ]; then
    grep -m 3 -e 'CHECK FAILED' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'bench: runs took %.1f s together, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
