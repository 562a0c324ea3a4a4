# Release 1.5 (the APB read data and error without reset), on release 1.4's final database
include = ["signoff/kestrel_dbf.limits.toml", "signoff/kestrel_dbf.power.toml"]
name = "kestrel_dbf_eco5"
design = "build/kestrel_dbf_eco5/src/design.json"

# Release 1.5's RTL and synthesis netlist: equivalence proves the patch.
[files]
synth = "build/kestrel_dbf_eco5/synth/synth.v"
odb = "build/kestrel_dbf_eco5/final/final.odb"
gds = "build/kestrel_dbf_eco5/final/final.gds"

# The fix moves 21 reset pins from the core reset to tie-high nets, on release 1.4's final database: no
# cell moves, every base layer stays, and the clock tree is release 1.4's. Its wires and vias lie on
# Metal1 to Metal5 and Via1 to Via4, and the fill that it makes again on Metal1 to TopMetal1, so
# TopVia1 is held.
[frozen]
start = "build/kestrel_dbf_eco4/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1"]
reason = "release 1.5 takes the core reset off the APB read data and error registers in metal alone, by joining their reset pins to tie-high nets"

# Derived from the stage's lists (changed_nets.txt), as run on release 1.4's database: no cell is added,
# removed, resized or moved. The rerouted nets are the 20 that the stage changes (7 nets of the core
# reset's tree that give up the 21 reset pins, one of them all 8 of its loads, 11 tie-high nets that
# take them and 2 held nets that the router moved in its second round), and one for the fill.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL holds scan_out low until then"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
    "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB3 keeps its full width at the port, but the address is word-aligned (bits 1 and 0 are ignored) and no register has a bit above 19, so these inputs drive nothing"

[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
    "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a bit above 19 and reserved bits read as zero, so the top twelve bits of the APB read data are tied low"

# clock-domain crossings, all in the APB bridge and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.request"]
reason = "four-phase request from the pclk front end, taken into clk_core by the dbf_sync two-flop synchronizer u_apb_if.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.ack_flag"]
reason = "four-phase acknowledge from the core, taken into pclk by the dbf_sync two-flop synchronizer u_apb_if.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.held_address", "u_apb_if.held_wdata", "u_apb_if.held_write"]
reason = "held address, data and direction load only while no request is open and stay still until the acknowledge returns, so clk_core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.core_rdata", "u_apb_if.core_error"]
reason = "read data and error are loaded by the core before it raises the acknowledge and held while it is high, with no reset, so pclk takes them only on the synchronized acknowledge, also when a core reset comes while that acknowledge is on its way"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asynchronous core reset, released through the dbf_reset_sync two-flop reset synchronizer u_core_reset on clk_core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_apb_if.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset level is sampled on pclk by the dbf_sync two-flop synchronizer u_apb_if.u_core_reset_sync, so that the front end ends open transfers while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asynchronous APB reset, released through the dbf_reset_sync two-flop reset synchronizer u_apb_reset on pclk"

# The bank clock gate's enable with the synchronized request and the captured access joined by AND:
# the bank clock then stays closed in the cycle that executes a write whose request presetn has
# already dropped, and the write is lost. test=resets cuts writes with presetn on both sides of the
# clk_core edge at which the core sees the request.
[[fault]]
patch = "tests/cases/core_busy_and.patch"
build = "make eco5-src"
fails = "bench:run/test=resets"
