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
# A spare AND or OR gate of size 1 with its inputs joined serves as a repeater where no buffer lies on
# the way, or where a buffer would take a whole cluster out of the spares' reach. The stage estimates
# each hop's delay at slow from its driver and its wire, fitted to the flag paths of a first trial of
# the reach-aware choice on run 20's release 1.3 (24 hops of 97 to 289 um, timed with the views'
# parasitics): the wire took 0.11 to 0.29 fF/um of Manhattan distance, 0.2 on average; the buffers
# 0.16 to 0.31 ns and the gates 0.24 to 0.50 ns. Of the paths within the allowance of the fastest, the
# stage takes the one that leaves the fewest registers beyond the spares' reach. In that first trial,
# which took the hop of least cost at each step, with up to two gates a lane, lane 1 took seven hops,
# three of them gates, and its flag path fell to 0.27 ns of setup slack at slow.
set repeater_delay {buf {0.16 1.1} gate {0.18 5.0}}
set repeater_wire_cap 0.0002
set repeater_pin_cap 0.004
set repeater_delay_allowance 0.25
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
