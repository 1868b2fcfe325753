#!/usr/bin/env bash
# usage: scripts/prove_step2.sh [-c ROUNDING] [-r RTL_DIR] [-t SECONDS] [-o OUT_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rounding=8191
rtl_dir=$root/rtl
limit=1200
out_dir=$root/build/prove_step2

while getopts "c:r:t:o:" option; do
  case $option in
    c) rounding=$OPTARG ;;
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    t) limit=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) echo "PROVE FAIL: unknown option"; exit 2 ;;
  esac
done

for tool in yosys yosys-abc timeout; do
  command -v "$tool" > /dev/null || { echo "PROVE FAIL: $tool missing"; exit 1; }
done
mkdir -p "$out_dir"
formal=$root/tests/formal

# prove NAME GOLD GATE FILES...: miter of two combinational modules, then combinational equivalence in ABC
prove() {
  local name=$1 gold=$2 gate=$3
  shift 3
  local log=$out_dir/$name
  cat > "$log.ys" <<YS
read_slang -G ROUNDING=$rounding --top $gold --top $gate $*
proc
miter -equiv -flatten $gold $gate miter
hierarchy -top miter
synth -top miter -flatten -run :fine
opt -fast
techmap
opt -fast
aigmap
write_aiger -zinit $log.aig
YS
  if ! timeout "$limit" yosys -q -l "$log.yosys.log" "$log.ys" > /dev/null 2>&1; then
    echo "PROVE $name FAIL: miter not built, see $log.yosys.log"
    return 1
  fi

  # a miter that folded to a constant proves nothing
  local size
  size=$(yosys-abc -c "&r $log.aig; &ps" 2>&1 | sed -n 's/.*i\/o = *\([0-9]*\)\/ *\([0-9]*\).*and = *\([0-9]*\).*/\1 \2 \3/p')
  read -r inputs outputs gates <<< "$size"
  if [ "${outputs:-0}" != 1 ] || [ "${gates:-0}" = 0 ]; then
    echo "PROVE $name FAIL: miter has ${outputs:-no} outputs and ${gates:-no} gates"
    return 1
  fi

  local start=$SECONDS
  timeout "$limit" yosys-abc -c "&r $log.aig; &cec -m -v" > "$log.abc.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "Networks are|Disproved" "$log.abc.log" | tail -n 1)
  local time=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    echo "PROVE $name UNDECIDED: no result within $limit s ($inputs inputs, $gates gates)"
    return 1
  fi
  case $verdict in
    *"Networks are equivalent"*)
      echo "PROVE $name PASS in $time s ($inputs inputs, $gates gates)"
      return 0 ;;
    *"NOT EQUIVALENT"*|*Disproved*)
      echo "PROVE $name FAIL: counterexample in $log.abc.log"
      grep -m 1 "INPUT:" "$log.abc.log"
      return 1 ;;
    *)
      echo "PROVE $name UNDECIDED after $time s: ${verdict:-no verdict}"
      return 1 ;;
  esac
}

failed=0

# step 2 from the products' function against rx - ((P + 2**13) >>> 14); the products are shared
prove step2 step2_released step2_products \
  "$formal/step2_released.sv" "$formal/step2_products.sv" "$formal/products_contract.sv" || failed=1

# booth rows and carry-save tree against the products' function, for every operand and subtract
prove products products_contract canceller_products \
  "$formal/products_contract.sv" "$rtl_dir/canceller_products.sv" || failed=1

# quantizer against min(7, max(-8, e >>> s))
prove quantizer quantizer_released residual_quantizer \
  "$formal/quantizer_released.sv" "$rtl_dir/residual_quantizer.sv" || failed=1

if [ $failed -ne 0 ]; then
  echo "PROVE FAIL"
  exit 1
fi
echo "PROVE PASS"
