#!/bin/bash
# Idle against full-load standard-cell power, from the testbench's idle and workload runs on a netlist
set -euo pipefail

database=${1:?usage: scripts/idle_power.sh DATABASE [typical SPEF, else estimated from placement]}
spef=${2:-}
out=${POWER_OUT:-build/checks/kestrel_dbf/power}
cells=${CHECK_CELLS:-build/checks/kestrel_dbf/cells/sg13g2_stdcell.v}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
test -f $database
test -f $cells

# netlist
echo "read_db $database
write_verilog $out/netlist.v" > $out/netlist.tcl
openroad -no_init -no_splash -exit $out/netlist.tcl > $out/netlist.log 2>&1 || {
    tail -20 $out/netlist.log
    echo "idle-power: FAIL, no netlist from $database"
    exit 1
}

# bench and dump module on the netlist
# The bench of the design that the database was built from, which for an ECO is its patched copy
design_json=${DESIGN_JSON:-design.json}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design_json)
includes=$(python3 -c 'import json, sys; print(" ".join("-I" + folder for folder in json.load(open(sys.argv[1]))["bench"]["inc"]))' $design_json)
# Every signal is kept public. The optimized build of this netlist stalled at the first APB access
# until the testbench's APB copies of run 05, and this build was kept as it was measured before.
# make signoff bounds the Verilator builds that run at once (BUILD_POOL, BUILD_SLOTS; scripts/scan_shift.sh).
build_slot=()
[ -z "${BUILD_POOL:-}" ] || build_slot=(scripts/slot.sh "$BUILD_POOL" "${BUILD_SLOTS:-2}")
"${build_slot[@]}" verilator --binary --timing --trace --trace-underscore --public-flat-rw -j 4 --output-groups 4 \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DFUNCTIONAL \
    --timescale 1ns/1ps $includes --Mdir $out/obj -o sim $bench scripts/idle_power.sv $out/netlist.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells \
    > $out/build.log 2>&1 || {
    tail -20 $out/build.log
    echo "idle-power: FAIL, building the bench on the netlist"
    exit 1
}

# Each run goes twice: once whole for its window and its verdict, then again up to the window's end with
# the dump on. The bench is deterministic for a given seed, so both runs see the same window.
for run in idle workload; do
    $out/obj/sim +test=$run > $out/$run.log 2>&1 || true
    if ! grep -q "^BENCH PASS" $out/$run.log; then
        grep "BENCH FAIL" $out/$run.log | head -5 || true
        echo "idle-power: FAIL, the bench's $run run does not pass on the netlist"
        exit 1
    fi
    from=$(awk -v key=${run}_start_ns '$1 == "FIGURE" && $2 == key { print $3 }' $out/$run.log)
    to=$(awk -v key=${run}_end_ns '$1 == "FIGURE" && $2 == key { print $3 }' $out/$run.log)
    if [ -z "$from" ] || [ -z "$to" ]; then
        echo "idle-power: FAIL, the $run run prints no ${run}_start_ns and ${run}_end_ns"
        exit 1
    fi
    echo "idle-power: $run window $from ns to $to ns"
    $out/obj/sim +test=$run +dump_file=$out/$run.vcd +dump_from_ns=$from +dump_to_ns=$to \
        > $out/${run}_dump.log 2>&1 || true
    grep -q "^DUMP" $out/${run}_dump.log || {
        tail -5 $out/${run}_dump.log
        echo "idle-power: FAIL, no activity dump of the $run window"
        exit 1
    }
done

# power at the typical corner
POWER_DB=$database POWER_SPEF=$spef POWER_IDLE_VCD=$out/idle.vcd POWER_WORKLOAD_VCD=$out/workload.vcd \
    openroad -no_init -no_splash -exit scripts/idle_power.tcl 2>&1 | tee $out/power.log | grep "^idle-power"
exit ${PIPESTATUS[0]}
