# Flow settings for release 1.4: release 1.1's patched sources with the saturation flags on top, made
# in metal alone on release 1.3's final database
source eco/config_1_3.tcl

set build_dir build/kestrel_dbf_eco4
set design_json $build_dir/src/design.json
set start_db build/kestrel_dbf_eco3/final/final.odb

# metal-only fix (doc/release.rst, section Release 1.4)
# Liberty's fanout limit binds every net that the fix joins. A clip term runs through spare repeaters
# where it would otherwise run farther than the repeater reach (um), which keeps each wire under the
# antenna ratio at a spare gate's input.
set max_fanout 8
set repeater_reach 300.0
# the free-running core clock's register leaves beside the APB registers
set free_clock_leaves {clknet_1_0__leaf_clk_core_free_region_5_215328_regs clknet_1_1__leaf_clk_core_free_region_5_215328_regs}
# SRAM input nets over the antenna ratio of the stricter deck (doc/integration.rst, section Antennas)
set antenna_nets {net11202 net15928 net15973}
# The router's antenna check leaves out an SRAM pin's own metal, up to a third of the ratio, and its global
# route reads shorter than the detailed one, so the patch's jumpers go in against half the ratio.
set patch_antenna_margin 50
set patch_route_iterations 10
# The fix's nets are routed globally on Metal4 and Metal5 only, and reach lower layers at their pins.
set patch_route_layers {Metal4 Metal5}
