#!/bin/sh
# Build the bank unit testbench and run its tests
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bank_rtl/sim
depth=${DEPTH:-8}
mkdir -p "$build"

echo "linting the bank (STAGING_DEPTH $depth)"
verilator --lint-only -Wall -I"$root/rtl/lib" "$root/tests/bank/lint.vlt" -GSTAGING_DEPTH=$depth \
  --top-module l1d_bank "$root"/rtl/bank/*.v \
  "$root/rtl/lib/l1d_sram_256x64.v" "$root/rtl/lib/l1d_sram_32x46.v" "$root/rtl/lib/l1d_sram_256x32.v" \
  "$root"/tb/macros/*.v > "$build/lint_$depth.log" 2>&1 || { grep -m 10 "%" "$build/lint_$depth.log"; exit 1; }

echo "building the bank testbench (STAGING_DEPTH $depth)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module l1d_bank_tb -Mdir "$build/obj_$depth" -o l1d_bank_tb \
  -I"$root/rtl/lib" -I"$root/tests/bank" -GDEPTH=$depth \
  "$root/tests/bank/l1d_bank_tb.sv" "$root"/rtl/bank/*.v \
  "$root/rtl/lib/l1d_sram_256x64.v" "$root/rtl/lib/l1d_sram_32x46.v" "$root/rtl/lib/l1d_sram_256x32.v" \
  "$root"/tb/macros/*.v > "$build/build_$depth.log" 2>&1 || { tail -30 "$build/build_$depth.log"; exit 1; }

status=0
run() {
  name=$1
  shift
  echo "running $name $*"
  if "$build/obj_$depth/l1d_bank_tb" +test=$name "$@" > "$build/$name.log" 2>&1 && grep -q "BANK PASS" "$build/$name.log"; then
    grep "^loads:\|cycles a line\|cycles without\|failing reads\|active cycles\|performed" "$build/$name.log" | sed "s/^/  /"
    echo "  pass"
  else
    grep -m 5 "BANK FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
    echo "  FAIL (log $build/$name.log)"
    status=1
  fi
}

for test in ${TESTS:-basic random victim loadstore fillrate peak mbist}; do
  case $test in
    mbist) run mbist +mbist_fault=u_tag2.u_macro +mbist_macro=6 +mbist_fault_addr=7 +mbist_fault_bit=3 +mbist_fault_value=1 ;;
    *) run $test ;;
  esac
done
exit $status
