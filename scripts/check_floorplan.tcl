# ====================================================================
# check_floorplan.tcl : floorplan, pins, spares and scan chains
# ====================================================================

set failures 0
proc verdict { ok name detail } {
  if { !$ok } {
    incr ::failures
  }
  puts [format "%-4s  %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
}

foreach name {CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF CHECK_CONFIG CHECK_LEFS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  setup                  $name is not set"
    exit 1
  }
}
set reference_def ""
if { [info exists ::env(CHECK_REFERENCE_DEF)] } {
  set reference_def $::env(CHECK_REFERENCE_DEF)
}
foreach file [concat $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_PLACED_DEF) $::env(CHECK_CONFIG) \
                $::env(CHECK_LEFS) $reference_def] {
  if { ![file readable $file] } {
    puts "FAIL  setup                  $file cannot be read"
    exit 1
  }
}

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
set util_tolerance    1.0
set min_gap           1.0
set spare_reach       100.0
set max_chain         600
set chain_count       12
set apb_chain         11
set bank_master       RM_IHPSG13_1P_256x64_c2_bm_bist
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers        {Metal2 Metal3 Metal4 Metal5}
set aspect_range      {1.25 1.35}
set row_height        3.78
set track_pitch       0.42
set spare_recipe {
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_inv_1      2
  sg13g2_mux2_1     2
  sg13g2_xor2_1     1
  sg13g2_and2_1     1
  sg13g2_or2_1      1
  sg13g2_a21oi_1    1
  sg13g2_sdfrbpq_1  2
}
set pin_edges {
  trk_*       west
  path_*      east
  apb_*       north
  clk_apb     north
  rst_apb_n   north
  scan_*      south
  clk_core    south
  rst_core_n  south
}

# Settings from the flow configuration. An included file is taken
# from the folder of the file that includes it, and later lines win.
proc read_settings { file depth } {
  if { $depth > 4 || ![file readable $file] } {
    verdict 0 settings "$file cannot be read"
    return
  }
  set config [open $file]
  foreach line [split [read $config] \n] {
    if { [regexp {^\s*-?include\s+.*?([^/)\s]+)\s*$} $line -> included] } {
      read_settings [file join [file dirname $file] $included] [expr { $depth + 1 }]
    } elseif { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
      dict set ::settings $key $value
    }
  }
  close $config
}
set settings [dict create]
read_settings $::env(CHECK_CONFIG) 0

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    verdict 0 settings "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

# ------------------------------------------------------------------
# Geometry procedures, in microns
# ------------------------------------------------------------------
proc load_def { def } {
  if { [[ord::get_db] getChip] != "NULL" } {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Area of a union of boxes, clipped to a window
proc union_area { boxes window } {
  lassign $window wx1 wy1 wx2 wy2
  set xs [list $wx1 $wx2]
  set ys [list $wy1 $wy2]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr { max($x1, $wx1) }]
    set y1 [expr { max($y1, $wy1) }]
    set x2 [expr { min($x2, $wx2) }]
    set y2 [expr { min($y2, $wy2) }]
    if { $x2 <= $x1 || $y2 <= $y1 } {
      continue
    }
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set cx [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2 }]
      set cy [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2 }]
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if { $cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2 } {
          set area [expr { $area + ([lindex $xs [expr { $i + 1 }]] - [lindex $xs $i])
                           * ([lindex $ys [expr { $j + 1 }]] - [lindex $ys $j]) }]
          break
        }
      }
    }
  }
  return $area
}

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc std_cells { } {
  set cells {}
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if { [[$inst getMaster] isBlock] || [string match *FILL* $type] || [string match *TAP* $type] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_area { cells } {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

# Core less macros and placement blockages
proc free_area { } {
  set core [box_um [$::block getCoreArea]]
  set taken {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend taken [box_um [$inst getBBox]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend taken [box_um [$blockage getBBox]]
    }
  }
  lassign $core x1 y1 x2 y2
  return [expr { ($x2 - $x1) * ($y2 - $y1) - [union_area $taken $core] }]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# ------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
verdict [expr { $low == [lindex $signal_layers 0] && $high == [lindex $signal_layers end] }] \
  routing-layers "signal layers $low to $high, required [lindex $signal_layers 0] to [lindex $signal_layers end]"
set io_layers [concat [setting IO_PLACER_H] [setting IO_PLACER_V]]
set outside {}
foreach layer $io_layers {
  if { [lsearch $pin_layers $layer] < 0 } {
    lappend outside $layer
  }
}
verdict [expr { [llength $io_layers] > 0 && $outside == {} }] pin-layer-settings \
  "pin layers $io_layers"
set target_util [expr { 100.0 * [setting SCHED_UTILIZATION] }]
set spare_share [setting SCHED_SPARE_SHARE]
set spare_gates [expr { [dict exists $settings SCHED_SPARE_GATES] && [dict get $settings SCHED_SPARE_GATES] == 1 }]
if { $spare_gates } {
  lappend spare_recipe sg13g2_slgcp_1 1
}

# An unset or unread channel figure fails every channel and pin rule.
set min_channel [setting SCHED_MIN_CHANNEL]
if { ![string is double -strict $min_channel] } {
  if { $min_channel != "" } {
    verdict 0 settings "SCHED_MIN_CHANNEL '$min_channel' is not a number"
  }
  set min_channel Inf
}

# ------------------------------------------------------------------
# Reference layout
# ------------------------------------------------------------------
# A revision that keeps a released floorplan is compared with that
# layout object by object, in database units.
proc box_text { box } {
  return [format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc floorplan_objects { } {
  set outline [list "die [box_text [$::block getDieArea]]" "core [box_text [$::block getCoreArea]]" \
    "rows [llength [$::block getRows]]"]
  set macros {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  set pins {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "[$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
  set grid {}
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend grid "[$net getName] $layer [box_text $sbox]"
      }
    }
  }
  set keepouts {}
  foreach blockage [$::block getBlockages] {
    lappend keepouts "[expr { [$blockage isSoft] ? "soft" : "hard" }] [box_text [$blockage getBBox]]"
  }
  return [dict create outline $outline macros $macros pins $pins grid $grid keep-outs $keepouts]
}

proc compare_objects { kind reference actual } {
  array set wanted {}
  foreach item $reference {
    incr wanted($item)
  }
  set extra {}
  foreach item $actual {
    if { [info exists wanted($item)] && $wanted($item) > 0 } {
      incr wanted($item) -1
    } else {
      lappend extra $item
    }
  }
  set missing {}
  foreach item [array names wanted] {
    if { $wanted($item) > 0 } {
      lappend missing $item
    }
  }
  set ok [expr { [llength $reference] > 0 && $missing == {} && $extra == {} }]
  set detail "[llength $actual] against [llength $reference] of the reference"
  if { !$ok } {
    append detail ", [llength $missing] missing [lrange [lsort $missing] 0 1],\
      [llength $extra] not in the reference [lrange [lsort $extra] 0 1]"
  }
  verdict $ok reference-$kind $detail
}

if { $reference_def != "" } {
  load_def $reference_def
  set reference_objects [floorplan_objects]
}

# ------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------
load_def $::env(CHECK_FLOORPLAN_DEF)
set floorplan_outline [list [box_text [$::block getDieArea]] [box_text [$::block getCoreArea]]]
set floorplan_area [cell_area [std_cells]]
set floorplan_free [free_area]
set floorplan_util [expr { 100.0 * $floorplan_area * (1.0 + $spare_share) / $floorplan_free }]
if { $reference_def == "" } {
  verdict [expr { abs($floorplan_util - $target_util) <= $util_tolerance }] utilization \
    [format "%.2f %% with spares (cells %.0f um2, free %.0f um2), target %.1f +- %.1f %%" \
      $floorplan_util $floorplan_area $floorplan_free $target_util $util_tolerance]
} else {
  # In the reference's outline the figure is the revision's own, and
  # only a fuller core than the reference's target is refused, or than
  # SCHED_UTILIZATION_LIMIT (per cent) where a revision sets it.
  set util_limit [expr { $target_util + $util_tolerance }]
  if { [dict exists $settings SCHED_UTILIZATION_LIMIT] } {
    set util_limit [dict get $settings SCHED_UTILIZATION_LIMIT]
  }
  verdict [expr { $floorplan_util <= $util_limit }] utilization \
    [format "%.2f %% with spares (cells %.0f um2, free %.0f um2) in the reference outline, at most %.1f %%" \
      $floorplan_util $floorplan_area $floorplan_free $util_limit]
}

# ------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------
load_def $::env(CHECK_PLACED_DEF)
set cells [std_cells]
set unplaced 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict [expr { $unplaced == 0 && [llength $cells] > 0 }] placed \
  "[llength $cells] cells, $unplaced not placed"
puts [format "INFO  %-22s %.2f %% of the free core" placed-utilization \
  [expr { 100.0 * [cell_area $cells] / [free_area] }]]

if { $reference_def != "" } {
  set placed_objects [floorplan_objects]
  foreach kind {outline pins macros grid keep-outs} {
    compare_objects $kind [dict get $reference_objects $kind] [dict get $placed_objects $kind]
  }
}

# macros
set macros {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set tight {}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    lassign [box_um [$first getBBox]] ax1 ay1 ax2 ay2
    lassign [box_um [$second getBBox]] bx1 by1 bx2 by2
    set gap [expr { max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2) }]
    if { $gap < $min_gap - 1e-6 } {
      lappend tight [format "%s and %s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}
verdict [expr { [llength $macros] == 10 && $tight == {} }] macro-gaps \
  "[llength $macros] macros, [llength $tight] pairs under $min_gap um [lrange $tight 0 2]"

set intruders {}
set grid [dict create]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set reach [list [expr { $x1 - $min_gap }] [expr { $y1 - $min_gap }] \
    [expr { $x2 + $min_gap }] [expr { $y2 + $min_gap }]]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
    lassign $reach rx1 ry1 rx2 ry2
    if { $cx1 < $rx2 && $cx2 > $rx1 && $cy1 < $ry2 && $cy2 > $ry1 } {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict [expr { $intruders == {} }] keep-outs \
  "[llength $intruders] cells within $min_gap um of a macro [lrange $intruders 0 2]"

# bank column: A banks R0 over B banks MX in each slice
set wrong {}
set banks [dict create]
foreach inst $macros {
  set name [$inst getName]
  if { [[$inst getMaster] getName] != $bank_master } {
    continue
  }
  if { ![regexp {slice\D{0,3}(\d)} $name -> slice] || ![regexp -nocase {bank_?([ab])[^a-z]} "$name." -> bank] } {
    lappend wrong "$name unnamed"
    continue
  }
  set bank [string tolower $bank]
  dict set banks $slice $bank $inst
  set want [expr { $bank == "a" ? "R0" : "MX" }]
  if { [$inst getOrient] != $want } {
    lappend wrong "$name [$inst getOrient]"
  }
}
dict for { slice pair } $banks {
  if { ![dict exists $pair a] || ![dict exists $pair b] } {
    lappend wrong "slice $slice incomplete"
    continue
  }
  lassign [box_um [[dict get $pair a] getBBox]] ax1 ay1
  lassign [box_um [[dict get $pair b] getBBox]] bx1 by1 bx2 by2
  if { $ay1 <= $by2 || abs($ax1 - $bx1) > 1e-3 } {
    lappend wrong "slice $slice A not above B"
  }
}
verdict [expr { [dict size $banks] == 4 && $wrong == {} }] macro-orientation \
  "[dict size $banks] slices [lrange $wrong 0 3]"

# channels between the banks of each slice
set row_units [expr { round($row_height * $dbu) }]
set track_units [expr { round($track_pitch * $dbu) }]
set narrow {}
set lowest Inf
foreach slice [lsort [dict keys $banks]] {
  set pair [dict get $banks $slice]
  if { ![dict exists $pair a] || ![dict exists $pair b] } {
    lappend narrow "slice $slice incomplete"
    continue
  }
  set height [expr { [[[dict get $pair a] getBBox] yMin] - [[[dict get $pair b] getBBox] yMax] }]
  set lowest [expr { min($lowest, [um $height]) }]
  puts [format "      channel  slice %s %8.2f um %4d rows %5d Metal3 tracks" $slice [um $height] \
    [expr { $height / $row_units }] [expr { $height / $track_units }]]
  if { [um $height] < $min_channel } {
    lappend narrow [format "slice %s %.2f um" $slice [um $height]]
  }
}
verdict [expr { [dict size $banks] == 4 && $narrow == {} }] channels \
  [format "%d slices, lowest %.2f um, at least %s um %s" [dict size $banks] $lowest $min_channel \
    [lrange $narrow 0 3]]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
lassign [box_um [$::block getDieArea]] x1 y1 x2 y2
set die_width [expr { $x2 - $x1 }]
set die_height [expr { $y2 - $y1 }]
lassign [box_um [$::block getCoreArea]] x1 y1 x2 y2
set core_width [expr { $x2 - $x1 }]
set core_height [expr { $y2 - $y1 }]
set aspect [expr { $die_height > 0 ? $die_width / $die_height : 0.0 }]
lassign $aspect_range aspect_low aspect_high
set outline_faults {}
if { $aspect < $aspect_low || $aspect > $aspect_high } {
  lappend outline_faults [format "aspect %.3f outside %s to %s" $aspect $aspect_low $aspect_high]
}

# Both DEFs must hold DIE_AREA and CORE_AREA to the database unit. A
# figure finer than the database unit is refused, since no DEF can
# hold it.
set wanted_outline {}
foreach name {DIE_AREA CORE_AREA} {
  set figures {}
  if { [dict exists $settings $name] } {
    set figures [regexp -all -inline {\S+} [dict get $settings $name]]
  }
  set box {}
  foreach figure $figures {
    if { [string is double -strict $figure] && abs($figure * $dbu - round($figure * $dbu)) < 1e-6 } {
      lappend box [expr { round($figure * $dbu) }]
    }
  }
  if { $figures == {} } {
    lappend outline_faults "$name is empty"
  } elseif { [llength $box] != 4 || [llength $figures] != 4 } {
    lappend outline_faults "$name '$figures' is not four figures on the database grid"
  }
  lappend wanted_outline [join $box]
}
set placed_outline [list [box_text [$::block getDieArea]] [box_text [$::block getCoreArea]]]
foreach def {floorplan placed} outline [list $floorplan_outline $placed_outline] {
  foreach kind {die core} name {DIE_AREA CORE_AREA} have $outline want $wanted_outline {
    if { [llength $want] == 4 && $have != $want } {
      lappend outline_faults "$def $kind $have against $name $want"
    }
  }
}
verdict [expr { $outline_faults == {} }] outline \
  [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2), aspect %.3f (%s to %s) %s" \
    $die_width $die_height [expr { $die_width * $die_height }] $core_width $core_height \
    [expr { $core_width * $core_height }] $aspect $aspect_low $aspect_high [lrange $outline_faults 0 4]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
lassign [box_um [$::block getDieArea]] die_x1 die_y1 die_x2 die_y2
set column_x2 $die_x1
foreach inst $macros {
  if { [[$inst getMaster] getName] == $bank_master } {
    set column_x2 [expr { max($column_x2, [lindex [box_um [$inst getBBox]] 2]) }]
  }
}
set misplaced {}
set checked 0
foreach bterm [$::block getBTerms] {
  set name [$bterm getName]
  set sig [[$bterm getNet] getSigType]
  if { $sig == "POWER" || $sig == "GROUND" } {
    continue
  }
  set edge ""
  foreach { pattern side } $pin_edges {
    if { [string match $pattern $name] } {
      set edge $side
      break
    }
  }
  set pins [$bterm getBPins]
  if { $edge == "" || [llength $pins] == 0 } {
    lappend misplaced "$name unassigned"
    continue
  }
  incr checked
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      set at [dict create west [expr { abs($x1 - $die_x1) < 1e-3 }] east [expr { abs($x2 - $die_x2) < 1e-3 }] \
        south [expr { abs($y1 - $die_y1) < 1e-3 }] north [expr { abs($y2 - $die_y2) < 1e-3 }]]
      if { ![dict get $at $edge] } {
        lappend misplaced "$name not on the $edge edge"
      } elseif { [lsearch $pin_layers $layer] < 0 } {
        lappend misplaced "$name on $layer"
      } elseif { ($edge == "north" || $edge == "south") && $x1 < $column_x2 } {
        lappend misplaced "$name west of the column"
      } elseif { $edge == "west" && abs(($y1 + $y2) / 2 - ($die_y1 + $die_y2) / 2) > ($die_y2 - $die_y1) / 6 } {
        lappend misplaced "$name off mid height"
      }
    }
  }
}
verdict [expr { $checked > 0 && $misplaced == {} }] pin-sides \
  "$checked ports, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# pins over macros
# A pin is over a macro when its centre lies inside the macro's span
# along the edge and the macro is nearer that edge than a channel. The
# test is made in database units and on the centre, because the first
# east pin (path_data[0]) of every revision sits on the track of the
# path queue's top edge, half its width over the macro's outline, and
# is routed clear of it.
set die [$::block getDieArea]
set channel_units [expr { $min_channel * $dbu }]
set over {}
set signal_pins 0
foreach bterm [$::block getBTerms] {
  set sig [[$bterm getNet] getSigType]
  if { $sig == "POWER" || $sig == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr signal_pins
      if { [$box yMax] == [$die yMax] } {
        set edge north
      } elseif { [$box yMin] == [$die yMin] } {
        set edge south
      } elseif { [$box xMax] == [$die xMax] } {
        set edge east
      } elseif { [$box xMin] == [$die xMin] } {
        set edge west
      } else {
        continue
      }
      lassign [expr { $edge == "north" || $edge == "south" ? {xMin xMax} : {yMin yMax} }] low high
      set twice_centre [expr { [$box $low] + [$box $high] }]
      foreach inst $macros {
        set macro [$inst getBBox]
        switch $edge {
          north { set gap [expr { [$die yMax] - [$macro yMax] }] }
          south { set gap [expr { [$macro yMin] - [$die yMin] }] }
          east  { set gap [expr { [$die xMax] - [$macro xMax] }] }
          west  { set gap [expr { [$macro xMin] - [$die xMin] }] }
        }
        if { $gap < $channel_units && $twice_centre > 2 * [$macro $low] && $twice_centre < 2 * [$macro $high] } {
          lappend over "[$bterm getName] over [$inst getName]"
        }
      }
    }
  }
}
verdict [expr { $signal_pins > 0 && [llength $macros] > 0 && $over == {} }] pins-over-macros \
  "$signal_pins signal pins, [llength $over] over a macro within $min_channel um of their edge [lrange $over 0 3]"

# supply pins on TopMetal1, nothing on TopMetal2
set supply_layers {}
foreach net [$::block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "TopMetal2" } {
        dict incr supply_layers TopMetal2-wire
      }
    }
  }
}
verdict [expr { [dict keys $supply_layers] == {TopMetal1} }] supply-pins \
  "supply pin shapes by layer: $supply_layers"

# ------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------
set clusters [dict create]
foreach inst $cells {
  if { [regexp {^(spare_\d+)_} [$inst getName] -> cluster] } {
    dict lappend clusters $cluster $inst
  }
}
set short {}
set centres {}
set spare_area 0.0
dict for { cluster members } $clusters {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set sum_x [expr { $sum_x + ($x1 + $x2) / 2 }]
    set sum_y [expr { $sum_y + ($y1 + $y2) / 2 }]
  }
  set spare_area [expr { $spare_area + [cell_area $members] }]
  lappend centres [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  foreach { master count } $spare_recipe {
    if { ![dict exists $counts $master] || [dict get $counts $master] < $count } {
      lappend short "$cluster lacks $master"
    }
  }
}
verdict [expr { [dict size $clusters] > 0 && $short == {} }] spare-clusters \
  "[dict size $clusters] clusters [lrange $short 0 2]"
verdict [expr { $spare_area >= $spare_share * $floorplan_area }] spare-area \
  [format "%.0f um2, %.2f %% of the floorplan cell area, required %.0f %%" $spare_area \
    [expr { 100.0 * $spare_area / max(1.0, $floorplan_area) }] [expr { 100.0 * $spare_share }]]

set farthest 0.0
set far_cell ""
foreach inst $cells {
  if { [is_spare $inst] } {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  set nearest 1e30
  foreach centre $centres {
    set distance [expr { hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) }]
    if { $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
if { [llength $centres] == 0 } {
  verdict 0 spare-reach "no spare cluster"
} else {
  verdict [expr { $farthest <= $spare_reach }] spare-reach \
    [format "farthest cell %.1f um from a cluster (%s), limit %.0f um" $farthest $far_cell $spare_reach]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind != "pin" } {
      return ""
    }
    set gate [$driver getInst]
    if { [[$gate getMaster] findMTerm GCLK] != "NULL" } {
      set net [[$gate findITerm CLK] getNet]
    } elseif { [single_input $gate] != "" } {
      set net [[single_input $gate] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm SCD] != "NULL" }]
}

# Scan data pins and scan outputs behind a net, through buffers
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SCD" && [is_scan_flop $inst] } {
      lappend found [list flop $inst]
    } elseif { [string match *buf* [[$inst getMaster] getName]] } {
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        set found [concat $found [scan_loads $out]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc data_source { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind != "pin" } {
      return ""
    }
    set source [$driver getInst]
    if { [string match *buf* [[$source getMaster] getName]] && [single_input $source] != "" } {
      set net [[single_input $source] getNet]
    } else {
      return $source
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    incr scan_flops
  }
}

set problems {}
set lengths {}
set stitched [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend problems "scan_in\[$index\] missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  set want [expr { $index == $apb_chain ? "clk_apb" : "clk_core" }]
  while { $length <= 10000 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend problems "chain $index breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if { $kind == "port" } {
      set ended $target
      break
    }
    if { [dict exists $stitched $target] } {
      lappend problems "chain $index reaches [$target getName] twice"
      break
    }
    dict set stitched $target $index
    incr length
    set last $target
    if { [clock_of $target] != $want } {
      lappend problems "chain $index holds [$target getName] on [clock_of $target]"
    }
    set net [[$target findITerm Q] getNet]
    if { $net == "NULL" } {
      lappend problems "chain $index stops at [$target getName]"
      break
    }
  }
  lappend lengths $length
  if { $ended != "scan_out\[$index\]" } {
    lappend problems "chain $index ends at '$ended'"
  }
  if { $last != "" && ![is_spare $last] } {
    set source [data_source $last]
    if { $source != "" && ([string match *tiehi* [[$source getMaster] getName]]
         || ([is_scan_flop $source] && [clock_of $source] != [clock_of $last])) } {
      lappend problems "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr { $problems == {} }] scan-chains \
  "lengths $lengths [lrange $problems 0 3]"
verdict [expr { $longest < $max_chain }] scan-length "longest $longest, limit under $max_chain"
verdict [expr { [dict size $stitched] == $scan_flops }] scan-coverage \
  "[dict size $stitched] of $scan_flops scan flops in chains"

# ------------------------------------------------------------------
# Spare clock gates
# ------------------------------------------------------------------
# Every spare flop sits behind its own cluster's gate, whose enable is
# scan_en and whose test input is scan_mode.
proc source_of { net } {
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind != "pin" } {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    if { [string match *buf* [[$inst getMaster] getName]] && [single_input $inst] != "" } {
      set net [[single_input $inst] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return {}
}

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if { [string match *buf* [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL" } {
      set loads [concat $loads [clock_loads [$output getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

if { $spare_gates } {
  set faults {}
  set spare_flops 0
  set gated 0
  dict for { cluster members } $clusters {
    set gates {}
    foreach inst $members {
      if { [$inst findITerm GCLK] != "NULL" } {
        lappend gates $inst
      }
    }
    if { [llength $gates] != 1 } {
      lappend faults "$cluster has [llength $gates] clock gates"
      continue
    }
    set gate [lindex $gates 0]
    set name [$gate getName]

    set enable [[$gate findITerm GATE] getNet]
    if { $enable == "NULL" || [source_of $enable] != {port scan_en} } {
      lappend faults "$name GATE not on scan_en"
    }

    set test_net [[$gate findITerm SCE] getNet]
    if { $test_net == "NULL" || [source_of $test_net] != {port scan_mode} } {
      lappend faults "$name SCE not on scan_mode"
    }
    set domain [clock_of $gate]
    if { $domain != "clk_core" && $domain != "clk_apb" } {
      lappend faults "$name clocked from '$domain'"
    }

    set flop_pins {}
    foreach inst $members {
      if { ![is_scan_flop $inst] } {
        continue
      }
      incr spare_flops
      set clock_pin [$inst findITerm CLK]
      lappend flop_pins $clock_pin
      lassign [source_of [$clock_pin getNet]] kind driver
      if { $kind == "pin" && [$driver getInst] == $gate } {
        incr gated
      } else {
        lappend faults "[$inst getName] not behind $name"
      }
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if { $gated_net != "NULL" } {
      foreach iterm [clock_loads $gated_net] {
        if { [lsearch -exact $flop_pins $iterm] < 0 } {
          lappend faults "$name also clocks [[$iterm getInst] getName]"
        }
      }
    }
  }
  verdict [expr { $faults == {} && $gated > 0 }] spare-gates \
    "$gated of $spare_flops spare flops behind their own cluster's gate [lrange $faults 0 2]"
}

# ------------------------------------------------------------------
# Capture flops at their macros' pins (SCHED_CAPTURE_AT_PINS)
# ------------------------------------------------------------------
# Every A_DOUT pin drives one flop's D pin alone, with no cell between,
# and that pin lies within SCHED_CAPTURE_REACH of the macro pin
# (Manhattan distance). Each macro's farthest capture flop is listed.
if { [dict exists $settings SCHED_CAPTURE_AT_PINS] && [dict get $settings SCHED_CAPTURE_AT_PINS] == 1 } {
  set reach [setting SCHED_CAPTURE_REACH]
  set faults {}
  set captures 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro_far 0.0
    set macro_count 0
    foreach iterm [$inst getITerms] {
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if { $load != $iterm } {
          lappend loads $load
        }
      }
      set load [lindex $loads 0]
      if { [llength $loads] != 1 || [[$load getMTerm] getName] != "D"
           || ![is_scan_flop [$load getInst]] } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one flop's D"
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$load getAvgXY] found flop_x flop_y
      set distance [expr { [um [expr { abs($pin_x - $flop_x) + abs($pin_y - $flop_y) }]] }]
      set macro_far [expr { max($macro_far, $distance) }]
      incr macro_count
      incr captures
      if { $distance > $reach } {
        lappend faults "[[$load getInst] getName] [format %.1f $distance] um from its pin"
      }
    }
    if { $macro_count > 0 } {
      puts [format "      capture  %-40s %3d flops, farthest %6.1f um" [$inst getName] $macro_count $macro_far]
    }
    set farthest [expr { max($farthest, $macro_far) }]
  }
  verdict [expr { $faults == {} && $captures > 0 }] capture-flops \
    "$captures capture flops, farthest [format %.1f $farthest] um from its macro pin (at most $reach) [lrange $faults 0 2]"
}

puts [expr { $failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures" }]
exit [expr { $failures == 0 ? 0 : 1 }]
