# ====================================================================
# clock_tree.tcl : core clock trunk, taps and balance
# ====================================================================

source [file join [file dirname [info script]] cts_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, and the delay of one chain stage at the slow corner in ns
set trunk_cell sg13g2_buf_16
set tap_cell   sg13g2_buf_8
set gate_cell  sg13g2_buf_4
set delay_cell sg13g2_buf_2
set delay_time 0.1
set trim_cell  sg13g2_buf_4

# SCHED_DELAY_CELL names another stage cell for the chains. On C0's tree
# a 1x buffer in a chain gave its branch the arrival of a 2x one, 6 ps
# apart on average over the 125 chains (runs/31_c0_tree_area.rst), on
# 7.26 um2 against 9.07.
if { [info exists ::env(SCHED_DELAY_CELL)] } {
  set delay_cell $::env(SCHED_DELAY_CELL)
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc distance { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc centroid { points } {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    lassign $point x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  set count [llength $points]
  return [list [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
}

proc nearest { centers location } {
  set best ""
  set best_distance 1e12
  dict for {name center} $centers {
    set span [distance $location $center]
    if { $span < $best_distance } {
      set best $name
      set best_distance $span
    }
  }
  return $best
}

# One buffer placed at a location that takes over the given load pins.
# The new instance and the net it drives are returned as database
# objects.
proc add_buffer { name cell loads location } {
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [$iterm getName]]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  return [list $inst [[$inst findITerm X] getNet]]
}

# Register and macro clock pins below a root, and the buffers, inverters
# and gates on the way
proc clock_network { root } {
  set sinks {}
  set cells {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$driver findITerm GCLK]
    if { $output == "NULL" } {
      set output [$driver findITerm X]
    }
    if { $output == "NULL" } {
      set output [$driver findITerm Y]
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if { $load == $driver || ![$iterm isInputSignal] } {
        continue
      }
      set master [$load getMaster]
      if { [$master isBlock] } {
        lappend sinks $iterm
        continue
      }
      set cell [lindex [get_lib_cells [$master getName]] 0]
      if { [$load findITerm GCLK] != "NULL" || [get_property $cell is_buffer]
           || [get_property $cell is_inverter] } {
        lappend pending $load
        lappend cells $load
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells]
}

proc arrival { iterm } {
  set time [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if { [string is double -strict $time] && abs($time) < 1e6 } {
    return $time
  }
  return ""
}

proc input_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------
# Trees built here (SCHED_OWN_TREES)
# ------------------------------------------------------------------
# The tree builder gave B0's gated trees 6.3 registers a leaf, mostly on
# 8x inverters, and up to four levels, with edges of 35 to 65 ps where it
# aims at 150. With SCHED_OWN_TREES the trees below the gates and the
# register taps are built here instead: two levels of inverters, whose
# clusters are cut in halves along their longer side until each holds
# at most eight pins within a span, with buffers above them where a
# driver would have more than eight loads. Every cell then takes the
# smallest size that keeps its edge within the aim, and the cells under
# one driver are evened out by size. Spare gates get taps of their own.
set own_trees [expr { [info exists ::env(SCHED_OWN_TREES)] && $::env(SCHED_OWN_TREES) == 1 }]
set ::own_cells [dict create leaf {} upper {} spare {} mid {}]
set ::own_count 0
if { $own_trees } {
  set ::own_flop_levels [list [list leaf sg13g2_inv_4 $::env(SCHED_LEAF_SPAN)] \
                              [list upper sg13g2_inv_8 1e9]]
  set ::own_spare_levels [list [list spare sg13g2_buf_2 $::env(SCHED_SPARE_SPAN)]]
  set ::own_top_level [list mid sg13g2_buf_4 $::env(SCHED_TOP_SPAN)]
}

# Items are {x y object}. A set of more than max_pins is cut in the
# ratio of the clusters that it needs, so that clusters come out even.
proc split_clusters { items max_pins max_span } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= $max_pins && $width + $height <= $max_span } {
    return [list $items]
  }
  if { $count == 1 } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  if { $count > $max_pins } {
    set clusters [expr { ($count + $max_pins - 1) / $max_pins }]
    set first [expr { round(double($count) * ($clusters / 2) / $clusters) }]
  } else {
    set first [expr { $count / 2 }]
  }
  return [concat [split_clusters [lrange $sorted 0 [expr { $first - 1 }]] $max_pins $max_span] \
                 [split_clusters [lrange $sorted $first end] $max_pins $max_span]]
}

# One cell at a location that takes over the given loads, which share a
# net; its input joins that net. insert_buffer takes no inverter. The
# new net gets a name of its own, since a netlist can't give a cell and
# a wire the same name.
proc add_tree_cell { name cell loads location } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set parent [[lindex $loads 0] getNet]
  incr ::own_count
  set cell_name ctree_${name}_$::own_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $cell_name]
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ctree_net_$::own_count]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" } {
    set output [$inst findITerm X]
  }
  $output connect $net
  [$inst findITerm A] connect $parent
  return $inst
}

# The pin nearest the centroid, which lies where cells can stand: a
# centroid between the banks of a slice was legalized up to 270 um from
# half of its loads.
proc medoid { points } {
  set center [centroid $points]
  set best [lindex $points 0]
  foreach point $points {
    if { [distance $point $center] < [distance $best $center] } {
      set best $point
    }
  }
  return $best
}

# Levels below a driver's net for the given sinks. Each level is a list
# {kind cell span}: its cells take clusters of up to eight pins within
# the span. Buffers of the top kind, on clusters within its span, are
# added until the driver has at most eight loads.
proc build_levels { name sinks levels top } {
  set items [lmap iterm $sinks { concat [pin_location $iterm] [list $iterm] }]
  lappend levels $top
  set level 0
  while { 1 } {
    if { $level >= [llength $levels] - 1 && [llength $items] <= 8 } {
      return
    }
    lassign [lindex $levels [expr { min($level, [llength $levels] - 1) }]] kind cell span
    set clusters [split_clusters $items 8 $span]
    if { $level >= [llength $levels] - 1 && [llength $clusters] == [llength $items] } {
      set clusters [split_clusters $items 8 1e9]
    }
    set inputs {}
    foreach cluster $clusters {
      set location [medoid [lmap item $cluster { lrange $item 0 1 }]]
      set inst [add_tree_cell $kind $cell [lmap item $cluster { lindex $item 2 }] $location]
      dict lappend ::own_cells $kind $inst
      lappend inputs [concat $location [list [$inst findITerm A]]]
    }
    set items $inputs
    incr level
    if { $level > 6 } {
      utl::error FLW 83 "Tree $name needs more than six levels."
    }
  }
}

# Largest edge at the pins that a cell drives, slow corner
proc driven_slew { inst } {
  set output [$inst findITerm Y]
  if { $output == "NULL" } {
    set output [$inst findITerm X]
  }
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if { [string is double -strict $slew] } {
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}

# Each cell takes the smallest size whose edges stay within the aim.
proc size_by_slew { cells sizes aim } {
  set chosen [lmap inst $cells { list }]
  foreach size [lreverse $sizes] {
    set master [[ord::get_db] findMaster $size]
    foreach inst $cells {
      set hold [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $hold
    }
    estimate_parasitics -placement
    set chosen [lmap inst $cells pick $chosen {
      expr { $pick == "" || [driven_slew $inst] <= $aim ? $master : $pick }
    }]
  }
  set counts [dict create]
  foreach inst $cells master $chosen {
    set hold [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $hold
    dict incr counts [$master getName]
  }
  puts "Sized [llength $cells] cells against an edge of $aim ns: $counts"
}

# Middle arrival at the registers below a cell
proc sink_arrival { inst } {
  set times {}
  foreach iterm [lindex [clock_network $inst] 0] {
    set time [arrival $iterm]
    if { $time != "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

# After sizing by edges, the cells under one driver are evened out in
# rounds: a cell whose registers are later than the median of its
# siblings by more than the tolerance takes the next larger size, and
# one that is earlier the next smaller, unless its edge would pass the
# aim. Siblings share the shift that their sizes cause at the driver,
# so that a round does not undo the last; evened over a whole tree
# instead, the sizes swung to and fro. Levels are evened from the
# leaves up, since a cell's size moves every register below it alike.
proc even_level { cells sizes aim rounds tolerance } {
  if { [llength $cells] == 0 } {
    return
  }
  set masters [lmap size $sizes { [ord::get_db] findMaster $size }]
  set names [lmap master $masters { $master getName }]
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set trees [dict create]
    foreach inst $cells {
      set time [sink_arrival $inst]
      if { $time != "" } {
        dict lappend trees [[[[$inst findITerm A] getNet] getFirstOutput] getInst] [list $inst $time [driven_slew $inst]]
      }
    }
    set moves 0
    set worst 0.0
    dict for {root members} $trees {
      set times [lsort -real [lmap member $members { lindex $member 1 }]]
      set median [lindex $times [expr { [llength $times] / 2 }]]
      set worst [expr { max($worst, [lindex $times end] - [lindex $times 0]) }]
      foreach member $members {
        lassign $member inst time slew
        set index [lsearch -exact $names [[$inst getMaster] getName]]
        if { $index < 0 } {
          continue
        }
        set step 0
        if { $slew > $aim || $time > $median + $tolerance } {
          set step 1
        } elseif { $time < $median - $tolerance && $slew < 0.7 * $aim } {
          set step -1
        }
        set next [expr { $index + $step }]
        if { $step != 0 && $next >= 0 && $next < [llength $masters] } {
          set hold [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [lindex $masters $next]
          $inst setDoNotTouch $hold
          incr moves
        }
      }
    }
    puts [format "Even round %d: %d cells in %d trees, trees within %.3f ns before, %d resized" \
      $round [llength $cells] [dict size $trees] $worst $moves]
  }
}

# Clock arrivals at the given registers, unclocked ones left out
proc sink_times { sinks } {
  set times {}
  foreach iterm $sinks {
    set time [arrival $iterm]
    if { $time != "" } {
      lappend times $time
    }
  }
  return $times
}

# Start of the window of the given width that holds the most arrivals
proc window_start { times width } {
  set times [lsort -real $times]
  set best_count 0
  set start [lindex $times 0]
  set last 0
  for { set first 0 } { $first < [llength $times] } { incr first } {
    while { $last < [llength $times] && [lindex $times $last] <= [lindex $times $first] + $width } {
      incr last
    }
    if { $last - $first > $best_count } {
      set best_count [expr { $last - $first }]
      set start [lindex $times $first]
    }
  }
  return $start
}

# Distance of arrivals outside a window. The furthest counts a hundred
# times, since it sets the skew.
proc window_error { times low high } {
  set sum 0.0
  set furthest 0.0
  foreach time $times {
    set distance [expr { max(0.0, $low - $time, $time - $high) }]
    set sum [expr { $sum + $distance }]
    set furthest [expr { max($furthest, $distance) }]
  }
  return [expr { 100.0 * $furthest + $sum }]
}

# Inverters between a clock net and the clock gate or root above it,
# counted modulo two, and that gate or root
proc net_origin { net } {
  set parity 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list $parity ""]
    }
    set inst [$driver getInst]
    if { [$inst findITerm GCLK] != "NULL" || [$inst findITerm A] == "NULL" } {
      return [list $parity [$inst getName]]
    }
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if { [get_property $cell is_inverter] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![get_property $cell is_buffer] } {
      return [list $parity [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# True where a net lies below the given cell
proc net_below { net inst } {
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { $driver == $inst } {
      return 1
    }
    if { [$driver findITerm A] == "NULL" || [$driver findITerm GCLK] != "NULL" } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Edges at the pins that a cell drives: within the aim at registers and
# within twice the aim at tree cells, whose own edges stay sharp
proc trim_slew_ok { inst aim } {
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set load [$iterm getInst]
    set limit $aim
    if { [$load findITerm GCLK] == "NULL" && ([$load findITerm Y] != "NULL" || [$load findITerm X] != "NULL") } {
      set limit [expr { 2.0 * $aim }]
    }
    if { ![string is double -strict $slew] || $slew > $limit } {
      return 0
    }
  }
  return 1
}

# Output pin of a clock cell
proc clock_output { inst } {
  foreach name {GCLK X Y} {
    set output [$inst findITerm $name]
    if { $output != "NULL" } {
      return $output
    }
  }
  return "NULL"
}

# Registers of the given set below a cell
proc registers_below { inst registers } {
  set found {}
  foreach iterm [lindex [clock_network $inst] 0] {
    if { [dict exists $registers $iterm] } {
      lappend found $iterm
    }
  }
  return $found
}

# Window distance of the registers, where no macro clock pin has moved
# by more than 0.01 ns
proc trim_error { sinks low high guards guard_times } {
  foreach time [sink_times $guards] before $guard_times {
    if { $time == "" || abs($time - $before) > 0.01 } {
      return 1e9
    }
  }
  return [window_error [sink_times $sinks] $low $high]
}

# Nets that trimmed loads may move to: the outputs of the buffers and
# inverters below the roots, with their drivers' places and origins
proc trim_targets { roots } {
  set targets {}
  foreach root $roots {
    set drivers [lindex [clock_network $root] 1]
    if { [$root findITerm A] != "NULL" } {
      lappend drivers $root
    }
    foreach inst $drivers {
      if { [$inst findITerm GCLK] != "NULL" } {
        continue
      }
      set macros 0
      foreach iterm [lindex [clock_network $inst] 0] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          incr macros
        }
      }
      if { $macros > 0 } {
        continue
      }
      set output [clock_output $inst]
      lappend targets [list [$output getNet] [pin_location $output] [net_origin [$output getNet]]]
    }
  }
  return $targets
}

# Buffers and inverters below a root whose output drives no pin, and up
# the tree the drivers that this leaves without loads. The trim removes
# the leaves that this script built once their loads move; on C0's tree
# chain buffers and a leaf of the tree builder were left driving nothing
# (runs/31_c0_tree_area.rst). Each is a load on its driver, which the
# trim measures, so the sweep runs ahead of each round's measure. The
# removed instances and nets are returned, and those already in the
# given list are not touched.
proc remove_unloaded { root skip } {
  set block [ord::get_db_block]
  set removed {}
  set skipped [dict create]
  foreach object $skip {
    dict set skipped $object 1
  }
  set pending [lmap inst [lindex [clock_network $root] 1] { $inst getName }]
  while { [llength $pending] > 0 } {
    set inst [$block findInst [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $inst == "NULL" || [dict exists $skipped $inst] || [$inst findITerm GCLK] != "NULL"
         || [$inst findITerm A] == "NULL" } {
      continue
    }
    set net [[clock_output $inst] getNet]
    if { $net != "NULL" && [input_loads $net] > 0 } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    puts "Removed without loads: [$inst getName] ([[$inst getMaster] getName])"
    lappend removed $inst
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      lappend removed $net
      odb::dbNet_destroy $net
    }
    if { $input_net != "NULL" && [$input_net getFirstOutput] != "NULL" } {
      lappend pending [[[$input_net getFirstOutput] getInst] getName]
    }
  }
  return $removed
}

# After the balance the registers of one clock lie mostly within a
# narrow window, and the rest sit under a few leaves of wide or
# scattered trees. In each round the window of the given width that
# holds the most registers is found. Each tree cell, spare gate and
# register whose registers all lie outside it then tries three kinds of
# change: the other sizes of its kind (tree cells only), a move of its
# clock input to another net of the same polarity under the same gate or
# root whose driver stands within the reach, for an early tree cell a
# buffer in front of it, and for a late one a copy of its driver that
# takes the driver's late loads. The change that most lowers the
# distance of the registers outside the window is kept, where edges stay
# within the aim. A leaf left without loads is removed. Candidates are
# tried from the furthest out, and every round ends on a legal
# placement.
proc trim_window { label roots cells gates sinks guards width aim rounds reach } {
  set move_limit 12
  set registers [dict create]
  foreach iterm $sinks {
    dict set registers $iterm 1
  }
  set guard_times [sink_times $guards]
  if { [llength $guard_times] != [llength $guards] } {
    utl::error FLW 84 "Trim $label: a macro clock pin has no arrival."
  }
  set families [dict create \
    sg13g2_inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} \
    sg13g2_buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
  set removed [dict create]

  for { set round 1 } { $round <= $rounds } { incr round } {
    if { [info exists ::env(SCHED_REMOVE_UNLOADED)] && $::env(SCHED_REMOVE_UNLOADED) == 1 } {
      foreach root $roots {
        foreach object [remove_unloaded $root [dict keys $removed]] {
          dict set removed $object 1
        }
      }
    }
    estimate_parasitics -placement
    set times [sink_times $sinks]
    set low [window_start $times $width]
    set high [expr { $low + $width }]
    set error [window_error $times $low $high]
    set spread [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    set outside [llength [lmap time $times { if { $time >= $low && $time <= $high } { continue } ; set time }]]
    puts [format "Trim %s round %d: %d of %d registers outside %.3f to %.3f ns, spread %.3f ns" \
      $label $round $outside [llength $times] $low $high $spread]
    if { $spread <= $width } {
      return
    }

    # Candidates as {instance, clock input, kind, direction, distance}
    set candidates {}
    foreach inst [concat $cells $gates] {
      if { [dict exists $removed $inst] } {
        continue
      }
      set cell_times [sink_times [registers_below $inst $registers]]
      if { [llength $cell_times] == 0 } {
        continue
      }
      set input [$inst findITerm A]
      set kind cell
      if { $input == "NULL" } {
        set input [$inst findITerm CLK]
        set kind gate
      }
      set first [tcl::mathfunc::min {*}$cell_times]
      set last [tcl::mathfunc::max {*}$cell_times]
      if { $first < $low && $last <= $high } {
        lappend candidates [list $inst $input $kind -1 [expr { $low - $first }]]
      } elseif { $last > $high && $first >= $low } {
        lappend candidates [list $inst $input $kind 1 [expr { $last - $high }]]
      }
    }
    foreach iterm $sinks time $times {
      if { $time < $low } {
        lappend candidates [list [$iterm getInst] $iterm sink -1 [expr { $low - $time }]]
      } elseif { $time > $high } {
        lappend candidates [list [$iterm getInst] $iterm sink 1 [expr { $time - $high }]]
      }
    }
    set targets [trim_targets $roots]

    set changed 0
    foreach candidate [lsort -real -decreasing -index 4 $candidates] {
      lassign $candidate inst input kind direction distance
      if { [dict exists $removed $inst] } {
        continue
      }
      if { $kind == "sink" } {
        set now [sink_times [list $input]]
      } else {
        set now [sink_times [registers_below $inst $registers]]
      }
      if { [llength $now] == 0 || ($direction < 0 && [tcl::mathfunc::min {*}$now] >= $low)
           || ($direction > 0 && [tcl::mathfunc::max {*}$now] <= $high) } {
        continue
      }
      set parent [$input getNet]
      set driver ""
      if { [$parent getFirstOutput] != "NULL" } {
        set driver [[$parent getFirstOutput] getInst]
      }
      set name [[$inst getMaster] getName]
      set location [pin_location $input]
      set hold [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set best ""
      set best_error [expr { $error - 0.001 }]

      # Sizes
      if { $kind == "cell" && [regexp {^(.*)_[0-9]+$} $name match family] && [dict exists $families $family] } {
        foreach option [dict get $families $family] {
          if { $option == $name } {
            continue
          }
          $inst swapMaster [[ord::get_db] findMaster $option]
          if { [trim_slew_ok $inst $aim] } {
            set option_error [trim_error $sinks $low $high $guards $guard_times]
            if { $option_error < $best_error } {
              set best [list size $option]
              set best_error $option_error
            }
          }
        }
        $inst swapMaster [[ord::get_db] findMaster $name]
      }

      # Moves, to the nearest nets first
      set origin [net_origin $parent]
      set nearest {}
      foreach target $targets {
        lassign $target net target_location target_origin
        if { [dict exists $removed $net] || $net == $parent || $target_origin != $origin || [input_loads $net] >= 8
             || [distance $location $target_location] > $reach || [net_below $net $inst] } {
          continue
        }
        lappend nearest [list $net [distance $location $target_location]]
      }
      foreach target [lrange [lsort -real -index 1 $nearest] 0 $move_limit-1] {
        set net [lindex $target 0]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set option_error [trim_error $sinks $low $high $guards $guard_times]
        if { $option_error < $best_error && [trim_slew_ok [[$net getFirstOutput] getInst] $aim] } {
          set best [list move $net]
          set best_error $option_error
        }
        $input disconnect
        $input connect $parent
      }

      # Buffer in front
      if { $kind == "cell" && $direction < 0 } {
        foreach option {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
          set buffer [add_tree_cell trim $option [list $input] $location]
          estimate_parasitics -placement
          set option_error [trim_error $sinks $low $high $guards $guard_times]
          if { $option_error < $best_error } {
            set best [list buffer $option]
            set best_error $option_error
          }
          set net [$input getNet]
          $input disconnect
          $input connect $parent
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
      }

      # A copy of the driver on the driver's own input net, where that
      # net has room, takes every late load of the driver, and stands
      # beside the driver or at the centroid of those loads.
      if { $direction > 0 && $kind != "gate" && $driver != "" && [string match ctree_* [$driver getName]]
           && [input_loads [[$driver findITerm A] getNet]] < 8 } {
        set late_loads {}
        foreach iterm [$parent getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { [$iterm getInst] == $inst || [dict exists $registers $iterm] } {
            set load_times [sink_times [list $iterm]]
          } else {
            set load_times [sink_times [registers_below [$iterm getInst] $registers]]
          }
          if { [llength $load_times] > 0 && [tcl::mathfunc::max {*}$load_times] > $high } {
            lappend late_loads $iterm
          }
        }
        if { [llength $late_loads] > 0 && [llength $late_loads] < [input_loads $parent] } {
          set held [lmap iterm $late_loads { [$iterm getInst] isDoNotTouch }]
          foreach iterm $late_loads {
            [$iterm getInst] setDoNotTouch 0
          }
          set driver_input [[$driver findITerm A] getNet]
          set driver_name [[$driver getMaster] getName]
          regexp {^(.*)_[0-9]+$} $driver_name match family
          set places [list [pin_location [$driver findITerm A]] \
                           [centroid [lmap iterm $late_loads { pin_location $iterm }]]]
          foreach option [dict get $families $family] {
            foreach place $places {
              set copy [add_tree_cell upper $option $late_loads $place]
              [$copy findITerm A] disconnect
              [$copy findITerm A] connect $driver_input
              estimate_parasitics -placement
              set option_error [trim_error $sinks $low $high $guards $guard_times]
              if { $option_error < $best_error && [trim_slew_ok $copy $aim] } {
                set best [list copy [list $option $place $late_loads]]
                set best_error $option_error
              }
              set net [[$copy findITerm Y] getNet]
              if { $net == "NULL" } {
                set net [[$copy findITerm X] getNet]
              }
              foreach iterm $late_loads {
                $iterm disconnect
                $iterm connect $parent
              }
              odb::dbInst_destroy $copy
              odb::dbNet_destroy $net
            }
          }
          foreach iterm $late_loads load_hold $held {
            [$iterm getInst] setDoNotTouch $load_hold
          }
        }
      }

      lassign $best kind choice
      if { $kind == "size" } {
        $inst swapMaster [[ord::get_db] findMaster $choice]
        puts [format "Trim %s: %s %s to %s, %.3f ns out" $label [$inst getName] $name $choice $distance]
      } elseif { $kind == "move" } {
        $input disconnect
        $input connect $choice
        puts [format "Trim %s: %s moved from %s to %s, %.3f ns out" $label [$input getName] \
          [$parent getName] [$choice getName] $distance]
        if { [input_loads $parent] == 0 && $driver != "" && [string match ctree_* [$driver getName]] } {
          puts "Trim $label: [$driver getName] removed without loads"
          dict set removed $driver 1
          dict set removed $parent 1
          $driver setDoNotTouch 0
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $parent
        }
      } elseif { $kind == "copy" } {
        lassign $choice option place late_loads
        set held [lmap iterm $late_loads { [$iterm getInst] isDoNotTouch }]
        foreach iterm $late_loads {
          [$iterm getInst] setDoNotTouch 0
        }
        set copy [add_tree_cell upper $option $late_loads $place]
        foreach iterm $late_loads load_hold $held {
          [$iterm getInst] setDoNotTouch $load_hold
        }
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        $copy setDoNotTouch 1
        puts [format "Trim %s: %d loads of %s moved to %s, a copy, %.3f ns out" $label [llength $late_loads] \
          [$driver getName] [$copy getName] $distance]
      } elseif { $kind == "buffer" } {
        set buffer [add_tree_cell trim $choice [list $input] $location]
        $buffer setDoNotTouch 1
        puts [format "Trim %s: %s behind %s, %.3f ns out" $label [$inst getName] [$buffer getName] $distance]
      }
      $inst setDoNotTouch $hold
      if { $best != "" } {
        set error $best_error
        incr changed
      }
    }
    estimate_parasitics -placement
    puts "Trim $label round $round: [llength $candidates] outside, $changed changed"
    if { $changed == 0 } {
      return
    }
    detailed_placement
  }
}

# ------------------------------------------------------------------
# Bank column and slice channels
# ------------------------------------------------------------------
# Bank A of each slice sits above its channel and bank B below it,
# both with their clock pins on the channel side.
set clock_port [$block findBTerm clk_core]
set core_net [$clock_port getNet]
set core_box [$block getCoreArea]
set column_west 1e9
set column_east -1e9
set channel_bottom [dict create]
set channel_top [dict create]
set memory_groups [dict create]

foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [regexp {slice\D{0,3}(\d)} $name -> slice]
       && [regexp -nocase {bank_?([ab])[^a-z]} "$name." -> bank] } {
    set column_west [expr { min($column_west, [microns [$box xMin]]) }]
    set column_east [expr { max($column_east, [microns [$box xMax]]) }]
    if { [string tolower $bank] == "a" } {
      dict set channel_top $slice [microns [$box yMin]]
    } else {
      dict set channel_bottom $slice [microns [$box yMax]]
    }
    dict lappend memory_groups $slice $iterm
  } elseif { [info exists ::env(SCHED_SRAM_OWN_DRIVERS)] && $::env(SCHED_SRAM_OWN_DRIVERS) == 1 } {
    # The age and path queue macros get a driver each, so that each
    # can take its own advance.
    if { [string match u_age.* $name] } {
      dict lappend memory_groups age $iterm
    } elseif { [string match u_pathq.* $name] } {
      dict lappend memory_groups queue $iterm
    } else {
      utl::error FLW 85 "Macro $name belongs to no slice, nor to the age or path queue unit."
    }
  } else {
    dict lappend memory_groups east $iterm
  }
}

set slices [lsort -integer [dict keys $channel_top]]
if { [llength $slices] != 4 || [llength [dict keys $channel_bottom]] != 4 } {
  utl::error FLW 80 "Expected four slice channels, found [llength $slices]."
}
set row_y [dict create]
foreach slice $slices {
  dict set row_y $slice [expr { ([dict get $channel_bottom $slice] + [dict get $channel_top $slice]) / 2.0 }]
}

set ::sched_row_y $row_y

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set spine_x [microns [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
set port_y [microns [$port_box yMax]]
set east_width [expr { [microns [$core_box xMax]] - $column_east }]

# ------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------
# The placer leaves each clock gate beside its enable logic, up to
# 600 um from the registers that it clocks. Every gate is moved to the
# centroid of its registers to keep its branch short, since the enable
# has most of a cycle to spare. The gate is a weak cell, and drove the
# first inverter of its tree with 0.3 ns edges, so it gets a buffer of
# its own beside it. The gated trees are built first, so that the taps
# above them see the time that each branch takes.
#
# A gate with SCHED_LEAF_GATE_LOADS clock pins or fewer below it (the
# spare gates of B0, with two flops each) hangs in its tap's tree like
# a register and gets neither a buffer nor a chain of its own.
set leaf_gate_loads 0
if { [info exists ::env(SCHED_LEAF_GATE_LOADS)] } {
  set leaf_gate_loads $::env(SCHED_LEAF_GATE_LOADS)
}

proc gate_loads { inst } {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] != $inst && [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_leaf_gate { inst limit } {
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  return [expr { [llength [gate_loads $inst]] <= $limit }]
}

set registers {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst findITerm GCLK] == "NULL" || [is_leaf_gate $inst $leaf_gate_loads] } {
    lappend registers $iterm
  }
}

# With SCHED_GATE_SPLIT_SPAN, a gate whose registers spread wider than
# the span, along either side, is split: its registers are cut in halves
# along the longer side, at the median, until each part lies within the
# span, and every part but the first gets a copy of the gate on the same
# clock, enable and test inputs. On C0's placement the copy registers of
# a slice lay in two groups 700 um apart, and their one gate arrived
# 0.2 to 0.3 ns after the other branches.
proc split_loads { loads span depth } {
  set points [lmap iterm $loads { pin_location $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $depth == 0 || [llength $loads] < 16 || max($width, $height) <= $span } {
    return [list $loads]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
  set half [expr { [llength $loads] / 2 }]
  set first [lmap index [lrange $order 0 [expr { $half - 1 }]] { lindex $loads $index }]
  set second [lmap index [lrange $order $half end] { lindex $loads $index }]
  return [concat [split_loads $first $span [expr { $depth - 1 }]] \
    [split_loads $second $span [expr { $depth - 1 }]]]
}

if { [info exists ::env(SCHED_GATE_SPLIT_SPAN)] } {
  set split_span $::env(SCHED_GATE_SPLIT_SPAN)
  set split_count 0
  set wide_gates {}
  foreach inst [$block getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if { $gated_clock == "NULL" || [$gated_clock getNet] == "NULL" } {
      continue
    }
    if { [[$inst findITerm CLK] getNet] != $core_net || [is_leaf_gate $inst $leaf_gate_loads] } {
      continue
    }
    lappend wide_gates $inst
  }
  foreach inst $wide_gates {
    set parts [split_loads [gate_loads $inst] $split_span 2]
    if { [llength $parts] < 2 } {
      continue
    }
    set part_index 0
    foreach part [lrange $parts 1 end] {
      incr part_index
      set copy_name "[$inst getName]_split$part_index"
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [[$iterm getMTerm] getName] == "GCLK" || [$iterm isSpecial] } {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set copy_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_split$part_index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [centroid [lmap iterm $part { pin_location $iterm }]] x y
      $copy setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $copy setPlacementStatus PLACED
      incr split_count
    }
    puts [format "Split gate %-44s into %d parts of %s registers" [$inst getName] [llength $parts] \
      [join [lmap part $parts { llength $part }] /]]
  }
  global_connect
  puts "Gate copies added: $split_count"
}

# Gates of the APB clock stay in its tree.
set gated_nets {}
set gate_buffers {}
set gate_pins {}
set branch_gates [dict create]
foreach inst [$block getInsts] {
  set gated_clock [$inst findITerm GCLK]
  if { $gated_clock == "NULL" || [$gated_clock getNet] == "NULL" } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] != $core_net || [is_leaf_gate $inst $leaf_gate_loads] } {
    continue
  }
  set loads {}
  foreach iterm [[$gated_clock getNet] getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  lassign [centroid [lmap iterm $loads { pin_location $iterm }]] x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  lassign [add_buffer clock_gated $gate_cell $loads [list $x $y]] gate_buffer gated_net
  lappend gate_buffers $gate_buffer
  lappend gated_nets [$gated_net getName]
  lappend gate_pins [$inst findITerm CLK]
  dict set branch_gates [$inst getName] 1
}
if { $own_trees } {
  foreach net_name $gated_nets {
    set net [$block findNet $net_name]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    build_levels $net_name $sinks $::own_flop_levels $::own_top_level
  }
  detailed_placement
} else {
  detailed_placement
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
}

# The tap trees are built through the gates, and on A0 that call
# resized 586 of the 605 gated leaves to 16x inverters. With
# SCHED_KEEP_GATED_TREES the gated trees are held as built.
if { [info exists ::env(SCHED_KEEP_GATED_TREES)] && $::env(SCHED_KEEP_GATED_TREES) == 1 } {
  set gated_cells {}
  foreach net_name $gated_nets {
    set buffer [[[$block findNet $net_name] getFirstOutput] getInst]
    foreach inst [concat [list $buffer] [lindex [clock_network $buffer] 1]] {
      lappend gated_cells [get_cells [$inst getName]]
    }
  }
  set_dont_touch $gated_cells
  puts "Gated tree cells kept: [llength $gated_cells]"
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
# Each slice row has three tap sites, one in its channel and two in the
# east region. Each site holds a tap for the registers outside the gates
# and, a stage higher, one for the clock gates, because the gated
# branches take the longest. Sites start at fixed points and move to the
# centroid of the pins nearest to them, channel sites staying inside
# their channel.
set tap_sites [dict create]
foreach slice $slices {
  set y [dict get $row_y $slice]
  set channel_x [lindex [centroid [lmap iterm [dict get $memory_groups $slice] { pin_location $iterm }]] 0]
  dict set tap_sites channel_$slice [list $channel_x $y]
  foreach part {1 3} {
    dict set tap_sites east_${slice}_$part [list [expr { $column_east + $east_width * $part / 4.0 }] $y]
  }
}

proc site_members { sites pins } {
  set members [dict create]
  foreach iterm $pins {
    dict lappend members [nearest [row_sites $sites [pin_location $iterm]] [pin_location $iterm]] $iterm
  }
  return $members
}

# With SCHED_SITES_BY_ROW a pin goes to a site of the slice row nearest
# to it. Sites that had moved to their pins' centroids otherwise drew
# flops of the next row across a bank, 270 um from the rest of the tap.
proc row_sites { sites location } {
  if { ![info exists ::env(SCHED_SITES_BY_ROW)] || $::env(SCHED_SITES_BY_ROW) != 1 } {
    return $sites
  }
  set row [nearest_row $::sched_row_y [lindex $location 1]]
  set chosen [dict create]
  dict for {name center} $sites {
    if { [regexp "_${row}(_\\d)?\$" $name] } {
      dict set chosen $name $center
    }
  }
  if { [dict size $chosen] == 0 } {
    return $sites
  }
  return $chosen
}

proc site_centers { members channels } {
  set centers [dict create]
  dict for {site loads} $members {
    lassign [centroid [lmap iterm $loads { pin_location $iterm }]] x y
    if { [regexp {channel_(\d)} $site -> slice] } {
      lassign [dict get $channels $slice] x1 y1 x2 y2
      set x [expr { min(max($x, $x1), $x2) }]
      set y [expr { min(max($y, $y1), $y2) }]
    }
    dict set centers $site [list $x $y]
  }
  return $centers
}

set channels [dict create]
foreach slice $slices {
  dict set channels $slice [list $column_west [expr { [dict get $channel_bottom $slice] + 5.0 }] \
    $column_east [expr { [dict get $channel_top $slice] - 5.0 }]]
}

proc nearest_row { row_y y } {
  set best ""
  dict for {slice center} $row_y {
    if { $best == "" || abs($center - $y) < abs([dict get $row_y $best] - $y) } {
      set best $slice
    }
  }
  return $best
}

# Up to eight gates a site are driven by the tap alone. B0's gate
# count needs more, which the tree builder then drives from the tap.
set gate_tap_limit 8
if { [info exists ::env(SCHED_GATE_TAP_LIMIT)] } {
  set gate_tap_limit $::env(SCHED_GATE_TAP_LIMIT)
}

set tree_nets {}
set row_loads [dict create]
set gate_taps [dict create]
# With SCHED_OWN_TREES the spare gates get taps of their own, since a
# gate's own delay put its flops a level behind the flops of a shared
# tap, and the register taps get trees built here.
set tap_kinds [list registers $registers clock_tap gates $gate_pins clock_gates]
if { $own_trees } {
  set flop_pins {}
  set spare_pins {}
  foreach iterm $registers {
    if { [[$iterm getInst] findITerm GCLK] != "NULL" } {
      lappend spare_pins $iterm
    } else {
      lappend flop_pins $iterm
    }
  }
  set tap_kinds [list registers $flop_pins clock_tap spares $spare_pins clock_tap_spare gates $gate_pins clock_gates]
}
foreach {kind pins cell_name} $tap_kinds {
  set centers [site_centers [site_members $tap_sites $pins] $channels]
  set members [site_members $centers $pins]
  set centers [site_centers $members $channels]
  dict for {site loads} $members {
    if { $kind == "gates" && [llength $loads] > $gate_tap_limit } {
      utl::error FLW 82 "Gate tap $site has [llength $loads] gates, over the fanout limit."
    }
    set location [dict get $centers $site]
    lassign [add_buffer ${cell_name}_$site $tap_cell $loads $location] inst net
    if { $own_trees && $kind == "registers" } {
      build_levels [$net getName] $loads $::own_flop_levels $::own_top_level
    } elseif { $own_trees && $kind == "spares" } {
      build_levels [$net getName] $loads $::own_spare_levels $::own_top_level
    } else {
      lappend tree_nets [$net getName]
    }
    set row [nearest_row $row_y [lindex $location 1]]
    if { $kind == "gates" } {
      dict lappend gate_taps $row [list $location [$inst findITerm A]]
    } else {
      dict lappend row_loads $row [list $location [$inst findITerm A]]
    }
    puts [format "Tap %-6s %-12s %4d pins at %7.1f %7.1f" $kind $site [llength $loads] {*}$location]
  }
}

# ------------------------------------------------------------------
# SRAM clock drivers
# ------------------------------------------------------------------
# Each pair of macros gets a driver at its clock pins on the row
# buffer, which is balanced below to a fixed lead over the registers.
set sram_groups [dict create]
dict for {group clock_pins} $memory_groups {
  set location [centroid [lmap iterm $clock_pins { pin_location $iterm }]]
  lassign [add_buffer clock_sram_$group $tap_cell $clock_pins $location] inst net
  dict set sram_groups [$inst getName] $group
  dict lappend row_loads [nearest_row $row_y [lindex $location 1]] [list $location [$inst findITerm A]]
  puts [format "SRAM clock %-12s %4d macros at %7.1f %7.1f" $group [llength $clock_pins] {*}$location]
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------
# A spine rises from the clock pin along the column's east edge. A hub
# at mid height feeds two branch buffers, each between two slice rows,
# so that every row buffer is the fourth stage from the pin and about
# the same length from it. The gate taps of a row, and its loads in the
# east region, have row buffers of their own at their centroids, since
# nets that ran to them from the spine had edges of 0.26 to 0.5 ns at
# their far ends.
set rows {}
foreach slice $slices {
  set west_loads {}
  set east_loads {}
  foreach load [dict get $row_loads $slice] {
    if { [lindex $load 0 0] > $column_east } {
      lappend east_loads $load
    } else {
      lappend west_loads [lindex $load 1]
    }
  }
  if { [llength $east_loads] > 0 } {
    set location [centroid [lmap load $east_loads { lindex $load 0 }]]
    lassign [add_buffer clock_east_row_$slice $trunk_cell [lmap load $east_loads { lindex $load 1 }] $location] inst net
    lappend west_loads [$inst findITerm A]
  }
  set location [list $spine_x [dict get $row_y $slice]]
  lassign [add_buffer clock_row_$slice $trunk_cell $west_loads $location] inst net
  set loads [list [$inst findITerm A]]
  set taps [dict get $gate_taps $slice]
  set location [centroid [lmap tap $taps { lindex $tap 0 }]]
  lassign [add_buffer clock_gate_row_$slice $trunk_cell [lmap tap $taps { lindex $tap 1 }] $location] inst net
  lappend loads [$inst findITerm A]
  lappend rows [list [dict get $row_y $slice] $loads]
}
set rows [lsort -real -index 0 $rows]

set branch_y [dict create \
  south [expr { ([lindex $rows 0 0] + [lindex $rows 1 0]) / 2.0 }] \
  north [expr { ([lindex $rows 2 0] + [lindex $rows 3 0]) / 2.0 }]]
set branch_loads [dict create \
  south [concat [lindex $rows 0 1] [lindex $rows 1 1]] \
  north [concat [lindex $rows 2 1] [lindex $rows 3 1]]]

set hub_loads {}
foreach side {south north} {
  set loads [dict get $branch_loads $side]
  if { [llength $loads] > 8 } {
    utl::error FLW 81 "Branch $side of the clock spine has [llength $loads] loads, over the fanout limit."
  }
  lassign [add_buffer clock_branch_$side $trunk_cell $loads [list $spine_x [dict get $branch_y $side]]] inst net
  lappend hub_loads [$inst findITerm A]
}
set hub_y [expr { ([dict get $branch_y south] + [dict get $branch_y north]) / 2.0 }]
lassign [add_buffer clock_hub $trunk_cell $hub_loads [list $spine_x $hub_y]] inst net
lassign [add_buffer clock_root $trunk_cell [list [$inst findITerm A]] [list $spine_x [expr { $port_y + 10.0 }]]] clock_root net

# ------------------------------------------------------------------
# Tap trees
# ------------------------------------------------------------------
detailed_placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tree_nets

# The leaves are sized first, since their inputs load the upper cells.
if { $own_trees } {
  set leaf_sizes {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
  set upper_sizes {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  size_by_slew [dict get $::own_cells leaf] $leaf_sizes $::env(SCHED_LEAF_SLEW)
  size_by_slew [dict get $::own_cells upper] $upper_sizes $::env(SCHED_UPPER_SLEW)
  size_by_slew [dict get $::own_cells mid] $buffer_sizes $::env(SCHED_UPPER_SLEW)
  size_by_slew [dict get $::own_cells spare] $buffer_sizes $::env(SCHED_UPPER_SLEW)
  size_by_slew $gate_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $::env(SCHED_UPPER_SLEW)
  if { [info exists ::env(SCHED_EVEN_ROUNDS)] && $::env(SCHED_EVEN_ROUNDS) > 0 } {
    set rounds $::env(SCHED_EVEN_ROUNDS)
    set tolerance $::env(SCHED_EVEN_TOLERANCE)
    even_level [dict get $::own_cells leaf] $leaf_sizes $::env(SCHED_LEAF_SLEW) $rounds $tolerance
    even_level [dict get $::own_cells spare] $buffer_sizes $::env(SCHED_UPPER_SLEW) $rounds $tolerance
    even_level [dict get $::own_cells upper] {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} \
      $::env(SCHED_UPPER_SLEW) $rounds $tolerance
    even_level [dict get $::own_cells mid] $buffer_sizes $::env(SCHED_UPPER_SLEW) $rounds $tolerance
  }
  global_connect
  detailed_placement
}

# ------------------------------------------------------------------
# Balance between branches
# ------------------------------------------------------------------
# The tree builder balances each listed net on its own. Every register
# tap and every clock gate whose registers are early gets a chain of
# buffers in front, up to the latest of them. The SRAM drivers aim at a
# fixed lead ahead of that, because the macros' read paths bind and
# their inputs need most of a nanosecond of hold.
# SCHED_SRAM_LEADS may give a driver group its own lead, as a list of
# group and lead in ns (groups 0 to 3 are the slices' banks).
set sram_lead 0.5
set sram_leads [dict create]
if { [info exists ::env(SCHED_SRAM_LEADS)] } {
  set sram_leads $::env(SCHED_SRAM_LEADS)
}

# Branches are aligned on the middle of their own spread, which keeps
# the widest branch inside the others' window. Pins without a clock are
# left out.
proc middle_arrival { iterms } {
  set times {}
  foreach iterm $iterms {
    set time [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if { [string is double -strict $time] && abs($time) < 1e6 } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clock_tap_* $name] } {
    lappend roots [list $inst [$inst findITerm A] [lindex [clock_network $inst] 0] 0.0]
  } elseif { [dict exists $branch_gates $name] } {
    lappend roots [list $inst [$inst findITerm CLK] [lindex [clock_network $inst] 0] 0.0]
  } elseif { [string match clock_sram_* $name] } {
    set group [dict get $sram_groups $name]
    set lead $sram_lead
    if { [dict exists $sram_leads $group] } {
      set lead [dict get $sram_leads $group]
    }
    lappend roots [list $inst [$inst findITerm A] [lindex [clock_network $inst] 0] $lead]
  }
}

proc branch_arrivals { roots } {
  estimate_parasitics -placement
  return [lmap root $roots { middle_arrival [lindex $root 2] }]
}

proc report_balance { label roots arrivals target } {
  set spread {}
  foreach root $roots arrival $arrivals {
    if { [lindex $root 3] == 0.0 } {
      lappend spread $arrival
    }
  }
  puts [format "Balance %s: branches at %.3f to %.3f ns against %.3f" \
    $label [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# The target lies one stage after the latest branch, so that every
# branch gets a chain that can be trimmed. SCHED_BALANCE_MARGIN sets a
# smaller margin, where the tap and gate buffers are sized after the
# chains. Three rounds add whole stages, rounded down so that hardly any
# branch passes the target.
set arrivals [branch_arrivals $roots]
set clocked_roots {}
set clocked_arrivals {}
foreach root $roots arrival $arrivals {
  if { $arrival == "" } {
    puts "Balance: [[lindex $root 0] getName] clocks no register in this mode, so it gets no chain"
    continue
  }
  lappend clocked_roots $root
  lappend clocked_arrivals $arrival
}
set roots $clocked_roots
set arrivals $clocked_arrivals

# Chains can only delay a branch. With SCHED_ADVANCE_GATES a gated
# branch that arrives after every register tap and SRAM driver is moved
# up its gate tap's tree, to the net of the same polarity that brings it
# nearest the latest of those. On B0 the gates whose registers spread
# over up to 900 um arrived 0.6 ns after the rest, and the chains that
# the others then needed took the flops past 2.5 ns. The latest branches
# go first, because a net takes eight loads at most, and a second pass
# sees the loads that the first one added. Tree cells left without a
# load are removed.
proc advance_gate { input arrival aim } {
  set lead [expr { $arrival - [arrival $input] }]
  set net [$input getNet]
  set parity 0
  set best_net ""
  set best_time $arrival
  set earliest_net ""
  set earliest_time $arrival
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match clock_gates_* [$driver getName]] || [$driver findITerm A] == "NULL" } {
      break
    }
    set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
    if { [get_property $cell is_inverter] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![get_property $cell is_buffer] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    if { $parity != 0 || [input_loads $net] >= 8 } {
      continue
    }
    set time [expr { [arrival [$net getFirstOutput]] + $lead }]
    if { $time < $earliest_time } {
      set earliest_net $net
      set earliest_time $time
    }
    if { $time <= $aim && ($best_net == "" || $time > $best_time) } {
      set best_net $net
      set best_time $time
    }
  }
  if { $best_net == "" } {
    set best_net $earliest_net
    set best_time $earliest_time
  }
  if { $best_net == "" || $best_time > $arrival - 0.02 } {
    return ""
  }

  set old_net [$input getNet]
  $input disconnect
  $input connect $best_net
  while { [input_loads $old_net] == 0 } {
    set driver [[$old_net getFirstOutput] getInst]
    if { [string match clock_gates_* [$driver getName]] } {
      break
    }
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr ::removed_cells
    set old_net $next_net
  }
  return [list $best_net $best_time]
}

if { [info exists ::env(SCHED_ADVANCE_GATES)] && $::env(SCHED_ADVANCE_GATES) == 1 } {
  set aim 0.0
  foreach root $roots arrival $arrivals {
    if { ![dict exists $branch_gates [[lindex $root 0] getName]] } {
      set aim [expr { max($aim, $arrival + [lindex $root 3]) }]
    }
  }

  set advanced 0
  set ::removed_cells 0
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    set late {}
    foreach root $roots arrival $arrivals {
      if { [dict exists $branch_gates [[lindex $root 0] getName]] && $arrival > $aim + $delay_time / 2 } {
        lappend late [list [lindex $root 0] [lindex $root 1] $arrival]
      }
    }
    foreach entry [lsort -real -decreasing -index 2 $late] {
      lassign $entry inst input arrival
      set result [advance_gate $input $arrival [expr { $aim + $delay_time / 2 }]]
      if { $result != "" } {
        incr advanced
        puts [format "Advance %-44s from %6.3f to %6.3f ns on %s" [$inst getName] $arrival \
          [lindex $result 1] [[lindex $result 0] getName]]
      }
    }
    set arrivals [branch_arrivals $roots]
  }
  puts [format "Advance: %d moves of gated branches against %.3f ns, %d tree cells removed" \
    $advanced $aim $::removed_cells]
}
set balance_margin $delay_time
if { [info exists ::env(SCHED_BALANCE_MARGIN)] } {
  set balance_margin $::env(SCHED_BALANCE_MARGIN)
}
set target 0.0
foreach root $roots arrival $arrivals {
  if { [lindex $root 3] == 0.0 } {
    set target [expr { max($target, $arrival + $balance_margin) }]
  }
}

# SCHED_COARSE_DELAY names a delay cell and its delay at the slow
# corner. Each register tap and gate then takes as many of these as fit
# below its first stage, and buffers for the rest, so that the chain can
# still be trimmed. The SRAM drivers keep buffer chains, since their
# short chains could not take up a delay cell's error.
set coarse_cell ""
set coarse_time 0.0
if { [info exists ::env(SCHED_COARSE_DELAY)] } {
  lassign $::env(SCHED_COARSE_DELAY) coarse_cell coarse_time
}

set chains [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  report_balance "round $round" $roots $arrivals $target
  foreach root $roots arrival $arrivals {
    lassign $root inst input sinks lead
    set coarse 0
    if { $round == 1 && $coarse_cell != "" && $lead == 0.0 } {
      set coarse [expr { max(0, int(($target - $arrival - $delay_time) / $coarse_time)) }]
    }
    set stages [expr { max(0, int(($target - $lead - $arrival - $coarse * $coarse_time) / $delay_time + 0.1)) }]
    puts [format "Balance round %d %-44s %4d sinks at %6.3f ns, %d stage(s) and %d delay cell(s) added" \
      $round [$inst getName] [llength $sinks] $arrival $stages $coarse]
    lassign [$inst getLocation] x y
    for { set stage 1 } { $stage <= $coarse } { incr stage } {
      set location [list [microns $x] [microns [expr { $y + 2 * $stage * $dbu }]]]
      lassign [add_buffer clock_delay $coarse_cell [list $input] $location] delay net
      set input [$delay findITerm A]
    }
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set location [list [microns $x] [microns [expr { $y - 2 * $stage * $dbu }]]]
      lassign [add_buffer clock_delay $delay_cell [list $input] $location] delay net
      dict lappend chains [$inst getName] $delay
      set input [$delay findITerm A]
    }
  }
  set arrivals [branch_arrivals $roots]
}

# What is left is under one stage. A chain buffer of the larger size
# loads its driver more and is slower by a few tens of picoseconds. The
# step of each chain is measured with all of its buffers at that size,
# and each chain then keeps it on as many buffers as its remainder needs.
set slow_master [[ord::get_db] findMaster $trim_cell]
set fast_master [[ord::get_db] findMaster $delay_cell]
dict for {name delays} $chains {
  foreach delay $delays {
    $delay swapMaster $slow_master
  }
}
foreach root $roots arrival $arrivals slow_arrival [branch_arrivals $roots] {
  lassign $root inst input sinks lead
  if { ![dict exists $chains [$inst getName]] } {
    continue
  }
  set delays [dict get $chains [$inst getName]]
  set step [expr { max(0.005, ($slow_arrival - $arrival) / [llength $delays]) }]
  set count [expr { min([llength $delays], max(0, round(($target - $lead - $arrival) / $step))) }]
  foreach delay [lrange $delays $count end] {
    $delay swapMaster $fast_master
  }
}

# Short chains trim only a few tens of picoseconds, so branches could
# stay up to a stage early. With SCHED_BALANCE_DRIVERS each branch's
# first buffer (its tap or gate buffer) then takes a size from that
# list. A smaller buffer makes its branch later, a larger one earlier,
# except behind a weak gate, which a large buffer slows.
if { [info exists ::env(SCHED_BALANCE_DRIVERS)] } {
  set drivers {}
  foreach root $roots {
    set inst [lindex $root 0]
    set driver ""
    if { [string match clock_tap_* [$inst getName]] } {
      set driver $inst
    } elseif { [dict exists $branch_gates [$inst getName]] } {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [string match clock_gated* [[$iterm getInst] getName]] } {
          set driver [$iterm getInst]
        }
      }
    }
    lappend drivers $driver
  }

  # Gate buffers held since the gated trees were built are released for
  # the swap and held again after it.
  set held [lmap driver $drivers { expr { $driver != "" && [$driver isDoNotTouch] } }]
  foreach driver $drivers hold $held {
    if { $hold } {
      $driver setDoNotTouch 0
    }
  }

  set choices [lmap root $roots { list }]
  foreach size $::env(SCHED_BALANCE_DRIVERS) {
    set master [[ord::get_db] findMaster $size]
    foreach driver $drivers {
      if { $driver != "" } {
        $driver swapMaster $master
      }
    }
    set choices [lmap choice $choices arrival [branch_arrivals $roots] { lappend choice [list $master $arrival] }]
  }

  # Each branch takes the size whose arrival, measured with every driver
  # at that size, lies nearest a common aim. The aim is chosen within
  # a stage below the target so that the branches' spread is least.
  proc nearest_option { choice goal } {
    set best 0
    for { set index 0 } { $index < [llength $choice] } { incr index } {
      if { abs([lindex $choice $index 1] - $goal) < abs([lindex $choice $best 1] - $goal) } {
        set best $index
      }
    }
    return $best
  }

  set aim $target
  set best_spread 1e9
  for { set step 0 } { $step <= 50 } { incr step } {
    set goal [expr { $target - 0.002 * $step }]
    set times {}
    foreach root $roots driver $drivers choice $choices {
      if { $driver != "" && [lindex $root 3] == 0.0 } {
        lappend times [lindex $choice [nearest_option $choice $goal] 1]
      }
    }
    set spread [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    if { $spread < $best_spread - 0.001 } {
      set aim $goal
      set best_spread $spread
    }
  }
  puts [format "Balance drivers aim at %.3f ns, %.3f ns apart as measured" $aim $best_spread]

  set current {}
  foreach root $roots driver $drivers choice $choices {
    set best 0
    if { $driver != "" } {
      set best [nearest_option $choice [expr { $aim - [lindex $root 3] }]]
      $driver swapMaster [lindex $choice $best 0]
    }
    lappend current $best
  }

  # The chains and resized drivers overlap other cells until they are
  # legalized, which moved branches by up to 0.02 ns, so each round
  # measures a legal placement.
  for { set round 1 } { $round <= 2 } { incr round } {
    detailed_placement
    set resized 0
    set position -1
    foreach root $roots driver $drivers choice $choices arrival [branch_arrivals $roots] {
      incr position
      if { $driver == "" } {
        continue
      }
      set goal [expr { $aim - [lindex $root 3] }]
      set index [lindex $current $position]
      set base [lindex $choice $index 1]
      set best $index
      for { set option 0 } { $option < [llength $choice] } { incr option } {
        set error [expr { abs($arrival + [lindex $choice $option 1] - $base - $goal) }]
        set best_error [expr { abs($arrival + [lindex $choice $best 1] - $base - $goal) }]
        if { $error < $best_error - 0.002 } {
          set best $option
        }
      }
      if { $best != $index } {
        $driver swapMaster [lindex $choice $best 0]
        lset current $position $best
        incr resized
      }
    }
    puts "Balance drivers round $round: $resized resized"
  }
  foreach driver $drivers hold $held {
    if { $hold } {
      $driver setDoNotTouch 1
    }
  }
}

report_balance final $roots [branch_arrivals $roots] $target

# ------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------
# The APB registers sit under their pins in the north-east, so one tap
# at their centroid feeds their small tree.
set apb_net [[$block findBTerm clk_apb] getNet]
set apb_sinks [$apb_net getITerms]
set apb_location [centroid [lmap iterm $apb_sinks { pin_location $iterm }]]
# With SCHED_APB_TAP_AT_PIN the tap stands at the clk_apb pin, so that
# the port's weak driver sees a short wire.
if { [info exists ::env(SCHED_APB_TAP_AT_PIN)] && $::env(SCHED_APB_TAP_AT_PIN) == 1 } {
  set apb_box [[lindex [[$block findBTerm clk_apb] getBPins] 0] getBBox]
  set apb_location [list [microns [expr { ([$apb_box xMin] + [$apb_box xMax]) / 2 }]] \
    [microns [expr { ([$apb_box yMin] + [$apb_box yMax]) / 2 }]]]
}
lassign [add_buffer clock_apb $tap_cell $apb_sinks $apb_location] apb_tap apb_tap_net

# Timing repair after the stage resized and rebuffered the trees built
# here, which the stage's own call does not build, until the registers
# lay 0.65 ns apart. Every cell of the core tree and the APB tap is
# kept as built.
set tree_cells [list [get_cells [$apb_tap getName]]]
foreach inst [lindex [clock_network $clock_root] 1] {
  if { [$inst findITerm GCLK] == "NULL" } {
    lappend tree_cells [get_cells [$inst getName]]
  }
}
set_dont_touch $tree_cells
puts "Core clock cells kept: [llength $tree_cells]"
detailed_placement

# ------------------------------------------------------------------
# Trim of the core trees (SCHED_TRIM_WINDOW)
# ------------------------------------------------------------------
# The chains balance branches on their middles in stages of 0.1 ns, so
# a few leaves of the early or widest branches stay outside the window
# that holds the rest. The tree cells, spare gates and registers around
# them are changed last, on the legal placement. The SRAM clock pins
# are held where the balance put them.
if { $own_trees && [info exists ::env(SCHED_TRIM_WINDOW)] } {
  lassign [clock_network $clock_root] core_sinks core_network
  set core_cells {}
  foreach inst $core_network {
    if { [regexp {^(ctree_|clock_tap_|clock_delay|clock_gated)} [$inst getName]] } {
      lappend core_cells $inst
    }
  }
  set core_flops {}
  set core_macros {}
  foreach iterm $core_sinks {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend core_macros $iterm
    } else {
      lappend core_flops $iterm
    }
  }
  set spare_gates {}
  foreach inst $core_network {
    if { [is_leaf_gate $inst $leaf_gate_loads] } {
      lappend spare_gates $inst
    }
  }
  trim_window core [list $clock_root] $core_cells $spare_gates $core_flops $core_macros \
    $::env(SCHED_TRIM_WINDOW) $::env(SCHED_TRIM_SLEW) $::env(SCHED_TRIM_ROUNDS) $::env(SCHED_TRIM_REACH)
}

# With SCHED_REMOVE_UNLOADED the trim's last sweep runs once more here,
# for a tree that the trim left at its last round.
if { [info exists ::env(SCHED_REMOVE_UNLOADED)] && $::env(SCHED_REMOVE_UNLOADED) == 1 } {
  set unloaded_removed [lsearch -all -inline -glob [remove_unloaded $clock_root {}] *dbInst*]
  puts "Core clock cells removed without loads after the trim: [llength $unloaded_removed]"
}

# The core trees stand by now, so the stage's own call builds only the
# APB tree, with the nets behind its clock gates. A spare gate's two
# flops need no tree.
set apb_nets [list [$apb_tap_net getName]]
foreach inst [$block getInsts] {
  set gated_clock [$inst findITerm GCLK]
  if { $gated_clock == "NULL" || [$gated_clock getNet] == "NULL" } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] == $apb_tap_net && ![is_leaf_gate $inst $leaf_gate_loads] } {
    lappend apb_nets [[$gated_clock getNet] getName]
  }
}
puts "APB clock nets: [llength $apb_nets]"
lappend ::env(CTS_ARGS) -clk_nets $apb_nets
