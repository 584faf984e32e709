set map_file [lindex $argv 0]
set longest_allowed 800
set balance_allowed 1.05
set partition_chains 13
set group_a_chains 6
set top_chains 5
set chain_counts [dict create mbd_part $partition_chains mbd_top [expr {8 * $partition_chains + $top_chains}]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

if {$map_file eq "" || ![file readable $map_file]} {
  puts "FAIL check_chains: no chain map '$map_file'"
  exit 1
}

# READ THE MAP
set design ""
set chains {}
set elements [dict create]
set file [open $map_file]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    design {
      lassign $fields - design - scan_registers - chained
    }
    chain {
      lappend chains [lrange $fields 1 end]
    }
    register - lockup - partition {
      dict lappend elements [lindex $fields 1] $fields
    }
  }
}
close $file
if {$design eq "" || ![llength $chains]} {
  puts "FAIL check_chains: $map_file holds no design line or no chains"
  exit 1
}
puts "check_chains: $design, [llength $chains] chains"

# CHAIN COUNT
if {![dict exists $chain_counts $design]} {
  fail "no chain count known for design $design"
} elseif {[llength $chains] != [dict get $chain_counts $design]} {
  fail "[llength $chains] chains, not [dict get $chain_counts $design]"
} else {
  pass "[llength $chains] chains"
}

# REGISTERS ON CHAINS
if {$chained != $scan_registers} {
  fail "[expr {$scan_registers - $chained}] of $scan_registers scan registers on no chain"
} else {
  pass "all $scan_registers scan registers of $design on a chain"
}

# LENGTHS
set lengths {}
set longest_chain 0
foreach row $chains {
  lassign $row chain scan_in scan_out length lockups inverting group clock last sync
  puts [format "     chain %3d  %-13s %-14s %4d registers  %d lockups  %-4s %s" $chain $scan_in $scan_out $length $lockups $group $clock]
  if {$scan_out ne "scan_out\[$chain\]"} {
    fail "chain $chain from $scan_in ends on '$scan_out'"
  }
  lappend lengths $length
  if {$length > [lindex $lengths $longest_chain]} {
    set longest_chain [expr {[llength $lengths] - 1}]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $longest_allowed} {
  fail "longest chain $longest registers (chain [lindex $chains $longest_chain 0]), over $longest_allowed"
} else {
  pass "longest chain $longest registers (chain [lindex $chains $longest_chain 0]), at most $longest_allowed"
}
if {$shortest == 0 || $longest > $balance_allowed * $shortest} {
  fail [format "chains from %d to %d registers, %.1f%% apart, over 5%%" $shortest $longest \
    [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]
} else {
  pass [format "chains from %d to %d registers, %.1f%% apart" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

# CHAIN ENDS
set sync_ends 0
foreach row $chains {
  lassign $row chain - - - - - - - last sync
  if {$sync} {
    fail "chain $chain ends on a synchronizer's first stage, $last"
    incr sync_ends
  }
}
if {!$sync_ends} {
  pass "no chain ends on a synchronizer's first stage"
}

# PHASES
# Partition: scan_in[5:0] on scan_clk_a (group A), [12:6] on scan_clk_b (group B). Top: u_partK's group A
# on phase K mod 2 and group B on phase 2 + K mod 2, the top's own chains on scan_clk_p0.
set wrong_phase 0
foreach row $chains {
  lassign $row chain - - - - - group clock
  if {[string match *,* $clock]} {
    fail "chain $chain shifts on several clocks: $clock"
    incr wrong_phase
    continue
  }
  set through [lsearch -inline -index 0 [dict get $elements $chain] partition]
  if {$through ne ""} {
    lassign $through - - - instance - inner
    set number [string range $instance 6 end]
    set expected [expr {$group eq "A" ? "scan_clk_p[expr {$number % 2}]" : "scan_clk_p[expr {2 + $number % 2}]"}]
    if {$chain != $partition_chains * $number + $inner} {
      fail "chain $chain passes $instance chain $inner, not [expr {$chain % $partition_chains}]"
      incr wrong_phase
    }
    if {$group ne ($inner < $group_a_chains ? "A" : "B")} {
      fail "chain $chain passes $instance chain $inner of group $group"
      incr wrong_phase
    }
  } elseif {$group eq "top"} {
    set expected scan_clk_p0
  } else {
    set expected [expr {$chain < $group_a_chains ? "scan_clk_a" : "scan_clk_b"}]
  }
  if {$clock ne $expected} {
    fail "chain $chain (group $group) shifts on $clock, not $expected"
    incr wrong_phase
  }
}
if {!$wrong_phase} {
  pass "every chain on its own group's phase"
}

# LOCKUP LATCHES
# Where a chain moves to another clock tree, a lockup latch clocked by the launching tree sits between.
set missing 0
set lockups 0
dict for {chain rows} $elements {
  set previous_root ""
  set latch_root ""
  foreach row $rows {
    lassign $row kind - - instance clock root
    switch $kind {
      lockup {
        set latch_root $root
        incr lockups
      }
      register {
        if {$previous_root ne "" && $root ne $previous_root && $latch_root ne $previous_root} {
          fail "chain $chain changes from $previous_root to $root at $instance without a lockup latch on $previous_root"
          incr missing
        }
        set previous_root $root
        set latch_root ""
      }
      partition {
        set previous_root ""
        set latch_root ""
      }
    }
  }
}
if {!$missing} {
  pass "$lockups lockup latches, one at every change of clock tree inside a chain"
}

if {$failures} {
  puts "check_chains: FAIL, $failures targets missed in $map_file"
  exit 1
}
puts "check_chains: PASS, $design"
