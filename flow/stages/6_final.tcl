set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_final
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/6_eco_scan.odb
# the ECO renamed them already; a net added since would be renamed here
rename_instance_named_nets
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Filler only. Decap placed after routing can break spacing to the wires,
# so none is added here.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# final checks
check_placement -verbose
check_macros
check_supply
check_antennas -report_file $report_dir/antennas.txt
tee -file $report_dir/area.txt {report_design_area}

# The database and the DEF are written before extraction, which drops the
# detailed router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# parasitics
# Each corner is extracted with the PDK's OpenRCX rules for its RC extreme,
# max at the slow corner, min at the fast one and nominal at the typical
# one, which only the timing views use.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min typical nom} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

report_corner_timing $report_dir/timing.txt
tee -append -file $report_dir/timing.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clocks $report_dir/clocks.txt

# constraints of the three modes, next to the netlist and the parasitics
file mkdir $build_dir/6_final_sdc
foreach sdc [glob constraints/*.sdc] {
  file copy -force $sdc $build_dir/6_final_sdc/
}
