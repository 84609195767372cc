# SETTINGS
set step $::env(REPAIR_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES
define_corners slow fast
foreach {corner cells macros} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach lib [glob $sram_lib/*_$macros.lib] {
    read_liberty -corner $corner $lib
  }
}

# DATABASE AND CONSTRAINTS
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/layer_rc.tcl

# EXTRACTION
# The extract session only writes the parasitics and the verdict, and the
# repair session reads the routed database afresh, because extraction drops
# the router's patches from the database in memory.
# Capacitances are scaled by 1.12 at the slow corner and 0.88 at the fast
# corner, as in sign-off, because the kit's extraction rules are nominal.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $results/5_route_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $results/5_route_fast.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_$corner.spef
  }

  # Fanout is left to repair_design, because counting its violations
  # crashes this OpenROAD build.
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators

  # Register arrival spread of clk at slow, which the clock balance below
  # takes down to BRX_CLOCK_ECO_WINDOW. Setup slack under
  # BRX_CLOCK_ECO_SETUP also calls for a round, for the clock balance's
  # last step.
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set wide [expr {$spread > $::env(BRX_CLOCK_ECO_WINDOW) + 0.02}]
  set short [expr {$setup < $::env(BRX_CLOCK_ECO_SETUP)}]
  set verdict [expr {$short || $hold < 0 || $violations > 0 || $wide ? "repair" : "clean"}]
  puts [format "REPAIR setup %.3f ns hold %.3f ns slew and capacitance %d clk spread %.3f ns: %s" \
    $setup $hold $violations $spread $verdict]
  set handle [open $reports/repair_routed.txt w]
  puts $handle $verdict
  close $handle
  exit
}

# REPAIR
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route_$corner.spef
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FLOW_DIR)/scripts/fastroute.tcl
source $::env(FLOW_DIR)/scripts/global_route_layers.tcl
global_route -start_incremental

# The capacitance step after the last round changes only the drivers that
# the extraction finds over their limit, with no clock balance or timing
# repair: in run T19 the rounds' repair_design no longer saw
# u_corr.slot_addr[17] at 313.6 fF against 300 fF, which sign-off failed.
set eco_reroute {}
if {$step eq "repair"} {
  # CLOCK BALANCE ON THE EXTRACTED WIRES
  source $::env(FLOW_DIR)/scripts/clock_balance_routed.tcl

  # PORT REGISTERS BEHIND LONG CLOCK WIRES
  # Sign-off holds the registers on port paths within 0.5 ns of the register
  # mean. A port register clocked more than BRX_PORT_CLOCK_LATE ns after the
  # mean (slow) gets a repeater for the load on its path of the first net of
  # its clock path, from the register up, that spans more than
  # BRX_CLOCK_TAP_SEGMENT um, halfway between the net's driver and that
  # load. In run S16, with no stage added by the balance,
  # u_mbist.bist_fail[6] came out 0.53 ns after the mean behind
  # clknet_3_6__leaf_clk_bist, 620 um of wire from an sg13g2_buf_16 to one
  # sink buffer, which took 0.61 ns, and u_mbist.bist_fail[5] 0.50 ns after
  # it behind clknet_3_2__leaf_clk_bist, 739 um to three loads.
  # Registers whose data pin an input port reaches, or whose output reaches
  # an output port, through buffers alone; the clock, scan and reset ports
  # aside, since sign-off holds scan_en and test_mode constant in func and
  # the resets reach only their synchronizers.
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^(clk|ring_clk|scan_.*|test_mode|rst_n|ring_rst_n)$} [$bterm getName]]} continue
    set down [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$down ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          if {[[$iterm getMTerm] getName] in {D Q}} {
            lappend port_registers $inst
          }
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
          lappend pending [[$inst findITerm [expr {$down ? "X" : "A"}]] getNet]
        }
      }
    }
  }
  set arrivals {}
  set register_arrival [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict set register_arrival [$inst getName] $arrival
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set repeated {}
  foreach inst [lsort -unique $port_registers] {
    set name [$inst getName]
    if {![dict exists $register_arrival $name]} continue
    set late [expr {[dict get $register_arrival $name] - $register_mean}]
    if {$late <= $::env(BRX_PORT_CLOCK_LATE)} continue
    set load [$inst findITerm CLK]
    set net [$load getNet]
    while {$net ne "NULL" && [lsearch -exact $repeated $net] < 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set box [$net getTermBBox]
      if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] > $::env(BRX_CLOCK_TAP_SEGMENT) * $::eco_dbu} {
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]] \
          -location [list [expr {($driver_x + $load_x) / 2.0 / $::eco_dbu}] [expr {($driver_y + $load_y) / 2.0 / $::eco_dbu}]] \
          -buffer_name clock_port_repeater -net_name clock_port_wire
        lappend repeated $net
        puts [format "REPAIR port register %s %.3f ns after the register mean: a repeater on %s" $name $late [$net getName]]
        break
      }
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
    }
  }

  # Slew and capacitance margins are 5%, not the placement margins, because
  # the parasitics here are extracted. Buffers that the larger margins would add
  # to nets within their limits only slow paths down.
  repair_design -slew_margin 5 -cap_margin 5
  # Setup is repaired to the margin that the clock balance also works to,
  # for the sign-off goal of +0.2 ns at slow.
  repair_timing -setup -setup_margin $::env(BRX_CLOCK_ECO_SETUP) -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  repair_design -slew_margin 5 -cap_margin 5
}

# The timer's reports print instance names with plain brackets, which the
# database holds escaped (u_corr.slot_addr\[17\]$_DFFE_PN_).
proc report_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# DRIVERS STILL OVER THEIR CAPACITANCE LIMIT
# A driver whose net keeps its extracted parasitics can stay over its limit
# after repair_design (place29426, a buf_1 at 345 fF of 300, in run S4). Each
# such driver takes the next stronger cell of its family, and is then
# legalized and rerouted with the other changed cells.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set upsized {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name pin]} continue
  if {$name in $upsized} continue
  set inst [report_inst $block $name]
  if {$inst eq "NULL" || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family strength]} continue
  foreach stronger {2 4 8 16} {
    if {$stronger <= $strength} continue
    set master [[ord::get_db] findMaster $family$stronger]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      puts "REPAIR $name upsized to [$master getName] for its capacitance"
      lappend upsized $name
      break
    }
  }
}

if {$step eq "repair"} {
  # CLOCK GATE ENABLES SHORT OF SETUP
  # In run S10 the enable of u_cg_det came out at +0.183 ns at slow after
  # repair_timing (ring_wptr through the queue's fill compare to the GATE
  # pin), with an sg13g2_or4_1 taking 0.55 ns: the routed clock balance clocks
  # the launching registers later, while a gate high in the tree keeps its
  # early clock. Each cell of size 1 on a path to a clock gate's GATE pin
  # with less than BRX_CLOCK_ECO_SETUP ns of slack takes the next size of its
  # family.
  set gate_pins {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend gate_pins [get_pins [$inst getName]/GATE]
    }
  }
  set gate_upsized {}
  if {[llength $gate_pins] > 0} {
    foreach path_end [find_timing_paths -path_delay max -to $gate_pins -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $::env(BRX_CLOCK_ECO_SETUP)] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {$inst eq "NULL" || [$inst getName] in $gate_upsized} continue
        if {![regexp {^(sg13g2_\w+_)1$} [[$inst getMaster] getName] -> family]} continue
        if {[[$inst getMaster] isSequential]} continue
        set master [[ord::get_db] findMaster ${family}2]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        lappend gate_upsized [$inst getName]
      }
    }
  }
  puts "REPAIR [llength $gate_upsized] cells upsized on clock gate enables short of setup"

  # LOADS STILL OVER THEIR SLEW LIMIT
  # repair_design left one SRAM pin 0.016 ns over its limit through three
  # rounds in run S10 (u_slot1's A_BIST_WEN, at the far end of 800 um of wire
  # from an sg13g2_buf_8). Each load pin of a signal net that is still over
  # its limit gets an sg13g2_buf_4 beside it, which takes the long wire's slow
  # edge at its own input, whose limit is four times higher.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set buffered {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name pin]} continue
    if {"$name/$pin" in $buffered} continue
    set inst [report_inst $block $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL" || [regexp {^(clk|clock)} [[$iterm getNet] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $name/$pin]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_buf -net_name slew_net
    puts "REPAIR $name/$pin buffered for its slew"
    lappend buffered "$name/$pin"
  }
}

# LEGALIZE
# Cells that the repair neither added nor resized are locked while the others
# are legalized, because only the nets of changed cells are routed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
set planned [dict create]
foreach inst $changed {
  if {[string match clock_eco_buf* [$inst getName]]} {
    dict set planned [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A chain of new clock balance stages whose legalized places lengthen the
# clock path from the chain's driver to its loads by more than twice
# BRX_CLOCK_ECO_MOVE um is taken out again. In run S15 single stages stood
# up to 150 um from their pins and read up to 0.6 ns for a planned 0.1 to
# 0.2 ns. A stage moved along the path, towards its driver, adds no wire and
# is kept. The limit takes out only such gross detours: in trial T22 (S15's
# routed database), where every stage moved over 20 um from its planned
# place was taken out, the rounds took out 145 of 335, 125 of 181 and 152
# stages and the spread stayed at 0.968, 0.989 and 0.986 ns, and in trial
# T23, where every chain lengthened by over 40 um was taken out (65 of 176
# chains, 171 stages), the first round left 1.077 ns. The branch of a chain
# taken out stays early, and the next round may delay it again.
proc stage_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc stage_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set dbu [$block getDbUnitsPerMicron]
set limit [expr {2 * $::env(BRX_CLOCK_ECO_MOVE) * $dbu}]
set undone 0
set chains 0
set detours [dict create]
set remove {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $planned $name]} continue
  # The head of a chain: a new stage whose driver is not a new stage
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [dict exists $planned [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set point [list $driver_x $driver_y]
  set path 0
  set chain {}
  set stage $inst
  while {1} {
    lappend chain $stage
    set centre [stage_centre $stage]
    set path [expr {$path + [stage_distance $point $centre]}]
    set point $centre
    set loads {}
    foreach iterm [[[$stage findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [dict exists $planned [[[lindex $loads 0] getInst] getName]]} {
      set stage [[lindex $loads 0] getInst]
      continue
    }
    break
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set end [list [expr {$sum_x / max(1, [llength $loads])}] [expr {$sum_y / max(1, [llength $loads])}]]
  set path [expr {$path + [stage_distance $point $end]}]
  set detour [expr {double($path - [stage_distance [list $driver_x $driver_y] $end]) / $dbu}]
  foreach bin {10 20 40 80 160 1e9} {
    if {$detour <= $bin} {
      dict incr detours $bin
      break
    }
  }
  incr chains
  if {$detour * $dbu > $limit} {
    lappend remove {*}$chain
  }
}
foreach stage $remove {
  eco_undo_stage [[$stage findITerm X] getNet]
  incr undone
}
set kept {}
foreach inst $changed {
  if {$inst ni $remove} {
    lappend kept $inst
  }
}
set changed $kept
dict for {bin count} $detours {
  puts "REPAIR clock balance chains lengthening their path by up to $bin um: $count"
}
puts "REPAIR $undone clock balance stages in chains lengthening their path by over [expr {2 * $::env(BRX_CLOCK_ECO_MOVE)}] um taken out, of $chains chains"
check_placement -verbose
puts "REPAIR [llength $changed] cells added or resized"

# ROUTE THE CHANGED NETS
set nets $eco_reroute
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "REPAIR rerouting [llength $nets] nets"
global_route -end_incremental
detailed_route -output_drc $reports/repair_route_drc.rpt -verbose 1

# ANTENNAS
# As after detailed routing (detail_route_antennas.tcl): repair_antennas
# returns true even when it finds nothing, so a round is routed only when it
# added diodes, and the loop ends once check_antennas finds no violation.
set rounds 0
while {$rounds < 5} {
  set diodes 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      incr diodes
    }
  }
  repair_antennas -ratio_margin $::env(BRX_ANTENNA_MARGIN)
  set added [expr {-$diodes}]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      incr added
    }
  }
  if {$added > 0} {
    detailed_route -output_drc $reports/repair_route_drc.rpt -verbose 1
  }
  incr rounds
  set violations [check_antennas]
  puts "REPAIR antenna round $rounds: $added diodes added, $violations nets in violation"
  if {$violations == 0} break
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_route.odb
