#!/usr/bin/env bash
# usage: scripts/unit_benches.sh [BENCH ...]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/units}

# another RTL folder, for example with stand-ins, can be given in RTL_DIR
rtl=${RTL_DIR:-$root/rtl}

# bench, then the RTL files it needs
benches=(
  "canceller_products_tb canceller_products.sv"
  "residual_quantizer_tb residual_quantizer.sv"
  "host_canceller_tb host_canceller.sv canceller_products.sv residual_quantizer.sv clock_gate.sv"
  "peak_unit_tb peak_unit.sv peak_lane.sv report_formatter.sv clock_gate.sv"
)

# Runs that fail on the present RTL and stay listed: each runs after its bench and must still end
# in BENCH FAIL, so that a fix shows and the entry comes off the list.
# peak_unit_tb +back_to_back: dumps with no gap, which no partition can send, lose part of the
# first report in the released lane and in this one
listed_misses=(
  "peak_unit_tb +back_to_back"
)

names=()
for entry in "${benches[@]}"; do
  names+=("${entry%% *}")
done
selected=("$@")
for bench in "${selected[@]}"; do
  if [[ " ${names[*]} " != *" $bench "* ]]; then
    echo "unknown bench $bench"
    echo "unit benches: 0 passed, ${#selected[@]} failed"
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "verilator missing"
  echo "unit benches: 0 passed, ${#benches[@]} failed"
  exit 1
fi
mkdir -p "$build"

# The kit's model of the clock gate cell drives its outputs from timing-check nets, which
# Verilator leaves undriven, so the benches use this latch and AND instead.
cat >"$build/sg13g2_slgcp_1.sv" <<'SV'
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
SV

passed=0
failed=0
missed=0

for entry in "${benches[@]}"; do
  read -r bench rtl_files <<<"$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $bench "* ]]; then
    continue
  fi
  files=("$root/tests/units/$bench.sv")
  missing=""
  for name in $rtl_files; do
    test -f "$rtl/$name" || missing="$missing $name"
    files+=("$rtl/$name")
    if [ "$name" = clock_gate.sv ]; then
      files+=("$build/sg13g2_slgcp_1.sv")
    fi
  done
  if [ -n "$missing" ]; then
    echo "$bench: FAIL, missing in $rtl:$missing"
    failed=$((failed + 1))
    continue
  fi

  # lint findings do not stop a build, because the benches judge function only
  rm -rf "${build:?}/$bench"
  if ! verilator --binary --timing -Wno-fatal --build-jobs 4 --top-module "$bench" \
      -Mdir "$build/$bench" -o "$bench" "${files[@]}" >"$build/$bench.build.log" 2>&1; then
    echo "$bench: FAIL, build error (see $build/$bench.build.log)"
    grep "%Error" "$build/$bench.build.log" | head -n 10 | sed 's/^/  /'
    failed=$((failed + 1))
    continue
  fi

  # each bench has its own default seed
  plusargs=()
  test -n "${SEED:-}" && plusargs+=("+seed=$SEED")
  timeout 300 "$build/$bench/$bench" "${plusargs[@]}" >"$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep "^BENCH " "$build/$bench.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$build/$bench.log"; then
    echo "$bench: FAIL, exit status $status, ${verdict:-no BENCH line} (last lines of $build/$bench.log)"
    grep -v "^- " "$build/$bench.log" | tail -n 25 | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "$bench: pass, $(grep -E "^(vectors checked|samples |dumps )" "$build/$bench.log" | tail -n 1)"
    passed=$((passed + 1))
  fi
done

for entry in "${listed_misses[@]}"; do
  read -r bench arguments <<<"$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $bench "* ]]; then
    continue
  fi
  if [ ! -x "$build/$bench/$bench" ]; then
    echo "$bench $arguments: FAIL, the bench was not built"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$build/$bench/$bench" $arguments >"$build/$bench.miss.log" 2>&1
  if grep -q "^BENCH FAIL" "$build/$bench.miss.log"; then
    echo "$bench $arguments: listed miss, $(grep -c "^failed case" "$build/$bench.miss.log") cases fail as listed"
    missed=$((missed + 1))
  else
    echo "$bench $arguments: FAIL, a listed miss no longer fails (take it off the list)"
    failed=$((failed + 1))
  fi
done

echo "listed misses: $missed"
echo "unit benches: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
