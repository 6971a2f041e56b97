source $::env(SETTINGS)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set estimated [expr {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"}]

# limits
# With the fill, the trees keep the reserve that a later metal-only fix may
# spend on the insertion and both DR-12 stages.
set reserve [expr {[info exists ::env(CLOCK_RESERVE)] ? $::env(CLOCK_RESERVE) : 0.0}]
set skew_limit 0.6
set insertion_limit [expr {3.0 - $reserve}]
set front_end_budget [expr {1.4 - $reserve}]
set tree_budget [expr {1.6 - $reserve}]
# A clock-enable register lies within 0.4 ns of the mean arrival of its
# clock's registers, a 0.1 ns reserve below sign-off's port skew.
set enable_limit 0.4
# Every figure with the spare flip-flops must lie this close to the same
# figure over the design's own sinks, so that no spare cell sets a tree.
set spare_limit 0.010

# views of the corner
source [file dirname $::env(SETTINGS)]/corner.tcl
set_thread_count $threads
read_def $::env(CLOCK_DEF)

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set lines {}
set tag ""
if {$estimated} {
  set tag " (estimated, not sign-off)"
}

# A name is tried as it stands and then with its bus and generate indices
# escaped, because a bracket in a pattern is taken as a character class.
proc find_object {kind name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

proc emit {text} {
  lappend ::lines "$text$::tag"
  puts "$text$::tag"
}

proc verdict {value limit} {
  expr {$value <= $limit ? "pass" : "FAIL"}
}

proc ns {value} {
  format %.3f $value
}

# parasitics
if {$estimated} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  emit "clock_parasitics $mode $corner placement"
} else {
  set spef $::env(CLOCK_SPEF)
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "clock_tree: no parasitics in $spef"
  }
  read_spef $spef
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }

  # Unconnected macro outputs, unused inputs and the open outputs of spare
  # gates carry no wire, so only a driver with a load counts as missing.
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [find_object pins $name]
    set port [find_object ports $name]
    set ends unknown
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } elseif {$port ne "" && [find_object nets $name] ne ""} {
      set ends [llength [get_pins -quiet -of_objects [find_object nets $name]]]
    }
    if {$ends eq "unknown" || $ends > 0} {
      lappend missing $name
    }
  }
  emit "clock_parasitics $mode $corner spef $spef nets_without [llength $missing] [verdict [llength $missing] 0]"
  foreach name [lrange $missing 0 9] {
    emit "clock_parasitics $mode $corner without $name"
  }
}

# clock arrivals
set network_registers {*_div_q* *_fast_sync_stage1* *_fast_enable* *_slow_sync_stage1* *_slow_enable* *_leg_slow* *_rate_q*}
set front_end_outputs {
  core   u_clock/u_core_rate_mux/u_cell/X
  memory u_clock/u_mem_rate_mux/u_cell/X
  hclk   u_clock/u_ahb_test_mux/u_cell/X
}
set pad_trees {
  core   u_clock/u_core_test_mux/u_cell/X
  memory u_clock/u_mem_test_mux/u_cell/X
  hclk   u_clock/u_ahb_test_mux/u_cell/X
}

# The latest arrival of each clock's rising edge at a pin, in ns from the
# clock edge at its port, with the pins of that path.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock clock_edge kind]} {
        continue
      }
      if {$clock_edge ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        dict set found $clock ideal 1
      }
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {![dict exists $found $clock late] || $time > [dict get $found $clock late]} {
        dict set found $clock late $time
        dict set found $clock path [lmap step [$path pins] { get_full_name $step }]
      }
    }
    $paths finish
  }
  return $found
}

proc pin_named {name} {
  set pin [find_object pins $name]
  if {$pin eq ""} {
    error "clock_tree: no pin $name"
  }
  return $pin
}

proc late_arrival {name clock} {
  if {![dict exists $::arrival_cache $name]} {
    dict set ::arrival_cache $name [clock_arrivals [pin_named $name]]
  }
  set found [dict get $::arrival_cache $name]
  if {![dict exists $found $clock late]} {
    return ""
  }
  dict get $found $clock late
}
set arrival_cache {}

# The path iterators read stored arrivals, so the timing is brought up to
# date first.
sta::worst_slack_cmd max

# sinks of each clock, and every register's arrival for DR-10
set sinks {}
set register_arrivals {}
set unclocked 0
set ideal {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_full_name [get_cells -of_objects $pin]]
  set skip 0
  # A lockup latch behind a clock-network register shares that register's
  # clock. Repair may have put buffers between them.
  set owner $instance
  if {[string match scan_lockup_* $instance]} {
    set input [get_pins $instance/D]
    for {set step 0} {$step < 8} {incr step} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set owner [get_full_name [get_cells -of_objects $driver]]
      set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
      if {![get_property $cell is_buffer]} {
        break
      }
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  foreach pattern $network_registers {
    if {[string match u_clock/$pattern $owner]} {
      set skip 1
    }
  }
  set found [clock_arrivals $pin]
  dict for {clock times} $found {
    dict set register_arrivals $clock $name [list late [dict get $times late] network $skip]
  }
  if {$skip} {
    continue
  }
  if {![dict size $found]} {
    incr unclocked
    continue
  }
  dict for {clock times} $found {
    if {[dict exists $times ideal]} {
      lappend ideal "$clock $name"
    }
    set tree none
    set pad none
    foreach {label output} $::front_end_outputs {
      if {$output in [dict get $times path]} {
        set tree $label
      }
    }
    foreach {label output} $::pad_trees {
      if {$output in [dict get $times path]} {
        set pad $label
      }
    }
    dict set sinks $clock $name [list late [dict get $times late] tree $tree pad $pad path [dict get $times path] \
      spare [string match spare_* $instance]]
  }
}
emit "clock_unclocked $mode $corner $unclocked"
foreach item [lrange $ideal 0 9] {
  emit "clock_ideal $mode $corner $item FAIL"
}

# domain clocks of each mode
set domain_clocks [dict get {
  func_hi    {core clk_core memory clk_mem hclk hclk}
  func_lo    {core clk_core_d2 memory clk_mem_d2 hclk hclk}
  scan_shift {core scan_clk memory scan_clk hclk scan_clk}
} $mode]
foreach clock [lsort -unique [dict values $domain_clocks]] {
  if {![dict exists $sinks $clock]} {
    emit "clock_sinks $mode $corner $clock 0 FAIL"
  }
}

# DR-12: the leaf stage starts at the first clock gate after the front end,
# or at the first buffer that drives only sinks and clock gates
set leaf_cache {}
proc leaf_buffer_input {name} {
  if {[dict exists $::leaf_cache $name]} {
    return [dict get $::leaf_cache $name]
  }
  set instance [get_cells -of_objects [pin_named $name]]
  set leaf 0
  if {[get_property $instance is_clock_gate]} {
    set leaf 1
  } elseif {[get_property [get_lib_cells -of_objects $instance] is_buffer] || [get_property [get_lib_cells -of_objects $instance] is_inverter]} {
    set leaf 1
    set output [get_pins -of_objects $instance -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {![get_property $load is_register_clock] && ![get_property [get_cells -of_objects $load] is_clock_gate]} {
        set leaf 0
      }
    }
  }
  dict set ::leaf_cache $name $leaf
  return $leaf
}

# Where neither a gate nor such a buffer is found, the last cell before the
# sink stands in, and the count says so.
proc leaf_start {path output} {
  set forward [lreverse $path]
  set first [expr {[lsearch -exact $forward $output] + 1}]
  set inputs {}
  for {set index $first} {$index < [llength $forward] - 1} {incr index 2} {
    lappend inputs [lindex $forward $index]
  }
  foreach input $inputs {
    if {[leaf_buffer_input $input]} {
      return [list rule $input]
    }
  }
  if {[llength $inputs]} {
    return [list last [lindex $inputs end]]
  }
  return [list none $output]
}

# DR-10: the clock-enable registers, which are sinks of no tree
set enables {}
foreach {register tree} {in_clk_en core out_clk_en core phy_clk_en memory} {
  set cells [get_cells -quiet u_clock/${register}*]
  if {[llength $cells] != 1} {
    dict set enables $register [list registers [llength $cells]]
    continue
  }
  set pin [get_pins -of_objects $cells -filter "is_register_clock == 1"]
  set found [clock_arrivals $pin]
  if {[dict size $found] != 1} {
    dict set enables $register [list registers 1 arrival ""]
    continue
  }
  set own [lindex [dict keys $found] 0]
  dict set enables $register [list registers 1 arrival [dict get $found $own late] own $own tree $tree]
}

# Every figure of one set of sinks: skew and insertion of each clock, the
# DR-12 stages of each tree, the DR-10 offsets and the DR-11 means.
proc measure_sinks {sinks} {
  set result {}
  set all_late {}
  foreach clock [lsort [dict keys $sinks]] {
    set members [dict get $sinks $clock]
    if {![dict size $members]} {
      continue
    }
    set latest -1e9
    set earliest 1e9
    set on_tree {}
    set off_tree {}
    dict for {name sink} $members {
      set late [dict get $sink late]
      lappend all_late $late
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_pin $name
      }
      if {[dict get $sink tree] ne "none"} {
        lappend on_tree $late
      } else {
        lappend off_tree [list $late $name]
      }
    }
    set figures [dict create count [dict size $members] latest $latest latest_pin $latest_pin \
      earliest $earliest earliest_pin $earliest_pin skew [expr {$latest - $earliest}] off_tree $off_tree]
    if {[llength $on_tree]} {
      dict set figures tree_skew [expr {[tcl::mathfunc::max {*}$on_tree] - [tcl::mathfunc::min {*}$on_tree]}]
    }
    dict set result clock $clock $figures
  }
  if {[llength $all_late]} {
    dict set result total_skew [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]
  }

  # DR-12: front end, trunk, leaves
  foreach {tree output} $::front_end_outputs {
    set clock [dict get $::domain_clocks $tree]
    if {![dict exists $sinks $clock]} {
      continue
    }
    set front_end [late_arrival $output $clock]
    if {$front_end eq ""} {
      dict set result stage $tree {front_end none}
      continue
    }
    set counts {rule 0 last 0 none 0}
    set trunk -1e9
    set leaves -1e9
    set whole -1e9
    set count 0
    dict for {name sink} [dict get $sinks $clock] {
      if {[dict get $sink tree] ne $tree} {
        continue
      }
      incr count
      lassign [leaf_start [dict get $sink path] $output] how start
      dict incr counts $how
      set start_time [late_arrival $start $clock]
      set late [dict get $sink late]
      if {$start_time - $front_end > $trunk} {
        set trunk [expr {$start_time - $front_end}]
        set trunk_pin $start
      }
      if {$late - $start_time > $leaves} {
        set leaves [expr {$late - $start_time}]
        set leaf_pin $name
      }
      if {$late - $front_end > $whole} {
        set whole [expr {$late - $front_end}]
        set whole_pin $name
      }
    }
    set stage [dict create front_end $front_end count $count counts $counts]
    if {$count} {
      dict set stage tree $whole
      dict set stage tree_pin $whole_pin
      dict set stage trunk $trunk
      dict set stage trunk_pin $trunk_pin
      dict set stage leaves $leaves
      dict set stage leaf_pin $leaf_pin
    }
    dict set result stage $tree $stage
  }

  # DR-10: each enable register against the mean arrival of every register of
  # its own clock, network registers included, as sign-off takes the mean
  dict for {register enable} $::enables {
    if {[dict get $enable registers] != 1 || [dict get $enable arrival] eq ""} {
      continue
    }
    set clock [dict get $enable own]
    set times {}
    if {[dict exists $::register_arrivals $clock]} {
      dict for {name arrival} [dict get $::register_arrivals $clock] {
        if {[dict get $arrival network] || ([dict exists $sinks $clock] && [dict exists $sinks $clock $name])} {
          lappend times [dict get $arrival late]
        }
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set result enable $register [list offset [expr {[dict get $enable arrival] - $mean}] clock $clock mean $mean]
    }
  }

  # DR-11: the three trees on scan_clk, by pad clock
  if {$::mode eq "scan_shift" && [dict exists $sinks scan_clk]} {
    set means {}
    foreach tree {core memory hclk} {
      set times {}
      set latest -1e9
      dict for {name sink} [dict get $sinks scan_clk] {
        if {[dict get $sink pad] eq $tree} {
          lappend times [dict get $sink late]
          if {[dict get $sink late] > $latest} {
            set latest [dict get $sink late]
            set latest_pin $name
          }
        }
      }
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend means $mean
      dict set result pad $tree [list count [llength $times] mean $mean latest $latest latest_pin $latest_pin]
    }
    if {[llength $means] == 3} {
      dict set result pad_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    }
  }
  return $result
}

set figures [measure_sinks $sinks]

# skew and insertion of each clock, with the sinks beside the domain trees
dict for {clock found} [dict get $figures clock] {
  set skew [dict get $found skew]
  set latest [dict get $found latest]
  emit "clock_sinks $mode $corner $clock [dict get $found count]"
  emit "clock_skew $mode $corner $clock [ns $skew] ns [verdict $skew $skew_limit] [dict get $found latest_pin] [dict get $found earliest_pin]"
  emit "clock_insertion $mode $corner $clock [ns $latest] ns [verdict $latest $insertion_limit] [dict get $found latest_pin]"
  foreach item [dict get $found off_tree] {
    emit "clock_off_tree $mode $corner $clock [ns [lindex $item 0]] ns [lindex $item 1]"
  }
  if {[dict exists $found tree_skew]} {
    emit "clock_tree_skew $mode $corner $clock [ns [dict get $found tree_skew]] ns"
  }
}
if {[dict exists $figures total_skew]} {
  emit "clock_total_skew $mode $corner [ns [dict get $figures total_skew]] ns"
}

# DR-12 stages of each tree
foreach {tree output} $front_end_outputs {
  if {![dict exists $figures stage $tree]} {
    continue
  }
  set stage [dict get $figures stage $tree]
  set front_end [dict get $stage front_end]
  if {$front_end eq "none"} {
    emit "clock_dr12 $mode $corner $tree front_end none FAIL $output"
    continue
  }
  emit "clock_dr12 $mode $corner $tree front_end [ns $front_end] ns [verdict $front_end $front_end_budget] $output"
  if {[dict get $stage count] == 0} {
    emit "clock_dr12 $mode $corner $tree sinks 0 FAIL"
    continue
  }
  set whole [dict get $stage tree]
  set counts [dict get $stage counts]
  emit "clock_dr12 $mode $corner $tree tree [ns $whole] ns [verdict $whole $tree_budget] [dict get $stage tree_pin]"
  emit "clock_dr12 $mode $corner $tree trunk [ns [dict get $stage trunk]] ns reported [dict get $stage trunk_pin]"
  emit "clock_dr12 $mode $corner $tree leaves [ns [dict get $stage leaves]] ns reported [dict get $stage leaf_pin]"
  emit "clock_dr12 $mode $corner $tree sinks [dict get $stage count] leaf_buffer [dict get $counts rule] last_cell [dict get $counts last] none [dict get $counts none]"
}

# DR-10: the enables' offsets keep a reserve below sign-off's port skew in
# every mode
dict for {register enable} $enables {
  if {[dict get $enable registers] != 1} {
    emit "clock_dr10 $mode $corner $register registers [dict get $enable registers] FAIL"
    continue
  }
  if {![dict exists $figures enable $register]} {
    emit "clock_dr10 $mode $corner $register no_arrival FAIL"
    continue
  }
  set clock [dict get $figures enable $register clock]
  set offset [dict get $figures enable $register offset]
  set bound $enable_limit
  set result [verdict [expr {abs($offset)}] $bound]
  emit "clock_dr10 $mode $corner $register [ns $offset] ns bound [ns $bound] ns $result [dict get $enable own] against $clock mean [ns [dict get $figures enable $register mean]]"
}

# DR-11: one insertion target for the three trees on scan_clk
if {$mode eq "scan_shift" && [dict exists $sinks scan_clk]} {
  foreach tree {core memory hclk} {
    if {![dict exists $figures pad $tree]} {
      emit "clock_dr11 $mode $corner $tree sinks 0 FAIL"
      continue
    }
    set pad [dict get $figures pad $tree]
    emit "clock_dr11 $mode $corner $tree sinks [dict get $pad count] mean [ns [dict get $pad mean]] ns latest [ns [dict get $pad latest]] ns"
  }
  if {[dict exists $figures pad_spread]} {
    set spread [dict get $figures pad_spread]
    emit "clock_dr11 $mode $corner spread [ns $spread] ns [verdict $spread $skew_limit]"
  }
}

# spare flip-flops apart from the design's own registers
set design_sinks {}
dict for {clock members} $sinks {
  dict set design_sinks $clock [dict filter $members script {name sink} {expr {![dict get $sink spare]}}]
}

dict for {clock members} $sinks {
  set latest {}
  dict for {name sink} $members {
    set key [list [dict get $sink tree] [expr {[dict get $sink spare] ? "spare" : "design"}]]
    if {![dict exists $latest $key] || [dict get $sink late] > [lindex [dict get $latest $key] 0]} {
      dict set latest $key [list [dict get $sink late] $name]
    }
  }
  foreach tree [lsort -unique [lmap key [dict keys $latest] { lindex $key 0 }]] {
    set text "clock_latest $mode $corner $clock $tree"
    if {[dict exists $latest [list $tree design]]} {
      lassign [dict get $latest [list $tree design]] time name
      append text " design [ns $time] ns $name"
    } else {
      append text " design none"
    }
    if {[dict exists $latest [list $tree spare]]} {
      lassign [dict get $latest [list $tree spare]] time name
      append text " spare [ns $time] ns $name"
    } else {
      append text " spare none"
    }
    # a tree of spare flip-flops alone has nothing to be measured against
    if {![dict exists $latest [list $tree design]]} {
      append text " FAIL"
    }
    emit $text
  }
}

# The pin named is the one that sets the figure with every sink, a spare
# flip-flop first where one is among them.
proc setter {args} {
  foreach pin $args {
    if {[string match spare_* $pin]} {
      return $pin
    }
  }
  lindex $args 0
}

proc compare {subject figure all own pin} {
  set text "clock_spare $::mode $::corner $subject $figure [ns $all] ns design_only"
  if {$own eq ""} {
    emit "$text none FAIL"
    return
  }
  set difference [expr {abs($all - $own)}]
  emit "$text [ns $own] ns difference [ns $difference] ns [verdict $difference $::spare_limit] $pin"
}

proc figure_or_empty {figures args} {
  if {[dict exists $figures {*}$args]} {
    return [dict get $figures {*}$args]
  }
  return ""
}

set own [measure_sinks $design_sinks]
dict for {clock found} [dict get $figures clock] {
  set latest_pin [dict get $found latest_pin]
  compare $clock skew [dict get $found skew] [figure_or_empty $own clock $clock skew] \
    [setter $latest_pin [dict get $found earliest_pin]]
  compare $clock insertion [dict get $found latest] [figure_or_empty $own clock $clock latest] $latest_pin
  if {[dict exists $found tree_skew]} {
    compare $clock tree_skew [dict get $found tree_skew] [figure_or_empty $own clock $clock tree_skew] $latest_pin
  }
}
if {[dict exists $figures total_skew]} {
  compare all total_skew [dict get $figures total_skew] [figure_or_empty $own total_skew] -
}
foreach {tree output} $front_end_outputs {
  if {![dict exists $figures stage $tree tree]} {
    continue
  }
  set stage [dict get $figures stage $tree]
  compare $tree dr12_tree [dict get $stage tree] [figure_or_empty $own stage $tree tree] [dict get $stage tree_pin]
  compare $tree dr12_trunk [dict get $stage trunk] [figure_or_empty $own stage $tree trunk] [dict get $stage trunk_pin]
  compare $tree dr12_leaves [dict get $stage leaves] [figure_or_empty $own stage $tree leaves] [dict get $stage leaf_pin]
}
dict for {register enable} [figure_or_empty $figures enable] {
  compare $register dr10 [dict get $enable offset] [figure_or_empty $own enable $register offset] -
}
dict for {tree pad} [figure_or_empty $figures pad] {
  compare $tree dr11_mean [dict get $pad mean] [figure_or_empty $own pad $tree mean] -
  compare $tree dr11_latest [dict get $pad latest] [figure_or_empty $own pad $tree latest] [dict get $pad latest_pin]
}
if {[dict exists $figures pad_spread]} {
  compare all dr11_spread [dict get $figures pad_spread] [figure_or_empty $own pad_spread] -
}

emit "clock_session $mode $corner end"
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
