# SETTINGS
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(REPORT_CORNER)

# LIBRARIES
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
read_liberty $platform/lib/$cell_lib($corner).lib
foreach lib [glob $sram_lib/*_$sram_suffix($corner).lib] {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

# DAMAGED INPUT
# For the check's own test only: the first clock gate found is clocked
# through an AND gate, a cell that the walk below does not pass, so that the
# walk must miss its registers while the timer still clocks them.
if {[info exists ::env(REPORT_DAMAGE)] && $::env(REPORT_DAMAGE) eq "1"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} break
  }
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] damage_and]
  $and_gate setLocation {*}[$inst getLocation]
  $and_gate setPlacementStatus PLACED
  set damaged_net [odb::dbNet_create $block damage_net]
  $clock_pin disconnect
  $clock_pin connect $damaged_net
  [$and_gate findITerm X] connect $damaged_net
  [$and_gate findITerm A] connect $clock_net
  [$and_gate findITerm B] connect $clock_net
  puts "TREE damaged: [$inst getName] clocked through damage_and"
}

# PARASITICS
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(LAYER_RC)
}

# FUNCTIONAL CONSTRAINTS
set ::clock_tree_built 1
set brx_scan_case 0
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(REPORT_SPEF)] || $::env(REPORT_SPEF) eq ""} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# CLOCK NETWORK
# Walks from each clock port through buffers, inverters, delay cells and
# clock gates. Each cell records its stage count from the port and the
# nearest gate above.
proc arrival {inst pin} {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    return ""
  }
  return $value
}

set cells [dict create]
set sinks [dict create]
foreach clock {clk ring_clk} {
  set pending [list [list [[$block findBTerm $clock] getNet] 0 ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net stage gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set output GCLK
        set below [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        set below $gate
      } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        dict set sinks [$inst getName] [list $clock $stage $gate $master]
        continue
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      dict set cells [$inst getName] [list $clock [expr {$stage + 1}] $gate $master]
      if {$next ne "NULL"} {
        lappend pending [list $next [expr {$stage + 1}] $below]
      }
    }
  }
}

# CELLS BY KIND
# Cells inserted after the tree carry the names that post_cts.tcl gives them.
set patch_prefixes {
  sram_clock_buf sram_clock_tap clock_sink_buf port_clock_buf port_clock_tap clock_delay_buf clock_balance_tap
  clock_tap_repeater clock_gate_buf clock_eco_buf slew_buf clock_port_repeater
}
foreach clock {clk ring_clk} {
  set by_master [dict create]
  set gates 0
  set patches [dict create]
  dict for {name entry} $cells {
    lassign $entry cell_clock stage gate master
    if {$cell_clock ne $clock} continue
    if {[string match sg13g2_*lgcp_* $master]} {
      incr gates
      continue
    }
    if {[string match clkload* $name]} {
      dict incr by_master "$master (dummy load)"
      continue
    }
    dict incr by_master $master
    foreach prefix $patch_prefixes {
      if {[string match ${prefix}* $name]} {
        dict incr patches "$prefix $master"
      }
    }
  }
  set total 0
  set text {}
  set loads 0
  foreach master [lsort [dict keys $by_master]] {
    if {[string match "* (dummy load)" $master]} {
      incr loads [dict get $by_master $master]
    } else {
      incr total [dict get $by_master $master]
    }
    lappend text "$master [dict get $by_master $master]"
  }
  puts "TREE $corner $clock buffers $total dummy loads $loads ([join $text {, }]) gates $gates"
  set text {}
  foreach key [lsort [dict keys $patches]] {
    lappend text "$key [dict get $patches $key]"
  }
  puts "TREE $corner $clock patches [join $text {, }]"
}

# COMPLETENESS
# Every register clock pin that the timer assigns to a clock must be reached
# by the walk, or the counts below would leave a subtree out.
set missed 0
foreach clock {clk ring_clk} {
  set walked 0
  dict for {name entry} $sinks {
    if {[lindex $entry 0] eq $clock && ![[[$block findInst $name] getMaster] isBlock]} {
      incr walked
    }
  }
  set timed 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr timed
    }
  }
  if {$walked != $timed} {
    puts "TREE $corner $clock walk reached $walked of $timed register clock pins"
    set missed 1
  }
}
if {$missed} {
  puts "TREE $corner FAIL: the walk missed register clock pins"
  exit 1
}

# LEVELS AND INSERTION DELAY
set register_arrivals [dict create clk {} ring_clk {}]
foreach clock {clk ring_clk} {
  set stages {}
  set arrivals {}
  dict for {name entry} $sinks {
    lassign $entry sink_clock stage gate master
    if {$sink_clock ne $clock} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    lappend stages $stage
    set value [arrival $inst CLK]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  dict set register_arrivals $clock $arrivals
  set stages [lsort -integer $stages]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "TREE %s %s registers %d stages %d to %d (mean %.1f) insertion min %.3f mean %.3f max %.3f spread %.3f" \
    $corner $clock [llength $stages] [lindex $stages 0] [lindex $stages end] \
    [expr {double([tcl::mathop::+ {*}$stages]) / [llength $stages]}] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  dict set register_arrivals $clock $mean
}

# CLOCK GATES
# Lateness is the mean arrival at a gate's registers less the mean of every
# register of its clock. Subtree delay counts from the gate's clock pin.
set gate_sinks [dict create]
dict for {name entry} $sinks {
  lassign $entry sink_clock stage gate master
  if {$gate ne ""} {
    dict lappend gate_sinks $gate [list $name $stage]
  }
}
dict for {name entry} $cells {
  lassign $entry clock stage gate master
  if {![string match sg13g2_*lgcp_* $master]} continue
  set inst [$block findInst $name]
  set gate_arrival [arrival $inst CLK]
  set stages_below 0
  set arrivals {}
  set count 0
  if {[dict exists $gate_sinks $name]} {
    foreach sink [dict get $gate_sinks $name] {
      lassign $sink sink_name sink_stage
      incr count
      set stages_below [expr {max($stages_below, $sink_stage - $stage)}]
      set value [arrival [$block findInst $sink_name] CLK]
      if {$value ne ""} {
        lappend arrivals $value
      }
    }
  }
  if {[llength $arrivals] == 0 || $gate_arrival eq ""} {
    puts [format "TREE %s gate %s %s registers %d untimed" $corner $name $clock $count]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "TREE %s gate %s %s registers %d stages %d clock pin %.3f subtree %.3f lateness %+.3f" \
    $corner $name $clock $count $stages_below $gate_arrival [expr {$mean - $gate_arrival}] \
    [expr {$mean - [dict get $register_arrivals $clock]}]]
}

# CLOCK CELL POWER
# With sign-off's instance table, the clock network's cells and their share.
if {[info exists ::env(REPORT_POWER)] && $::env(REPORT_POWER) ne ""} {
  set clock_cells [dict create]
  dict for {name entry} $cells {
    dict set clock_cells [string map {\\ {}} $name] 1
  }
  set table [open $::env(REPORT_POWER)]
  gets $table header
  set rows {}
  set total 0.0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage power
    if {![dict exists $clock_cells $name]} continue
    lappend rows [list $name $master $power]
    set total [expr {$total + $power}]
  }
  close $table
  puts [format "TREE power clock cells %d total %.3f mW" [llength $rows] [expr {$total * 1e3}]]
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
    lassign $row name master power
    puts [format "TREE power %-40s %-16s %.4f mW" $name $master [expr {$power * 1e3}]]
  }
}
