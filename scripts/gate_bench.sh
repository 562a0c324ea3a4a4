#!/bin/bash
# Testbench runs on a gate-level netlist, built with every signal kept public
set -euo pipefail

netlist=${1:?usage: scripts/gate_bench.sh NETLIST [NAME]}
name=${2:-$(basename $netlist .v)}
out=build/checks/gate_bench/$name
cells=build/checks/cells/sg13g2_stdcell.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
test -s $netlist || { echo "gate-bench: FAIL, no netlist $netlist"; exit 1; }
test -s $cells || { echo "gate-bench: FAIL, no cell models $cells"; exit 1; }

# The sign-off's own netlist build failed every run on this design while the same netlist passes with
# --public-flat-rw, so this build keeps every signal public.
verilator --binary --timing -j 7 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
    --public-flat-rw --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module kestrel_dbf_tb \
    -Itb --Mdir $out/obj -o bench tb/kestrel_dbf_tb.sv $netlist \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells \
    > $out/build.log 2>&1 || {
    tail -20 $out/build.log
    echo "gate-bench: FAIL, building the bench on $netlist"
    exit 1
}

# every run of the bench, from random flop contents
failures=0
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
while read -r plusargs; do
    log=$out/run_$(echo $plusargs | tr -c 'a-z0-9\n' '_').log
    $out/obj/bench $plusargs +period_ns=8.33 +verilator+rand+reset+2 +verilator+seed+7 > $log 2>&1 || true
    if grep -q "^BENCH PASS" $log; then
        echo "gate-bench: pass $plusargs"
    else
        echo "gate-bench: FAIL $plusargs: $(grep -m1 'BENCH FAIL' $log || tail -1 $log)"
        failures=$((failures + 1))
    fi
done <<< "$runs"
if [ $failures -ne 0 ]; then
    echo "gate-bench: FAIL, $failures runs failed on $netlist"
    exit 1
fi
echo "gate-bench: PASS on $netlist"
