# Wire parasitics for the estimates ahead of extraction
source $platform_dir/setRC.tcl

# The platform gives Metal5 half the capacitance that extraction finds (0.086 against 0.163 fF/um), so
# each routing layer takes the capacitance fitted to the extracted layout of run 04, scaled toward the
# corners as in the extraction.
foreach corner $corners {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale($corner)}] \
            -corner $corner
    }
    set_wire_rc -clock -layers $clock_layers -corner $corner
}
