# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it (ODB-0045).
# Each flop is rebuilt under its own name with the same connections instead.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
  return $count
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The clock net that a group mux drives from a scan clock port: follow the port forward through
# single-output cells, breadth first, to the nearest net that reaches clock pins. scan_clk_a also feeds
# group B's scan clock select, whose group mux lies one cell further on.
proc scan_clock_net {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set clocked {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
          lappend clocked $net
          break
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $clocked] == 1} {
      return [lindex $clocked 0]
    }
    if {[llength $clocked] > 1} break
    set nets [lsort -unique $next]
  }
  error "scan: no single clock net found behind port $port"
}

# A register's clock unit: the register itself, or the topmost clock gate above it.
proc clock_unit {inst roots} {
  set pin [$inst findITerm CLK]
  set unit $inst
  while {1} {
    set net [$pin getNet]
    if {$net in $roots} { return [list $unit $pin] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_gate [$driver getInst]]} {
      error "scan: [$inst getName] is clocked by [$net getName], which is neither a group clock nor a clock gate"
    }
    set unit [$driver getInst]
    set pin [$unit findITerm CLK]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders registers in a snake of horizontal bands, alternating direction.
proc snake_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Orders a slice's registers so that those under one clock gate follow each other, which keeps the
# clock skew between neighbours on a chain, and so the hold buffers on it, small. Gated groups go in
# the snake order of their first register, then each group in its own snake order.
proc branch_order {items band roots} {
  set branches [dict create]
  foreach item [snake_order $items $band] {
    dict lappend branches [[lindex [clock_unit [lindex $item 0] $roots] 0] getName] $item
  }
  set ordered {}
  dict for {unit members} $branches {
    lappend ordered {*}$members
  }
  return $ordered
}

# Splits the registers into two phase groups by region, west and east, reconnects each clock unit to
# its group's clock, and stitches the number of chains that chains_per_group gives for each group by
# location. The boundary is set by register count, so that the mean chain lengths of the two groups
# differ by at most the tolerance. Consecutive registers on different clocks get a DLLx1 lockup latch,
# clocked by the launching register's clock. Returns the chain map.
proc stitch_scan_chains {group_ports chains_per_group tolerance map_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set roots {}
  foreach port $group_ports {
    lappend roots [scan_clock_net $port]
  }

  # clock units and their registers
  set units [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_unit $inst $roots] unit pin
    set key [$unit getName]
    if {![dict exists $units $key]} {
      dict set units $key [dict create pin $pin registers {} x 0]
    }
    dict with units $key {
      lappend registers $inst
    }
  }
  set total 0
  set order {}
  dict for {key unit} $units {
    set sum 0
    foreach inst [dict get $unit registers] {
      incr sum [lindex [inst_center $inst] 0]
    }
    set size [llength [dict get $unit registers]]
    lappend order [list $key [expr {$sum / $size}] $size]
    incr total $size
  }
  set order [lsort -integer -index 1 $order]

  # group boundary by register count
  # Clock units join the west group from the west until it holds its share of the chains' registers. The
  # gated units of a record slot or a table entry are spread along the strip, so their centres fall near
  # the middle, and a plain cut in x missed the share by up to 100 registers. A unit that would carry the
  # west group past its share goes east instead, and the single registers that follow fill the gap.
  lassign $chains_per_group west_chains east_chains
  set chains [expr {$west_chains + $east_chains}]
  set west {}
  set east {}
  set west_count 0
  foreach entry $order {
    set size [lindex $entry 2]
    if {$chains * ($west_count + $size) <= $west_chains * $total} {
      lappend west $entry
      incr west_count $size
    } else {
      lappend east $entry
    }
  }
  set west_length [expr {double($west_count) / $west_chains}]
  set east_length [expr {double($total - $west_count) / $east_chains}]
  set imbalance [expr {abs($west_length - $east_length) / min($west_length, $east_length)}]
  if {$imbalance > $tolerance} {
    error "scan: mean chain lengths [format %.1f $west_length] (west) and [format %.1f $east_length] (east) differ by [format %.1f [expr {100 * $imbalance}]]%"
  }
  set boundary [expr {[lindex [lindex $west end] 1] / double($dbu)}]

  # clocks by group
  set groups {}
  foreach side [list $west $east] root $roots {
    set members {}
    foreach entry $side {
      set unit [dict get $units [lindex $entry 0]]
      set pin [dict get $unit pin]
      if {[$pin getNet] ne $root} {
        $pin disconnect
        $pin connect $root
      }
      foreach inst [dict get $unit registers] {
        lappend members [list $inst {*}[inst_center $inst]]
      }
    }
    lappend groups $members
  }

  # chains: equal slices from west to east, each a snake
  set map {}
  set chain 0
  set band [expr {int(5.4 * $dbu)}]
  foreach members $groups root $roots port $group_ports slices $chains_per_group {
    set members [lsort -integer -index 1 $members]
    set size [llength $members]
    for {set slice 0} {$slice < $slices} {incr slice} {
      set first [expr {$slice * $size / $slices}]
      set last [expr {($slice + 1) * $size / $slices - 1}]
      set elements [branch_order [lrange $members $first $last] $band $roots]
      set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set previous_clock ""
      set position 0
      foreach element $elements {
        lassign $element inst x y
        set clock [lindex [clock_unit $inst $roots] 0]
        set clock_root [[[lindex [clock_unit $inst $roots] 1] getNet] getName]
        if {$previous_clock ne "" && $clock_root ne $previous_clock} {
          set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${chain}_$position"]
          [$latch findITerm CLK] connect [$block findNet $previous_clock]
          [$latch findITerm D] connect $input
          set input [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
          [$latch findITerm Q] connect $input
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          lappend map [list $chain $port $position [$latch getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        [$inst findITerm SI] connect $input
        set input [[$inst findITerm QN] getNet]
        if {$input eq "NULL"} {
          set input [odb::dbNet_create $block "scan_[$inst getName]_qn"]
          [$inst findITerm QN] connect $input
        }
        lappend map [list $chain $port $position [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set previous_clock $clock_root
        incr position
      }

      # The RTL ties scan_out low: the tie goes and the port joins the chain's last output.
      set output [$block findBTerm "scan_out\[$chain\]"]
      set old [$output getNet]
      $output disconnect
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      $output connect $input
      incr chain
    }
  }

  set file [open $map_file w]
  puts $file "# Generated by flow/lib/scan.tcl from the placed database; do not edit."
  puts $file "# boundary_x_um [format %.3f $boundary]"
  puts $file "chain\tclock_port\tposition\tinstance\tx_um\ty_um"
  foreach row $map {
    puts $file [join $row "\t"]
  }
  close $file
  puts "scan: $chain chains, $total registers, groups of $west_count and [expr {$total - $west_count}] split at x = [format %.2f $boundary] um,\
    mean chains [format %.1f $west_length] and [format %.1f $east_length], [format %.2f [expr {100 * $imbalance}]]% apart"
  return $map
}
