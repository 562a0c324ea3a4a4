# The macro's LEF abstract as a chip's antenna check reads it: one instance in tests/cases/lef_antenna_top.def,
# a 400.4 um and a 20.4 um Metal3 net into two of its inputs, and OpenROAD's check_antennas on each net.
# LEF_MACRO is the abstract. Prints the violating nets; the make target judges them.
source $::env(FLOW_CONFIG)
if {![file exists $::env(LEF_MACRO)]} {
    puts "lef-antenna-top: FAIL, no file $::env(LEF_MACRO)"
    exit 1
}
read_lef $tech_lef
read_lef $::env(LEF_MACRO)
read_def tests/cases/lef_antenna_top.def
set violating {}
foreach name {long_in short_in} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        puts "lef-antenna-top: FAIL, no net $name"
        exit 1
    }
    check_antennas -net $name -verbose
    if {[ant::antenna_violation_count] > 0} { lappend violating $name }
}
puts "lef-antenna-top: [llength $violating] violating nets: [join $violating { }]"
