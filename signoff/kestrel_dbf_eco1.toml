# Release 1.1, symmetric saturation, as a functional ECO on the release 1.0 layout
include = ["signoff/kestrel_dbf.limits.toml", "signoff/kestrel_dbf.power.toml"]
name = "kestrel_dbf_eco1"
design = "build/kestrel_dbf_eco1/src/design.json"

[files]
synth = "build/kestrel_dbf_eco1/synth/synth.v"
odb = "build/kestrel_dbf_eco1/final/final.odb"
gds = "build/kestrel_dbf_eco1/final/final.gds"

# The patch changes only the logic ahead of the east output register, so the release's pins, outline,
# clock tree and placement stay.
[frozen]
start = "build/kestrel_dbf/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The fill cells that the patch's 41 cells replace, as eco/release_1_1.tcl lists them in removed_cells.txt
except = ["FILLER_239_3492", "FILLER_239_3500", "FILLER_239_3508", "FILLER_241_3489", "FILLER_241_3497",
    "FILLER_241_3505", "FILLER_251_1417", "FILLER_251_1425", "FILLER_264_3534", "FILLER_264_3542",
    "FILLER_265_3555", "FILLER_266_3521", "FILLER_266_3529", "FILLER_266_3539", "FILLER_267_3530",
    "FILLER_267_3538", "FILLER_280_3506", "FILLER_280_3514", "FILLER_281_3502", "FILLER_281_3510",
    "FILLER_282_3510", "FILLER_283_3515", "FILLER_283_3523", "FILLER_284_3509", "FILLER_284_3517",
    "FILLER_284_3519", "FILLER_285_3516", "FILLER_285_3520", "FILLER_286_3514", "FILLER_286_3522",
    "FILLER_58_3561", "FILLER_58_3565", "FILLER_59_3561", "FILLER_61_3540", "FILLER_61_3548",
    "FILLER_61_3556", "FILLER_61_3560", "FILLER_66_3487", "FILLER_66_3495", "FILLER_68_3487",
    "FILLER_68_3495", "FILLER_68_3503", "FILLER_72_3553", "FILLER_73_3553", "FILLER_73_3557",
    "FILLER_76_3551", "FILLER_76_3559", "FILLER_78_3560", "FILLER_78_3568", "FILLER_79_3514",
    "FILLER_79_3522", "FILLER_79_3530", "FILLER_80_3512", "FILLER_81_3515"]
reason = "only fill gives way to the patch's cells: fill under a new cell is removed and the sites left beside it get new fill cells (eco1_fill_*); no logic cell is moved or removed"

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
reason = "read data and error are loaded by the core before it raises the acknowledge and held while it is high, so pclk takes them only on the synchronized acknowledge"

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
