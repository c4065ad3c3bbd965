# Follows a clock pin back through buffers, inverters and clock gates, and
# returns the first net that none of them drives with the number of inversions
# on the way (0 or 1). Two flops with the same root and parity are in one
# domain in every mode.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inversions [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?inv_} $cell]} {
      incr inversions
      set input A
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $cell]} {
      set input A
    } elseif {[regexp {__s?dlclkp_} $cell]} {
      set input CLK
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return "[$net getName]/[expr {$inversions % 2}]"
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N GATE_N GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_|__dlygate|__dlymetal} [[$inst getMaster] getName]]
}

# the driver of a net, looking through buffers
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
