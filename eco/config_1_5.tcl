# Flow settings for release 1.5: release 1.4's patched sources with the APB read data left without
# reset, made in metal alone on release 1.4's final database
source eco/config_1_4.tcl

set build_dir build/kestrel_dbf_eco5
set design_json $build_dir/src/design.json
set start_db build/kestrel_dbf_eco4/final/final.odb

# metal-only fix (doc/release.rst, section Release 1.5)
# The read data and error registers, whose reset pins go from the core reset to tie-high nets
set read_data_registers {{u_apb_if.core_rdata\\\[*\\\]$_DFFE_PN0P_} {u_apb_if.core_error$_DFFE_PN0P_}}
set read_data_register_count 21
