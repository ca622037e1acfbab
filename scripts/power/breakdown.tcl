# ====================================================================
# breakdown.tcl : instance power and clock network of the layout
# ====================================================================

proc input_file { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    puts "POWER ERROR: $variable names no readable file"
    exit 1
  }
  return $::env($variable)
}

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def [input_file POWER_DEF]

set spef [input_file POWER_SPEF]
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if { $divider != "/" } {
  puts "POWER ERROR: the parasitics use the divider '$divider', not '/'"
  exit 1
}
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [input_file POWER_PORTS]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { object } {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# ------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------
# The activity file is read as data. Only its assignments are taken,
# and each is set here through set_power_activity, per nanosecond.
namespace eval ::so {}
set handle [open [input_file POWER_ACTIVITY]]
while { [gets $handle line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } {
    eval $line
  }
}
close $handle
if { ![array exists ::so::activity] } {
  puts "POWER ERROR: the activity file holds no pin activity"
  exit 1
}

set missing {}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [plain_name $pin]
  if { [info exists ::so::activity($name)] } {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
  } elseif { [get_property $pin direction] != "internal" && [$pin net] != "NULL"
             && ![$pin is_pwr_gnd] } {
    lappend missing $name
  }
}
foreach port [get_ports *] {
  set name [plain_name $port]
  if { [info exists ::so::activity($name)] } {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
  }
}
puts "Activity set on $annotated pins, missing on [llength $missing]"
set handle [open $out_dir/unannotated.txt w]
puts $handle [join $missing \n]
close $handle

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------
# Buffers, inverters and clock gates below each clock port are the
# network. Each gets its stage from the port, its driver and the
# nearest clock gate above it. Every other pin reached is a sink.
proc is_repeater { master } {
  set cell [lindex [get_lib_cells [$master getName]] 0]
  if { $cell == "" } {
    return 0
  }
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

array set network {}
array set sinks {}
set gates {}
foreach port_name {clk_core clk_apb} {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    puts "POWER ERROR: the layout has no port $port_name"
    exit 1
  }
  set pending [list [list [$bterm getNet] 0 - -]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net stage driver gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set master [$inst getMaster]
      set output "NULL"
      if { ![$master isBlock] } {
        if { [$inst findITerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK" } {
          set output [$inst findITerm GCLK]
        } elseif { [is_repeater $master] } {
          foreach pin_name {X Y} {
            if { [$inst findITerm $pin_name] != "NULL" } {
              set output [$inst findITerm $pin_name]
            }
          }
        }
      }
      if { $output == "NULL" } {
        set sinks($name) [list $port_name [[$iterm getMTerm] getName] [expr { $stage + 1 }] $driver $gate]
        continue
      }
      if { [info exists network($name)] } {
        puts "POWER ERROR: $name is reached twice in the clock network"
        exit 1
      }
      set below_gate $gate
      if { [$inst findITerm GCLK] != "NULL" } {
        set below_gate $name
      }
      set network($name) [list $port_name [expr { $stage + 1 }] $driver $gate]
      if { [$inst findITerm GCLK] != "NULL" } {
        lappend gates $name
      }
      if { [$output getNet] != "NULL" } {
        lappend pending [list [$output getNet] [expr { $stage + 1 }] $name $below_gate]
      }
    }
  }
}
puts "Clock network: [array size network] cells, [array size sinks] sinks"

# ------------------------------------------------------------------
# Power of every instance, then of the flops' clock pins alone
# ------------------------------------------------------------------
set scene [sta::cmd_scene]
array set power {}
foreach inst [sta::network_leaf_instances] {
  set power([string map {\\ {}} [get_full_name $inst]]) [sta::instance_power $inst $scene]
}
report_power > $out_dir/report_power.txt

# Every pin of a sink flop but its clock pin is set to no transitions,
# with its duty kept, so that the state conditions of the clock pin's
# tables read as before. What the flop then draws is its clock pin.
# The duty comes from the activity file, because reading a pin's
# activity back would propagate the whole design after every change.
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if { ![info exists sinks($name)] || ![string match sg13g2_*df* $cell] } {
    continue
  }
  lappend flops $inst
  set clock_pin [lindex $sinks($name) 1]
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    if { [get_property $pin lib_pin_name] == $clock_pin } {
      continue
    }
    set name [plain_name $pin]
    if { [info exists ::so::activity($name)] } {
      set_power_activity -pins $pin -density 0.0 -duty [lindex $::so::activity($name) 1]
    }
  }
}
array set clock_power {}
foreach inst $flops {
  set clock_power([string map {\\ {}} [get_full_name $inst]]) [sta::instance_power $inst $scene]
}
puts "Clock pins alone on [llength $flops] flops"

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
set table [open $out_dir/cells.tsv w]
puts $table [join {instance cell area_um2 internal_w switching_w leakage_w total_w
  clock_pin_internal_w clock stage driver gate sink_pin} \t]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { ![info exists power($name)] } {
    puts "POWER ERROR: $name ([$master getName]) has no power, no Liberty cell"
    exit 1
  }
  set clock_pin_internal -
  if { [info exists clock_power($name)] } {
    set clock_pin_internal [lindex $clock_power($name) 0]
  }
  set clock -
  set stage -
  set driver -
  set gate -
  set sink_pin -
  if { [info exists network($name)] } {
    lassign $network($name) clock stage driver gate
  } elseif { [info exists sinks($name)] } {
    lassign $sinks($name) clock sink_pin stage driver gate
  }
  puts $table [join [list $name [$master getName] [format %.4f $area] {*}$power($name) \
    $clock_pin_internal $clock $stage $driver $gate $sink_pin] \t]
}
close $table

# Clock and gated clock of every gate, in transitions a second, which
# give the share of the edges that the gate passes
set table [open $out_dir/gates.tsv w]
puts $table [join {instance clock_hz gated_hz} \t]
foreach name $gates {
  foreach pin_name {CLK GCLK} {
    if { ![info exists ::so::activity($name.$pin_name)] } {
      puts "POWER ERROR: the activity file has no $pin_name of the clock gate $name"
      exit 1
    }
  }
  puts $table [join [list $name [lindex $::so::activity($name.CLK) 0] [lindex $::so::activity($name.GCLK) 0]] \t]
}
close $table

# Nets between instances, for the attribution of unnamed cells
set table [open $out_dir/pins.tsv w]
puts $table [join {net instance pin direction} \t]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set net_name [string map {\\ {}} [$net getName]]
  foreach iterm [$net getITerms] {
    set direction input
    if { [$iterm isOutputSignal] } {
      set direction output
    }
    puts $table [join [list $net_name [string map {\\ {}} [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] $direction] \t]
  }
  foreach bterm [$net getBTerms] {
    set direction port_input
    if { [$bterm getIoType] == "OUTPUT" } {
      set direction port_output
    }
    puts $table [join [list $net_name [$bterm getName] - $direction] \t]
  }
}
close $table

puts "POWER ANALYSIS DONE"
