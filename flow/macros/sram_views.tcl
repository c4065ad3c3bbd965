set macro sky130_sram_2kbyte_1rw1r_32x512_8
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set target [lindex $argv 0]
file mkdir $target

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# abstract with gate area on every input
set lines {}
set inputs 0
foreach line [split [read_file $source/lef/$macro.lef] \n] {
  lappend lines $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend lines "      ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$inputs != 59} {
  error "$macro.lef: expected 59 input pins, found $inputs"
}
write_file $target/$macro.lef [join $lines \n]

# timing view without the pin slew limit
set lines {}
set limits 0
foreach line [split [read_file $source/lib/${macro}_TT_1p8V_25C.lib] \n] {
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    incr limits
    continue
  }
  lappend lines $line
}
if {$limits != 3} {
  error "${macro}_TT_1p8V_25C.lib: expected the 0.04 ns limit on addr0, wmask0 and addr1, found $limits"
}
write_file $target/$macro.lib [join $lines \n]

puts "$macro: $inputs input pins with gate area, $limits pin slew limits removed"
