# Clock tree figures at one corner

set corner $::env(MEASURE_CORNER)
set name clock_report_$corner
set domains {clk_adc clk_core clk_cfg}
set sram_masters {fakeram7_256x32 fakeram_256x64}
set skew_limit 80.0
set insertion_limit 350.0
set sram_early_limit 30.0
set balance_limit 30.0
set failures {}

# time the design in func mode
set mode func
source $::env(MEASURE_REPOSITORY)/scripts/timing_setup.tcl
sta::find_timing_cmd 1

# Find the sinks by walking each clock network from its port through wires and cells. A
# sink is a pin that clocks a timing check: a flop, latch, clock gate or memory.
progress "finding the clock sinks"
set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[$clock sources]
}
set seen [dict create]
set sink_kinds [dict create]
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set pin [lindex $queue $index]
  set roles {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set role [$edge role]
      lappend roles $role
      set next [$edge to_pin]
      if { $role in {wire combinational} && [sta::is_clock $next] && ![dict exists $seen $next] } {
        dict set seen $next 1
        lappend queue $next
      }
    }
    $edges finish
  }
  if { "setup" ni $roles && "hold" ni $roles } {
    continue
  }
  set master [get_property [$pin instance] ref_name]
  if { $master in $sram_masters } {
    dict set sink_kinds $pin sram
  } elseif { "Reg Clk to Q" in $roles } {
    dict set sink_kinds $pin flop
  } elseif { "Latch En to Q" in $roles } {
    dict set sink_kinds $pin latch
  } else {
    dict set sink_kinds $pin gate
  }
}
progress "[dict size $sink_kinds] sinks on [llength $queue] clock pins"

# Take each arrival of the rising clock edge midway between early and late, as the SDC's port
# budgets do.
proc rise_arrivals { pin } {
  set times [dict create]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
          dict lappend times $clock [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
        }
      }
      $paths finish
    }
  }
  set arrivals [dict create]
  dict for {clock values} $times {
    set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
    dict set arrivals $clock [expr { $middle * 1e12 }]
  }
  return $arrivals
}

# Collect the arrivals by domain and kind. A clock gate's clock pin is a node of the tree
# ahead of its own registers, so it is counted but left out of skew and insertion.
progress "reading the arrivals"
set arrival [dict create]
set unclocked {}
dict for {pin kind} $sink_kinds {
  set arrivals [rise_arrivals $pin]
  if { [dict size $arrivals] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock time} $arrivals {
    dict lappend arrival $clock,$kind $time
    if { $kind ne "gate" } {
      dict lappend arrival $clock,all [list $time [get_full_name $pin]]
    }
  }
  set walked($pin) 1
}

# Check that every register and memory gets a functional clock. One that the walk missed,
# such as a disconnected clock pin, has no arrival.
foreach pin [all_registers -clock_pins] {
  if { ![info exists walked($pin)] } {
    lappend unclocked [get_full_name $pin]
  }
}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $sram_masters } {
    incr srams
    set pin [sta::find_pin [$inst getName]/clk]
    if { $pin eq "NULL" || ![info exists walked($pin)] } {
      lappend unclocked [$inst getName]/clk
    }
  }
}
set unclocked [lsort -unique $unclocked]
if { [llength $unclocked] > 0 } {
  lappend failures "[llength $unclocked] register, gate or memory clock pins have no functional clock"
  foreach pin [lrange $unclocked 0 9] {
    puts "  no clock: $pin"
  }
}
if { $srams == 0 } {
  lappend failures "no instance of $sram_masters"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc spread { values } {
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}

# measure each domain
set rows {}
set extremes {}
foreach domain $domains {
  if { ![dict exists $arrival $domain,flop] } {
    lappend failures "$domain reaches no flop"
    continue
  }
  set counts {}
  foreach kind {all flop latch gate sram} {
    lappend counts [expr { [dict exists $arrival $domain,$kind] ? [llength [dict get $arrival $domain,$kind]] : 0 }]
  }
  set sinks [lsort -real -index 0 [dict get $arrival $domain,all]]
  set times [lmap sink $sinks { lindex $sink 0 }]
  set flops [dict get $arrival $domain,flop]
  set flop_mean [mean $flops]
  set flop_means($domain) $flop_mean
  set insertion [lindex $times end]
  set skew [spread $times]
  if { [dict exists $arrival $domain,sram] } {
    set sram_offsets [lmap time [dict get $arrival $domain,sram] { expr { $time - $flop_mean } }]
    set earliest [tcl::mathfunc::min {*}$sram_offsets]
    set latest [tcl::mathfunc::max {*}$sram_offsets]
    set offset_text [format "%.1f to %.1f" $earliest $latest]
    if { $earliest < -$sram_early_limit || $latest > 0 } {
      lappend failures [format "%s SRAM clock pins %.1f to %.1f ps from the mean flop arrival, outside -%.0f to 0" \
        $domain $earliest $latest $sram_early_limit]
    }
  } else {
    set offset_text -
  }
  lappend rows [list $domain {*}$counts [format %.1f $insertion] [format %.1f [mean $times]] \
    [format %.1f $skew] [format %.1f [spread $flops]] [format %.1f $flop_mean] $offset_text]
  lappend extremes [list $domain [lindex $sinks 0] [lindex $sinks end]]
  if { $insertion > $insertion_limit } {
    lappend failures [format "%s insertion %.1f ps over %.0f" $domain $insertion $insertion_limit]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.1f ps over %.0f" $domain $skew $skew_limit]
  }
}

# print the table
puts ""
puts "Clock arrivals at $corner in ps, func mode, [expr { [info exists ::env(MEASURE_SPEF)] ? {SPEF} : {estimated wires} }]"
set format "%-9s %6s %6s %6s %5s %5s %9s %7s %7s %7s %7s  %s"
puts [format $format domain sinks flops latches gates srams insertion mean skew "flop skew" "flop mean" "SRAM offset"]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
foreach row $extremes {
  lassign $row domain first last
  puts [format "%-9s earliest %.1f %s, latest %.1f %s" $domain {*}$first {*}$last]
}

# compare clk_cfg with clk_core
if { [info exists flop_means(clk_cfg)] && [info exists flop_means(clk_core)] } {
  set balance [expr { $flop_means(clk_cfg) - $flop_means(clk_core) }]
  puts [format "clk_cfg - clk_core mean flop arrival: %.1f ps (limit %.0f)" $balance $balance_limit]
  if { abs($balance) > $balance_limit } {
    lappend failures [format "clk_cfg is %.1f ps from clk_core" $balance]
  }
}
puts [format "limits: skew %.0f ps, insertion %.0f ps, SRAM offset -%.0f to 0 ps" \
  $skew_limit $insertion_limit $sram_early_limit]

if { [llength $failures] > 0 } {
  puts "FAIL $name: [join $failures {; }]"
  exit 1
}
puts "PASS $name"
