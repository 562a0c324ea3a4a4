# Technology, cell and SRAM views for every OpenROAD stage
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
}
