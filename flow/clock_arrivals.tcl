# Clock arrivals by scene, shared by the clock tree stage and the ECO stage

# The rising clock edge's arrival at a pin in each scene (corner, or mode and
# corner), in ps from the clock's edge, midway between early and late. Reads
# the path tags of OpenSTA; the caller brings the arrivals up to date first
# (update_clock_arrivals), since the path iterator does not.
proc rise_arrivals { pin clock } {
  set times [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
           && $name eq $clock } {
        dict lappend times $scene [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {scene values} $times {
    dict set arrivals $scene [expr { 1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
  }
  return $arrivals
}

proc update_clock_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Mean rising arrival at the clock pins of a clock's registers in each scene,
# memories left out, as a dict of scene and ps. Fails when no register or
# no scene is found, rather than return an empty mean.
proc register_means { clock } {
  set sums [dict create]
  set counts [dict create]
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    dict for {scene time} [rise_arrivals $pin $clock] {
      dict incr counts $scene
      if { [dict exists $sums $scene] } {
        set time [expr { [dict get $sums $scene] + $time }]
      }
      dict set sums $scene $time
    }
    incr count
  }
  if { $count == 0 || [dict size $sums] == 0 } {
    utl::error FLW 963 "no register arrival of $clock in any scene"
  }
  return [dict map {scene total} $sums { expr { $total / [dict get $counts $scene] } }]
}
