# Release 1.1 (symmetric saturation, BIST_EN held through the first edge of a core reset), as a
# functional ECO on the release 1.0 layout
include = ["signoff/kestrel_dbf.limits.toml", "signoff/kestrel_dbf.power.toml"]
name = "kestrel_dbf_eco1"
design = "build/kestrel_dbf_eco1/src/design.json"

[files]
synth = "build/kestrel_dbf_eco1/synth/synth.v"
odb = "build/kestrel_dbf_eco1/final/final.odb"
gds = "build/kestrel_dbf_eco1/final/final.gds"

# The patch adds logic ahead of eight east output registers and a tie on one register's reset pin, so
# the release's pins, outline, clock tree and placement stay. Fill gives way to the new cells and is not
# counted here.
[frozen]
start = "build/kestrel_dbf/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# What the patch needs: per saturation cone two nor4, a nor2, an and4 and an or2, and one tie cell on
# u_bist_if.enable_2's reset pin (41 cells), with no cell removed, resized or moved. The nets with new or
# changed pins are the eleven D nets and the old bit 0 net of each cone, its five new nets, the tie's
# net and the old reset net (138). The detailed router also reroutes neighbouring nets to clear its own
# markers, 26 of them in the first run of this patch, so the bound on rerouted nets is 164.
[[goal]]
figure = "cells_added"
max = 41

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
max = 164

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
reason = "read data and error are loaded by the core before it raises the acknowledge, and pclk takes them only on the synchronized acknowledge. A core reset clears them, also while that acknowledge is on its way to pclk, and the transfer then ends without pslverr and with zero data. This RTL has that fault, which release 1.5 mends by taking the reset off both"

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
build = "make eco1-src"
fails = "bench:run/test=resets"
