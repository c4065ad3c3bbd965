set build_dir $::env(BUILD_DIR)

source [file dirname [info script]]/net_names.tcl

# Extraction of an ECO database at the slow, typical and fast corners, for
# the second repair round (6_eco2_timing.tcl), which repairs hold at the
# typical corner as well. 6_eco_parasitics.tcl does the same at the slow
# and fast corners for the first round; the two are to be merged when the
# first round is next rebuilt.
read_db $build_dir/$::env(PARASITICS_INPUT).odb
rename_instance_named_nets

# As in 6_eco_parasitics.tcl, the session writes no database: extraction
# rewrites the detailed router's wires (DRT-1010 in a later routing).
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/$::env(PARASITICS_OUTPUT)_$corner.spef
}
