#!/bin/sh
# Builds and runs the unit testbenches with Verilator: tests/unit/top_units.sh [name ...]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
kit="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/psf_sram_512x64.sv"

sources() {
  case $1 in
    psf_ring_node) echo "$rtl/psf_pkg.sv $rtl/psf_sync.sv $rtl/psf_ring_node.sv" ;;
    psf_march) echo "$kit $rtl/psf_march.sv" ;;
    psf_tap) echo "$rtl/psf_tap.sv" ;;
    psf_rbuf_fifo) echo "$kit $rtl/psf_merger.sv $rtl/psf_rbuf_fifo.sv" ;;
  esac
}

tests=${*:-"psf_ring_node psf_march psf_tap psf_rbuf_fifo"}
failed=0
for name in $tests; do
  mkdir -p "$out/$name"
  verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN \
    --top-module "tb_$name" -Mdir "$out/$name" $(sources "$name") "$root/tests/unit/tb_$name.sv" > "$out/$name/build.log" 2>&1
  "$out/$name/Vtb_$name" > "$out/$name/run.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$out/$name/run.log" || { echo "FAIL tb_$name: no verdict"; failed=1; }
  grep -q "^PASS" "$out/$name/run.log" || failed=1
done
exit $failed
