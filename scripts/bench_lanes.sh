#!/usr/bin/env bash
# Bench at another dense lane count
set -euo pipefail
cd "$(dirname "$0")/.."

# Check the tools
for tool in verilator python3 make timeout; do
  command -v "$tool" >/dev/null || { echo "bench-lanes: FAIL $tool not found"; exit 1; }
done

# Copy the RTL with another default lane count
lanes="${LANES:-10}"
work="build/bench-lanes-$lanes"
echo "bench-lanes: RTL with DENSE_LANES = $lanes in $work/rtl"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -E "s/^(  parameter int DENSE_LANES = )[0-9]+$/\1$lanes/" "$work/rtl/pumori_sde.sv"
grep -q "^  parameter int DENSE_LANES = $lanes$" "$work/rtl/pumori_sde.sv" \
  || { echo "bench-lanes: FAIL found no DENSE_LANES default in rtl/pumori_sde.sv"; exit 1; }

# Build the bench of design.json on the copy, with the macro and clock-gate models of sim/
design() { python3 -c "import json; d = json.load(open('design.json')); print($1)"; }
top=$(design 'd["bench"]["top"]')
period=$(design 'd["clocks"][0]["period_ns"]')
rtl_files=$(design '"\n".join(d["files"])' | sed "s|^rtl/|$work/rtl/|")
bench_files=$(design '"\n".join(d["bench"]["files"])')
echo "bench-lanes: building $top, log $work/build.log"
verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" --Mdir "$work/obj" -o bench -Imodel -Itb -I"$work/rtl" \
  sim/fakeram*.v sim/icg_model.v $rtl_files $bench_files > "$work/build.log" 2>&1 \
  || { echo "bench-lanes: FAIL the build stopped, see $work/build.log"; exit 1; }

# Run each test; only BENCH PASS as the bench's last line passes
limit="${BENCH_TIMEOUT:-300}"
failed=0
for test in ${TESTS:-dense_rate}; do
  log="$work/run.test=$test.log"
  echo "bench-lanes: running test=$test at $lanes lanes, log $log"
  status=0
  timeout "$limit" "$work/obj/bench" +verilator+seed+1 +verilator+quiet "+test=$test" "+period_ns=$period" \
    2>&1 | tee "$log" || status=$?
  # Skip the simulator's own closing lines, which begin with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 124 ]; then
    echo "bench-lanes: FAIL test=$test ran past $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "bench-lanes: FAIL test=$test at $lanes lanes, exit status $status: $(grep -m 1 "BENCH FAIL" "$log" || echo "$last")"
    failed=1
  else
    echo "bench-lanes: PASS test=$test at $lanes lanes"
  fi
done
exit "$failed"
