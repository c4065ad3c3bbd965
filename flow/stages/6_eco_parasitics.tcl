set build_dir $::env(BUILD_DIR)

source [file dirname [info script]]/net_names.tcl

read_db $build_dir/$::env(PARASITICS_INPUT).odb
# The sessions that read these files rename the same nets before they do.
rename_instance_named_nets

# Extraction rewrites the detailed router's wires, and the next detailed_route
# on such a database stopped with DRT-1010 (non-orthogonal wire) on 80 nets.
# It therefore runs in a session that writes no database.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/$::env(PARASITICS_OUTPUT)_$corner.spef
}
