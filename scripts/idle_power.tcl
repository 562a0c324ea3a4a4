# Idle standard-cell power as a share of full load, at the typical corner
set ::env(FLOW_CONFIG) [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
source $::env(FLOW_CONFIG)
set limit [expr {[info exists ::env(POWER_LIMIT_PCT)] ? $::env(POWER_LIMIT_PCT) : 15.0}]
set scope kestrel_dbf_tb/dut

foreach name {POWER_DB POWER_IDLE_VCD POWER_WORKLOAD_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "idle-power: FAIL, $name names no file"
        exit 1
    }
}
read_db $::env(POWER_DB)

# typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib }

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics $::env(POWER_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_sdc $func_sdc

# Only ports and cell pins are annotated from the dump, so the share is counted over them.
set cell_pins [llength [get_ports *]]
foreach inst [get_cells *] {
    incr cell_pins [llength [get_pins -of_objects $inst -filter "direction != internal"]]
}

# Power of one window in W: total, and standard cells alone. The SRAM macros are left out of the
# comparison, since their Liberty power does not follow MEN.
proc window_power {name file} {
    global scope cell_pins
    sta::redirect_string_begin
    read_vcd -scope $scope $file
    set text [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
        puts "idle-power: FAIL, the $name dump was not read: $text"
        exit 1
    }
    set share [expr {100.0 * $annotated / $cell_pins}]
    puts [format "idle-power: %s activity on %d of %d pins (%.1f%%)" $name $annotated $cell_pins $share]
    if {$share < 90.0} {
        puts "idle-power: FAIL, the $name dump covers too few pins"
        exit 1
    }
    # internal, switching, leakage and total of the design, then of each group in report_power's order
    set power [sta::design_power [sta::cmd_scene]]
    foreach {group index} {total 3 sequential 7 combinational 11 clock 15 macro 19 pad 23} {
        set watts($group) [lindex $power $index]
    }
    set cells [expr {$watts(total) - $watts(macro) - $watts(pad)}]
    puts [format "idle-power: %s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
        $name [expr {$cells * 1e3}] [expr {$watts(sequential) * 1e3}] [expr {$watts(combinational) * 1e3}] \
        [expr {$watts(clock) * 1e3}] [expr {$watts(macro) * 1e3}]]
    return $cells
}

set idle [window_power idle $::env(POWER_IDLE_VCD)]
set workload [window_power workload $::env(POWER_WORKLOAD_VCD)]
if {$workload <= 0.0} {
    puts "idle-power: FAIL, no workload power"
    exit 1
}
set ratio [expr {100.0 * $idle / $workload}]
puts "idle-power: parasitics $parasitics"
puts [format "idle-power: idle standard-cell power is %.1f%% of full load, limit %.1f%%" $ratio $limit]
if {$ratio > $limit} {
    puts "idle-power: FAIL"
    exit 1
}
puts "idle-power: PASS"
