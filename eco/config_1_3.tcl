# Flow settings for release 1.3: release 1.2's final database with fill added to its GDS
source eco/config_1_2.tcl

set build_dir build/kestrel_dbf_eco3
set start_db build/kestrel_dbf_eco2/final/final.odb

# fill (doc/floorplan.rst, section Fill)
# Nets on a path with less setup slack at slow than the first bound get the near guard and those under
# the second the wide one (eco/fill.py gives their distances). Clock nets get none.
set fill_guard_slack {0.5 0.8}
set fill_guard_clock 0
# Nets between a port and its register routed this long (um) or longer get the wide guard on their wires
# on Metal4 and above (eco/fill_guard_ports.py).
set fill_guard_port_length 200
set start_spef build/kestrel_dbf_eco2/views/kestrel_dbf_slow.spef
