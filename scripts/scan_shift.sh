#!/bin/bash
# Scan shift simulation of a database's netlist through all eight chains
set -euo pipefail

database=${1:?usage: scripts/scan_shift.sh DATABASE [netlist, or the broken swapped or cut]}
variant=${2:-netlist}
out=${SCAN_OUT:-build/checks/kestrel_dbf/scan}
cells=${CHECK_CELLS:-build/checks/kestrel_dbf/cells/sg13g2_stdcell.v}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

# netlist and chain lengths from the database
SCAN_DB=$database SCAN_OUT=$out SCAN_SPARES=${SCAN_SPARES:-} openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $out/trace.log 2>&1 || {
    tail -20 $out/trace.log
    echo "scan-shift: FAIL, tracing $database"
    exit 1
}
grep "^scan-shift:" $out/trace.log
test -s $out/$variant.v
test -f $cells

# Verilator build. make signoff runs every release's own scripts side by side and bounds the builds
# that run at once by a pool of slots (BUILD_POOL, BUILD_SLOTS; scripts/slot.sh), since each takes up to
# 1.5 GB and its compiler more.
build_slot=()
[ -z "${BUILD_POOL:-}" ] || build_slot=(scripts/slot.sh "$BUILD_POOL" "${BUILD_SLOTS:-2}")
"${build_slot[@]}" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module scan_shift_tb \
    --Mdir $out/obj_$variant -o sim tests/scan/scan_shift_tb.sv $out/$variant.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells \
    > $out/build_$variant.log 2>&1 || {
    tail -20 $out/build_$variant.log
    echo "scan-shift: FAIL, building the simulation of $variant.v"
    exit 1
}

# shift with random flop contents at the start
lengths=$(awk '{ printf "+length%s=%s +invert%s=%s ", $1, $2, $1, $3 }' $out/chains.txt)
$out/obj_$variant/sim $lengths +verilator+rand+reset+2 +verilator+seed+11 > $out/sim_$variant.log 2>&1 || true
grep "^chain\|^SCAN" $out/sim_$variant.log | head -40
if ! grep -q "^SCAN PASS" $out/sim_$variant.log; then
    echo "scan-shift: FAIL on $variant.v from $database"
    exit 1
fi
echo "scan-shift: PASS on $variant.v from $database"
