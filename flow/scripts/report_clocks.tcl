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

# PARASITICS
# Extracted after routing, estimated by placement before it.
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

# DAMAGED INPUT
# For the check of the spread limit: three delay cells ahead of one register's
# clock pin, which must take the spread over the limit.
if {[info exists ::env(REPORT_DAMAGE)] && $::env(REPORT_DAMAGE) eq "1"} {
  set pin [lindex [all_registers -clock [get_clocks clk] -clock_pins] 0]
  foreach step {1 2 3} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name damage_delay -net_name damage_clock
  }
  puts "Damage: three delay cells ahead of [get_full_name $pin]"
}

# ARRIVALS AND SLEW AT CLOCK PINS
# Registers and macros are reported apart, because the macros are clocked
# ahead of the registers on purpose.
set limit 0.150
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {registers macros} {
    set arrivals {}
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set is_macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set is_macro [$is_macro isBlock]
      if {($kind eq "macros") != $is_macro} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e10} continue
      lappend arrivals $arrival
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {[llength $arrivals] == 0} continue
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCKS %s %s %s pins %d arrival min %.3f mean %.3f max %.3f spread %.3f slew max %.3f (%s) over %.3f: %d" \
      $corner $name $kind [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] $worst_slew $worst_pin $limit $over]
    if {$name eq "clk" && $kind eq "registers"} {
      set clk_spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    }
  }
}

# SPREAD LIMIT
# The register arrival spread of clk, checked on the final layout at slow.
if {[info exists ::env(REPORT_SPREAD_LIMIT)] && $::env(REPORT_SPREAD_LIMIT) ne ""} {
  set spread_limit $::env(REPORT_SPREAD_LIMIT)
  if {![info exists clk_spread]} {
    puts "CLOCKS $corner clk registers: no arrival found, spread limit $spread_limit not checked: FAIL"
    exit 1
  }
  if {$clk_spread > $spread_limit} {
    puts [format "CLOCKS %s clk registers spread %.3f over the limit of %.3f: FAIL" $corner $clk_spread $spread_limit]
    exit 1
  }
  puts [format "CLOCKS %s clk registers spread %.3f within the limit of %.3f" $corner $clk_spread $spread_limit]
}
