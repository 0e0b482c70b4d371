# Clock leaf sizing, shared by the tree stage and the global-route stage

set leaf_sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

proc leaf_clock_pins {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] && [llength [leaf_clock_pins $inst]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Every leaf starts from the smallest size.
proc reset_clock_leaves {} {
  set smallest [[ord::get_db] findMaster [lindex $::leaf_sizes 0]]
  set reset 0
  foreach inst [clock_leaves] {
    if {[lsearch -exact $::leaf_sizes [[$inst getMaster] getName]] > 0} {
      $inst swapMaster $smallest
      incr reset
    }
  }
  return $reset
}

# A leaf whose clock pins see more than the limit (ps) takes the next size up.
proc size_clock_leaves {limit} {
  set resized 0
  foreach inst [clock_leaves] {
    set rank [lsearch -exact $::leaf_sizes [[$inst getMaster] getName]]
    if {$rank < 0 || $rank == [llength $::leaf_sizes] - 1} continue
    set slew 0.0
    set pins [leaf_clock_pins $inst]
    foreach iterm $pins {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $limit} continue
    set master [[ord::get_db] findMaster [lindex $::leaf_sizes [expr {$rank + 1}]]]
    $inst swapMaster $master
    incr resized
    puts [format "%s: %.1f ps at its %d clock pins, now %s" [$inst getName] $slew [llength $pins] [$master getName]]
  }
  return $resized
}

proc leaf_size_counts {} {
  set counts [dict create]
  foreach inst [clock_leaves] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}
