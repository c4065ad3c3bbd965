set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_route.odb

# Extraction rewrites the detailed router's wires, and the next detailed_route
# on such a database stopped with DRT-1010 (non-orthogonal wire) on 80 nets.
# It therefore runs in a session that writes no database.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/6_eco_routed_$corner.spef
}
