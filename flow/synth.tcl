# Synthesis of kestrel_dbf to sg13g2 cells at the slow corner
yosys -import
source $::env(FLOW_CONFIG)
package require json
set out $build_dir/synth
file mkdir $out

# sources and libraries
set project [json::json2dict [read [open $design_json]]]
set rtl_files [dict get $project files]
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
foreach lib $liberty(slow) { read_liberty -lib -overwrite $lib }
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# generic synthesis
# Registers stay out of the ROM read ports (-nordff), so that the sine and cosine output registers keep
# their RTL names and places and the netlist compares register by register with the RTL.
synth -top $design -flatten -booth -noabc -nordff -extra-map +/choices/kogge-stone.v
chformal -remove
yosys rename -wire
opt -purge

# register-level clock gates
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
# The gates open in scan shift, so their test pin goes to scan_en instead of the tie that clockgate leaves.
foreach gate [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
    connect -port [lindex [split $gate /] 1] SCE scan_en
}

# cell mapping
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty [lindex $liberty(slow) 0] {*}$dont_use_args
opt
setundef -zero
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $abc_script -liberty [lindex $liberty(slow) 0] {*}$dont_use_args -constr $constraint_file -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $out/check.rpt check -assert
tee -o $out/stat.rpt stat -liberty [lindex $liberty(slow) 0]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
