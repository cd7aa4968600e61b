#!/bin/sh
# Build and run the south strip unit testbench, one run per area
cd "$(dirname "$0")/../.." || exit 1
build=build/south_rtl/sim
mkdir -p "$build"

echo "building the south strip testbench"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_south -Mdir "$build" -o tb_south \
  rtl/lib/l1d_sync.v rtl/lib/l1d_reset_sync.v rtl/lib/l1d_handshake_receive.v \
  rtl/top/l1d_event_counters.v rtl/top/l1d_regs.v rtl/top/l1d_mbist_ctrl.v rtl/top/l1d_tap.v \
  rtl/top/l1d_ahb_slave.v rtl/top/l1d_south.v \
  tests/south/south_bank_model.sv tests/south/tb_south.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

failed=0
for test in tap ahb mbist; do
  echo "running $test"
  if "$build/tb_south" +test="$test" > "$build/$test.log" 2>&1 && grep -q "^PASS" "$build/$test.log"; then
    grep "^PASS" "$build/$test.log"
  else
    grep -m 10 "^ERROR\|FAIL" "$build/$test.log"
    failed=1
  fi
done
exit $failed
