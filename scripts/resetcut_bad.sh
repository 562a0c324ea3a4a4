#!/bin/bash
# The bench's resetcut case on a copy of the sources with another APB bridge, which must fail there:
# resetcut_bad.sh SOURCES BRIDGE OUT
set -euo pipefail
sources=$1
bridge=$2
out=$3

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
case " $rtl " in
    *"/rtl/dbf_apb_if.v "*) ;;
    *) echo "resetcut-bad: FAIL, no dbf_apb_if.v in $sources/design.json"; exit 1 ;;
esac
rtl=$(for file in $rtl; do [ "$(basename "$file")" = dbf_apb_if.v ] && echo "$bridge" || echo "$file"; done)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module kestrel_dbf_tb -I"$sources/tb" --Mdir "$out/obj" -o sim "$sources/tb/kestrel_dbf_tb.sv" $rtl \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "resetcut-bad: FAIL, the bench did not build"; exit 1; }

"$out/obj/sim" +test=resetcut > "$out/sim.log" 2>&1 || true
grep "^collisions: .* failed$" "$out/sim.log" || true

# A run that ends without a verdict, or passes, fails here. So does a failure that is not a cut read
# ending without pslverr.
if ! grep -q "^BENCH FAIL" "$out/sim.log"; then
    echo "resetcut-bad: FAIL, the resetcut case did not fail with $bridge"
    exit 1
fi
if ! grep -q "^BENCH FAIL .*CTRL read .*pslverr 0, prdata 00000000" "$out/sim.log" \
    || ! grep -q "^BENCH FAIL .*unmapped read .*pslverr 0" "$out/sim.log"; then
    echo "resetcut-bad: FAIL, the resetcut case failed, but not on a cut read without pslverr"
    grep "^BENCH FAIL" "$out/sim.log" | head -5
    exit 1
fi
echo "resetcut-bad: the resetcut case fails with $bridge, as it must"
