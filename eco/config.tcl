# Flow settings for release 1.1, the patched copy of the sources
source flow/config.tcl

set build_dir build/kestrel_dbf_eco1
set design_json $build_dir/src/design.json
