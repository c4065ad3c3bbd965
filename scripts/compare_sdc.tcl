set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)
set handoff $build_dir/views/cpi_$mode.sdc
set original $build_dir/sdc_check/cpi_$mode.original.sdc
set readback $build_dir/sdc_check/cpi_$mode.readback.sdc

foreach path [list $handoff $original] {
  if {![file isfile $path]} {
    puts "FAIL sdc $mode: $path does not exist"
    exit 1
  }
}

# The hand-off SDC is read alone, without the sign-off helpers, and written
# back. It must give the constraints that the mode's own SDC gave on the same
# database.
source flow/stages/corners.tcl
read_db $build_dir/6_final.odb
read_sdc $handoff
write_sdc -no_timestamp $readback

set differences {}
set handle [open $original]
set expected [split [read $handle] \n]
close $handle
set handle [open $readback]
set found [split [read $handle] \n]
close $handle
foreach line $expected {
  if {[lsearch -exact $found $line] < 0} {
    lappend differences "only in the mode's SDC: $line"
  }
}
foreach line $found {
  if {[lsearch -exact $expected $line] < 0} {
    lappend differences "only in the hand-off SDC: $line"
  }
}
if {[llength $expected] != [llength $found]} {
  lappend differences "[llength $expected] lines against [llength $found]"
}

if {[llength $differences] == 0} {
  puts "PASS sdc $mode: the hand-off SDC gives the same [llength $found] lines of write_sdc as constraints/cpi_$mode.sdc"
  exit 0
}
puts "FAIL sdc $mode: [llength $differences] differences in write_sdc"
foreach difference [lrange $differences 0 19] {
  puts "    $difference"
}
exit 1
