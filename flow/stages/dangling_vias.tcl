# Dangling vias left by detailed routing
#
# In run eco-14 the ECO's detailed routing rerouted parts of twelve clock
# trunk nets and left vias behind where the old route had been: a via with
# nothing of its net on one of its layers (or on both), sometimes with a
# path of a single point on that layer, which has no extent in the
# database's shapes, the DEF or the GDS. Each floating via is a piece of
# its own (an open net for the routing and LVS checks, partial
# parasitics), and every such pad breaks the minimum area of met3 or met4:
# 23 spots on those twelve nets. remove_dangling_vias takes those vias out
# of the wires and leaves every other shape as it was.
#
# A via is taken out when, on one of its layers or both, its pad touches
# no other shape of the net (a segment or another via's pad; a path of a
# single point does not count) and no pin of the net. A removed via carries
# no connection, so no net is opened by it. The search repeats until no via
# is taken out, since a removed via can leave the one under it dangling.
# Paths of a single point that then touch nothing are dropped as well.
# A net whose wire uses an opcode that this script does not rewrite
# (junctions, shorts, virtual wires, block vias, terminals) is
# left as it is and counted.

namespace eval dangling_vias {}

# the rectangle of a wire segment between two points, with its extensions
proc dangling_vias::segment_box {x1 y1 e1 x2 y2 e2 half_width} {
  if {$y1 == $y2 && $x1 != $x2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    return [list [expr {$x1 - $e1}] [expr {$y1 - $half_width}] [expr {$x2 + $e2}] [expr {$y1 + $half_width}]]
  }
  if {$y1 > $y2} {
    lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
  }
  return [list [expr {$x1 - max($half_width, 0)}] [expr {$y1 - $e1}] [expr {$x2 + $half_width}] [expr {$y2 + $e2}]]
}

proc dangling_vias::touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Decodes a wire into paths. Returns {} when an opcode outside the
# rewritten set is met.
proc dangling_vias::decode {wire} {
  # The decoder gives no rectangle in Tcl, so the rectangles are read from
  # the wire's raw opcodes (14: the first delta, each followed by three
  # operands, 11), in the order in which the decoder meets them.
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      if {$i + 3 >= $length} {
        return {}
      }
      set rect [list [$wire getData $i]]
      for {set j 1} {$j <= 3} {incr j} {
        if {([$wire getOpcode [expr {$i + $j}]] & 0x1f) != 11} {
          return {}
        }
        lappend rect [$wire getData [expr {$i + $j}]]
      }
      lappend rects $rect
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      dict set path rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict lappend path items [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict lappend path items [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict lappend path items [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {![llength $rects]} {
        return {}
      }
      dict lappend path items [list rect {*}[lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } else {
      return {}
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  if {[llength $rects]} {
    return {}
  }
  return $paths
}

# Shapes of one path: a list of {layer box is_via} (layer as dbTechLayer).
proc dangling_vias::path_shapes {path} {
  set layer [dict get $path layer]
  set rule [dict get $path rule]
  set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
  set half [expr {$width / 2}]
  set shapes {}
  set last {}
  foreach item [dict get $path items] {
    switch [lindex $item 0] {
      point - point_ext {
        set x [lindex $item 1]
        set y [lindex $item 2]
        set ext [expr {[lindex $item 0] eq "point_ext" ? [lindex $item 3] : $half}]
        if {[llength $last]} {
          lassign $last lx ly lext
          lappend shapes [list $layer [segment_box $lx $ly $lext $x $y $ext $half] 0]
        } else {
          # a path of one point is a patch of its extension's size
          lappend shapes [list $layer [list [expr {$x - max($ext, $half)}] [expr {$y - max($ext, $half)}] [expr {$x + max($ext, $half)}] [expr {$y + max($ext, $half)}]] 0]
        }
        set last [list $x $y $ext]
      }
      rect {
        lassign $last x y
        lassign [lrange $item 1 end] dx1 dy1 dx2 dy2
        lappend shapes [list $layer [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]] 0]
      }
      via {
        set via [lindex $item 1]
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] ne "ROUTING"} {
            continue
          }
          lappend shapes [list $box_layer [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] 1]
          set layer $box_layer
        }
        set rule NULL
        set half [expr {[$layer getWidth] / 2}]
      }
    }
  }
  return $shapes
}

proc dangling_vias::encode {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    if {[dict get $path rule] ne "NULL"} {
      $encoder newPath [dict get $path layer] [dict get $path type] [dict get $path rule]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type]
    }
    foreach item [dict get $path items] {
      switch [lindex $item 0] {
        point {$encoder addPoint [lindex $item 1] [lindex $item 2]}
        point_ext {$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]}
        via {$encoder addTechVia [lindex $item 1]}
        rect {$encoder addRect {*}[lrange $item 1 end]}
      }
    }
  }
  $encoder end
}

# shapes of a path with their kind: {index layer box kind} where kind is
# segment, via or point (a path of one point)
proc dangling_vias::net_shapes {paths} {
  set shapes {}
  set index 0
  foreach path $paths {
    set items [dict get $path items]
    set kind [expr {[llength $items] == 1 ? "point" : "segment"}]
    foreach shape [dangling_vias::path_shapes $path] {
      lassign $shape layer box is_via
      lappend shapes [list $index $layer $box [expr {$is_via ? "via" : $kind}]]
    }
    incr index
  }
  return $shapes
}

# Removes the dangling vias of every routed signal and clock net. Writes one
# line per removed via to the report and returns a list: vias removed, nets
# changed (their names), nets not examined.
proc remove_dangling_vias {block report} {
  set channel [open $report w]
  set removed 0
  set changed {}
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [dangling_vias::decode $wire]
    if {![llength $paths]} {
      incr skipped
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set drop {}
    while 1 {
      set shapes {}
      foreach shape [dangling_vias::net_shapes $paths] {
        if {[lindex $shape 0] ni $drop} {
          lappend shapes $shape
        }
      }
      set found {}
      set index 0
      foreach path $paths {
        set items [dict get $path items]
        if {$index in $drop || [llength $items] != 2 || [lindex $items 1 0] ne "via"} {
          incr index
          continue
        }
        foreach own [dangling_vias::path_shapes $path] {
          lassign $own own_layer own_box is_via
          if {!$is_via} {
            continue
          }
          set touched 0
          foreach other $shapes {
            lassign $other other_index other_layer other_box kind
            if {$other_index != $index && $kind ne "point" && $other_layer eq $own_layer && [dangling_vias::touch $own_box $other_box]} {
              set touched 1
              break
            }
          }
          if {!$touched} {
            foreach pin $pins {
              if {[dangling_vias::touch $own_box $pin]} {
                set touched 1
                break
              }
            }
          }
          if {!$touched} {
            lappend found $index
            set point [lindex $items 0]
            puts $channel [format "removed %s %s at %.3f %.3f um, nothing on %s" [$net getName] \
              [[lindex $items 1 1] getName] [expr {[lindex $point 1] / 1000.0}] [expr {[lindex $point 2] / 1000.0}] [$own_layer getName]]
            break
          }
        }
        incr index
      }
      if {![llength $found]} {
        break
      }
      incr removed [llength $found]
      lappend drop {*}$found
    }
    if {![llength $drop]} {
      continue
    }
    # paths of one point that touch nothing once the vias are gone
    set shapes {}
    foreach shape [dangling_vias::net_shapes $paths] {
      if {[lindex $shape 0] ni $drop} {
        lappend shapes $shape
      }
    }
    foreach shape $shapes {
      lassign $shape index layer box kind
      if {$kind ne "point"} {
        continue
      }
      set touched 0
      foreach other $shapes {
        lassign $other other_index other_layer other_box other_kind
        if {$other_index != $index && $other_kind ne "point" && $other_layer eq $layer && [dangling_vias::touch $box $other_box]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        lappend drop $index
      }
    }
    set kept {}
    set index 0
    foreach path $paths {
      if {$index ni $drop} {
        lappend kept $path
      }
      incr index
    }
    dangling_vias::encode $wire $kept
    lappend changed [$net getName]
  }
  close $channel
  return [list $removed $changed $skipped]
}
