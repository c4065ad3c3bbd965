set scan_twins {
  dfxtp sdfxtp  dfrtp sdfrtp  dfstp sdfstp  dfrtn sdfrtn
  dfxbp sdfxbp  dfrbp sdfrbp  dfsbp sdfsbp  dfbbn sdfbbn
  dfbbp sdfbbp  edfxtp sedfxtp  edfxbp sedfxbp
}

# The clock controllers stay out of the chains, because their flops decide
# which clock every chain sees.
set scan_excluded {^u_(smp|sys|test)_clock/}

set db [ord::get_db]
set block [ord::get_db_block]
set replaced 0
set excluded 0

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)(_\d+)$} $cell -> prefix function drive]} {
    continue
  }
  if {![dict exists $scan_twins $function]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $scan_excluded $name]} {
    incr excluded
    continue
  }

  set twin [$db findMaster $prefix[dict get $scan_twins $function]$drive]
  if {$twin eq "NULL"} {
    utl::error FLW 301 "no scan twin for $cell ($name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr replaced
}

utl::info FLW 302 "$replaced flops replaced by scan flops, $excluded in the clock controllers left alone"
