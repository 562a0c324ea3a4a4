# Flow settings for release 1.3: release 1.2's final database with fill added to its GDS
source eco/config_1_2.tcl

set build_dir build/kestrel_dbf_eco3
set start_db build/kestrel_dbf_eco2/final/final.odb

# fill (doc/floorplan.rst, section Fill)
# Nets on a path with less setup slack than this at slow, and every clock net, are kept clear of fill.
set fill_guard_slack 0.6
set fill_guard_clock 0
set start_spef build/kestrel_dbf_eco2/views/kestrel_dbf_slow.spef
