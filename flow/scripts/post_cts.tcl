# CONSTRAINTS ON THE BUILT TREE
# The SDC is read again here, because port budgets count from the mean clock
# arrival at the registers, which exists only once the tree is built. The
# repair below replaces the flow's own repair after the tree.
set ::clock_tree_built 1
source $::env(BRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# HELPERS
proc microns {value} {
  expr {double($value) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Patch buffers are sized to their load: the pins they drive and the wire,
# estimated at 0.2 fF/um, as for the tree's own clock wires.
proc pin_load {pins} {
  set load 0.0
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0]
    set load [expr {$load + [get_property $port capacitance]}]
  }
  return $load
}

proc buffer_for {load_pf} {
  foreach {cell limit} {sg13g2_buf_2 0.060 sg13g2_buf_4 0.150 sg13g2_buf_8 0.350} {
    if {$load_pf <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# CLOCK FANOUT
# The kit limits every output to a fanout of 8, clock nets too, and the tree
# builder can still drive more from a subtree's root: in run S14 and trial
# T16 clknet_0_u_ring.cfg_copy_clk drove 16 buffers, and sign-off failed it.
# The loads of such a buffer are split by position into groups of at most 8,
# each behind an sg13g2_buf_16 at its centroid.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]] \
      -buffer_name clock_fanout_buf -net_name clock_fanout
  }
  puts "Clock fanout: [$net getName] split, [llength $loads] loads in $groups groups"
  incr split_nets
}
if {$split_nets > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCKS
# The SRAMs are clocked BRX_SRAM_CLOCK_ADVANCE ns (slow corner) ahead of the
# mean register arrival. Their input hold (up to 1.05 ns at slow) then needs
# no delay cells, and the read paths, which bind, gain the same time from the
# 5 ns of setup slack at the SRAM inputs. Each SRAM gets a buffer at its clock
# pins, fed through a second buffer at the nearest tree buffer whose output
# arrives early enough. The second buffer keeps the long wire off the tree
# net, where it would slow the other branches.
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e10} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $::env(BRX_SRAM_CLOCK_ADVANCE) - 0.3}]
puts [format "SRAM clocks: register mean arrival %.3f ns, tree taps at %.3f ns or earlier" $mean_arrival $target]

# Tree buffers early enough to tap
set taps {}
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set output [[$iterm getInst] findITerm X]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    lappend pending $next
    set arrival [get_property [get_pins [[$iterm getInst] getName]/X] arrival_max_rise]
    if {$arrival <= $target && $arrival > $target - 0.4} {
      lassign [$output getAvgXY] found x y
      lappend taps [list $next $x $y $arrival]
    }
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 210 "no clock tree buffer arrives between [expr {$target - 0.4}] and $target ns"
}

# Nearest tap for each SRAM
set by_instance [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin net_name
  dict lappend by_instance $name $pin
}
set hookups {}
dict for {name pins} $by_instance {
  set inst [$block findInst $name]
  set iterm [$inst findITerm [lindex $pins 0]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lassign $best net tap_x tap_y arrival
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend hookups [list $name $pins $x $y $tap_x $tap_y]
  puts [format "SRAM clocks: %s on %s (%.3f ns, %.0f um away)" $name [$net getName] $arrival [microns $best_distance]]
}

# Buffers at the clock pins and at the tap
estimate_parasitics -placement
set halo [expr {round(($::env(BRX_MACRO_HALO) + 2.0) * $dbu)}]
foreach hookup $hookups {
  lassign $hookup name pins x y tap_x tap_y
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set load_pins {}
  foreach pin $pins {
    lappend load_pins [get_pins $name/$pin]
  }
  set buffer_y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo : [$box yMax] + $halo}]
  set load [expr {[pin_load $load_pins] + 0.0002 * [microns [expr {abs($y - $buffer_y)}]]}]
  set cell [buffer_for $load]
  insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location [list [microns $x] [microns $buffer_y]] \
    -buffer_name sram_clock_buf -net_name sram_clock
  set local [[driver_of [[$inst findITerm [lindex $pins 0]] getNet]] getInst]
  set local_pin [get_pins [$local getName]/A]
  set trunk_load [expr {[pin_load $local_pin] + 0.0002 * [microns [expr {abs($x - $tap_x) + abs($buffer_y - $tap_y)}]]}]
  set trunk_cell [buffer_for $trunk_load]
  insert_buffer -buffer_cell $trunk_cell -load_pins $local_pin \
    -location [list [microns $tap_x] [microns $tap_y]] \
    -buffer_name sram_clock_tap -net_name sram_clock_trunk
  puts [format "SRAM clocks: %s driven by %s (%.0f fF) from %s (%.0f fF)" $name $cell [expr {$load * 1e3}] \
    $trunk_cell [expr {$trunk_load * 1e3}]]
}

# DISTANT CLOCK SINKS
# Registers further than BRX_CLOCK_SINK_REACH um from their clock driver are
# grouped by eights within 80 um and get a buffer each. The tree builder
# hangs some registers of sparse gated branches on a leaf several hundred
# microns from its buffer, and their clock pins then exceed 150 ps of slew.
# The buffer is at least sg13g2_buf_4, because sg13g2_buf_2 still left
# sixteen pins over that limit.
set reach [expr {$::env(BRX_CLOCK_SINK_REACH) * $dbu}]
set far_by_net [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
    dict lappend far_by_net [$net getName] [list $x $y [get_full_name $pin]]
  }
}
set added 0
dict for {net_name sinks} $far_by_net {
  set sinks [lsort -integer -index 0 $sinks]
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= 80 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach sink $group {
      lassign $sink x y pin
      incr sum_x $x
      incr sum_y $y
      lappend load_pins [get_pins $pin]
    }
    set count [llength $group]
    set cell [buffer_for [expr {max(0.061, [pin_load $load_pins] + 0.0002 * 80 * $count / 2)}]]
    insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
      -buffer_name clock_sink_buf -net_name clock_sink
    incr added
  }
}
puts "Distant clock sinks: $added buffers on [dict size $far_by_net] nets"

# LEGALIZE THE BUFFERS
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder balances gated branches and distant clusters only
# roughly. Each clock gate, then each leaf buffer, whose registers arrive
# more than BRX_CLOCK_WINDOW ns from the register mean (slow, estimated) is
# moved. A late one, or an early gate, is hung through a buffer on another
# net of its own branch that gives the right arrival, the nearest within
# BRX_CLOCK_TAP_REACH um with a free load and not below it. A tap wire
# longer than BRX_CLOCK_TAP_SEGMENT um is cut by repeaters into equal
# segments, because a long wire from one driver has slow edges whose delay
# moves by tenths of a nanosecond each time routing changes its path or
# layers. An early leaf, or a gate with no such net, gets buffer stages
# ahead of its clock input, the last one an sg13g2_buf_4 where it drives
# registers. Gates are balanced twice, because a gate behind another moves
# with it, and leaves BRX_CLOCK_LEAF_PASSES times.
set window $::env(BRX_CLOCK_WINDOW)

proc clk_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      lappend arrivals $arrival
    }
  }
  set sorted [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Points of the branch that holds net, down from its gate or port: each
# buffer's output and inputs, with their nets and arrivals
proc branch_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend found [list $net [get_property $pin arrival_max_rise] {*}[lrange [$driver getAvgXY] 1 2]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        set pin [get_pins [[$iterm getInst] getName]/A]
        lappend found [list $net [get_property $pin arrival_max_rise] {*}[lrange [$iterm getAvgXY] 1 2]]
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Clock port above a net, through buffers and gates
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Mean arrival of the registers below an output net
proc registers_below {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $inst] || [string match sg13g2_*lgcp_* [$master getName]]} {
        set output [expr {[is_clock_buffer $inst] ? "X" : "GCLK"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e10} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Segments of a tap wire of the given length (um)
proc tap_segments {length} {
  expr {max(1, int(ceil($length / $::env(BRX_CLOCK_TAP_SEGMENT))))}
}

# Clock buffers that drive nothing. A leaf or gate that a later balance pass
# hangs elsewhere leaves its earlier tap and repeaters without a load, and
# the tree builder leaves some of its delay buffers so. On run T20's final
# layout 153 such buffers (59 sg13g2_buf_16, 56 sg13g2_buf_8) drew 1.63 mW of
# the clock group's 25.35 mW, and on the tree stage of run S15's placement
# with sg13g2_buf_8 as the root buffer, taking out 145 of them took the
# estimated clock group from 14.6 mW (trial T21A) to 13.1 mW (trial T21F).
# Each is taken out with its output net, until none is left.
# This runs once, after the balance and the port register taps: taken out
# between the balance passes (trial T21E), they changed which leaves the
# later passes moved, and the tree ended with more taps and 15.3 mW.
proc remove_dead_clock_buffers {} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || [clock_port_of $input] eq ""} continue
      if {$output ne "NULL" && ([input_loads $output] > 0 || [llength [$output getBTerms]] > 0)} continue
      lappend dead [list $inst $output]
    }
    if {[llength $dead] == 0} break
    foreach entry $dead {
      lassign $entry inst output
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  puts "Clock buffers without a load removed: $removed"
  return $removed
}

proc balance_clock {kind window} {
  lassign [clk_register_mean] mean spread

  # A leaf buffer whose registers are late is first made stronger, since
  # most of its lateness is its own wire.
  if {$kind eq "leaves"} {
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [clock_port_of $output] ne "clk"} continue
      set below [registers_below $output]
      if {$below ne "" && $below - $mean > $window} {
        replace_cell [$inst getName] sg13g2_buf_8
        incr upsized
      }
    }
    estimate_parasitics -placement
    puts "Clock balance: $upsized late leaf buffers made sg13g2_buf_8"
  }

  set block [ord::get_db_block]
  set clk_pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set clk_pins [[sta::sta_to_db_pin $pin] getNet] 1
  }

  # Candidates: gates on clk, or buffers that drive register clock pins
  set early {}
  set late {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$kind eq "gates"} {
      if {![string match sg13g2_*lgcp_* $master]} continue
      set input [$inst findITerm CLK]
      set output [[$inst findITerm GCLK] getNet]
    } else {
      if {![is_clock_buffer $inst]} continue
      set input [$inst findITerm A]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || ![dict exists $clk_pins $output]} continue
    }
    if {$output eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[clock_port_of [$input getNet]] ne "clk"} continue

    # A buffer is judged by the registers on its own net. Only one that
    # drives registers alone is moved, and early registers of a tree net
    # are buffered apart from the branches beside them.
    set pins {}
    set only_registers 1
    if {$kind eq "gates"} {
      set below [registers_below $output]
    } else {
      set arrivals {}
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
          set pin [get_pins [[$iterm getInst] getName]/CLK]
          lappend pins $pin
          lappend arrivals [get_property $pin arrival_max_rise]
        } else {
          set only_registers 0
        }
      }
      set below [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
    }
    if {$below eq ""} continue
    set offset [expr {$below - $mean}]
    set input_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    if {$offset < -$window && $kind eq "gates"} {
      lappend late [list $inst $input $offset [get_property $input_pin arrival_max_rise]]
    } elseif {$offset < -$window} {
      lappend early [list $inst $input $offset $pins]
    } elseif {$offset > $window && $only_registers} {
      lappend late [list $inst $input $offset [get_property $input_pin arrival_max_rise]]
    }
  }

  # Late ones, and early gates, onto other nets
  set moved 0
  set reconnect {}
  set taken [dict create]
  foreach entry $late {
    lassign $entry inst input offset input_arrival
    set own [[$inst findITerm [expr {$kind eq "gates" ? "GCLK" : "X"}]] getNet]
    # Each buffer of the tap and its segment of wire are taken as 0.1 ns,
    # and the wire as 0.2 ns a millimetre of segment length.
    set wanted [expr {$input_arrival - $offset}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach candidate [branch_nets [$input getNet]] {
      lassign $candidate net arrival net_x net_y
      if {$net eq $own} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      set segments [tap_segments [microns $distance]]
      set predicted [expr {$arrival + 0.1 * $segments + 0.2e-3 * [microns $distance] / $segments}]
      if {$predicted > $wanted + 0.05 || $predicted < $wanted - 0.1} continue
      set loads [input_loads $net]
      if {[dict exists $taken $net]} {
        incr loads [dict get $taken $net]
      }
      if {$loads >= 8} continue
      if {$distance < $best_distance && $distance < $::env(BRX_CLOCK_TAP_REACH) * $::dbu} {
        set best [list $net $net_x $net_y]
        set best_distance $distance
      }
    }
    if {$best eq "" && $offset < 0} {
      lappend early [list $inst $input $offset {}]
      continue
    }
    if {$best eq ""} {
      utl::warn FLW 212 [format "clock balance: %s %+.3f ns late, no earlier net of its branch" [$inst getName] $offset]
      continue
    }
    lassign $best best_net tap_x tap_y
    dict incr taken $best_net
    lappend reconnect [list $inst $input $best_net $tap_x $tap_y]
    puts [format "Clock balance: %s %+.3f ns onto %s, %.0f um away" [$inst getName] $offset [$best_net getName] \
      [microns $best_distance]]
    incr moved
  }
  foreach entry $reconnect {
    lassign $entry inst input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement

  # A buffer at the tap keeps the long wire off the earlier net, whose other
  # branches it would slow. Repeaters, placed from the load back to the tap,
  # cut a long wire into equal segments.
  set repeaters 0
  foreach entry $reconnect {
    lassign $entry inst input net tap_x tap_y
    lassign [$input getAvgXY] found x y
    set length [microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    set segments [tap_segments $length]
    set cell [buffer_for [expr {0.01 + 0.0002 * $length / $segments}]]
    set pins [list [get_pins [$inst getName]/[[$input getMTerm] getName]]]
    for {set segment [expr {$segments - 1}]} {$segment > 0} {incr segment -1} {
      set fraction [expr {double($segment) / $segments}]
      set repeater_x [expr {$tap_x + ($x - $tap_x) * $fraction}]
      set repeater_y [expr {$tap_y + ($y - $tap_y) * $fraction}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [microns $repeater_x] [microns $repeater_y]] -buffer_name clock_tap_repeater -net_name clock_tap
      set buffer [[driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
      set pins [list [get_pins [$buffer getName]/A]]
      incr repeaters
    }
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [microns $tap_x] [microns $tap_y]] -buffer_name clock_balance_tap -net_name clock_balance
  }
  if {$repeaters > 0} {
    puts "Clock balance: $repeaters repeaters on tap wires longer than $::env(BRX_CLOCK_TAP_SEGMENT) um"
  }
  estimate_parasitics -placement

  # Early ones behind buffers
  set delayed 0
  foreach entry $early {
    lassign $entry inst input offset pins
    set stages [expr {min($kind eq "gates" ? 12 : 4, max(1, round(-$offset / 0.1)))}]
    if {$kind eq "gates"} {
      lassign [$input getAvgXY] found x y
      set pins [list [get_pins [$inst getName]/[[$input getMTerm] getName]]]
    } else {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr sum_x $pin_x
        incr sum_y $pin_y
      }
      set x [expr {$sum_x / [llength $pins]}]
      set y [expr {$sum_y / [llength $pins]}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set cell [expr {$stage == 0 && [llength $pins] > 1 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name clock_delay_buf -net_name clock_delay
      set buffer [[driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
      set pins [list [get_pins [$buffer getName]/A]]
    }
    puts [format "Clock balance: %s %+.3f ns, %d buffer stages ahead" [$inst getName] $offset $stages]
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement

  # Legalization moves a repeater planned over an SRAM to the macro's edge,
  # so taps and repeaters are sized again for the wire that they drive.
  strengthen_clock_buffers "balance $kind"
  detailed_placement
  estimate_parasitics -placement
  lassign [clk_register_mean] new_mean new_spread
  puts [format "Clock balance (%s): %d late moved, %d early delayed; register mean %.3f to %.3f ns, spread %.3f to %.3f ns" \
    $kind $moved $delayed $mean $new_mean $spread $new_spread]
}

# CLOCK SLEW
# The tree builder sizes its buffers for the wire it expects, and some nets
# inside the tree end with slow edges that delay their leaves by up to
# 0.3 ns. A clock gate (the kit has it in one size only) whose loads see
# more than 0.15 ns of slew at slow gets an sg13g2_buf_8 at its output.
# Then a clock buffer whose loads see more than 0.1 ns of slew at slow is
# made one size stronger, in up to three rounds.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set gate_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [worst_load_slew $output] <= 0.15} continue
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name clock_gate_buf -net_name clock_gate_out
  incr gate_buffers
}
detailed_placement
estimate_parasitics -placement
puts "Clock slew: $gate_buffers clock gates with slow output edges buffered"

proc strengthen_clock_buffers {step} {
  foreach round {1 2 3} {
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(2|4|8)$} $master -> size]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [clock_port_of $output] eq ""} continue
      if {[worst_load_slew $output] > 0.1} {
        replace_cell [$inst getName] sg13g2_buf_[expr {$size * 2}]
        incr upsized
      }
    }
    estimate_parasitics -placement
    puts "Clock slew ($step): round $round, $upsized buffers made one size stronger"
    if {$upsized == 0} break
  }
}

strengthen_clock_buffers tree

balance_clock gates $window
balance_clock gates $window
for {set pass 0} {$pass < $::env(BRX_CLOCK_LEAF_PASSES)} {incr pass} {
  balance_clock leaves $window
}

# PORT REGISTER CLOCKS
# A port register that the tree clocks more than 0.2 ns after the register
# mean is hung on an earlier net of its own branch, through a buffer at the
# register and one at the tap. The sparse branch behind the memory-test
# clock gate put bist_fail[2] 0.71 ns after the mean in sign-off (limit
# 0.5 ns), and the estimate here reads such leaves about 0.25 ns early, so
# the new arrival aims 0.05 ns before the mean. A tap takes new loads only
# up to the kit's fanout limit of 8.
set register_arrivals {}
set clk_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
  dict set clk_pins [get_full_name $pin] 1
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

proc through_buffers {iterm direction} {
  set found {}
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$direction eq "down" && ![$other isInputSignal]} continue
      if {$direction eq "up" && ![$other isOutputSignal]} continue
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        if {$direction eq "up" || [[$other getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set next [expr {$direction eq "down" ? "X" : "A"}]
        lappend pending [[$inst findITerm $next] getNet]
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend port_registers {*}[through_buffers [[$iterm getInst] findITerm X] down]
      }
    }
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend port_registers $inst
      } else {
        lappend port_registers {*}[through_buffers [$inst findITerm A] up]
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]

set moved {}
set tap_loads [dict create]
foreach inst $port_registers {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set clock_pin [get_pins [$inst getName]/CLK]
  if {![dict exists $clk_pins [get_full_name $clock_pin]]} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival < $mean_arrival + 0.2} continue

  # Root of the register's branch: a clock gate's output, or the clock port
  set net [$clock_iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Tap nearest to the register among the branch's nets that arrive 0.35 to
  # 0.65 ns before the mean, since the two buffers add about 0.3 ns
  set target [expr {$mean_arrival - 0.35}]
  lassign [$clock_iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  set pending [list $net]
  while {[llength $pending] > 0} {
    set candidate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $candidate]
    if {$driver ne ""} {
      set candidate_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {![dict exists $tap_loads $candidate]} {
        set loads 0
        foreach iterm [$candidate getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        dict set tap_loads $candidate $loads
      }
      set free [expr {[dict get $tap_loads $candidate] < 8}]
      if {$free && $candidate_arrival <= $target && $candidate_arrival > $target - 0.3} {
        lassign [$driver getAvgXY] found tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $candidate $tap_x $tap_y $candidate_arrival]
          set best_distance $distance
        }
      }
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set next [[$buffer findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 211 [format "%s clocked at %.3f ns: no tap of its branch between %.3f and %.3f ns" \
      [$inst getName] $arrival [expr {$target - 0.3}] $target]
    continue
  }
  lassign $best tap_net tap_x tap_y tap_arrival
  dict incr tap_loads $tap_net
  puts [format "Port register clocks: %s from %.3f ns onto %s (%.3f ns, %.0f um away)" \
    [$inst getName] $arrival [$tap_net getName] $tap_arrival [microns $best_distance]]
  lappend moved [list $inst $tap_net $x $y $tap_x $tap_y]
}
puts [format "Port register clocks: %d of %d port registers moved, register mean %.3f ns" \
  [llength $moved] [llength $port_registers] $mean_arrival]

# The parasitics are estimated again between the new connections and the
# buffers, as for the SRAM clocks, or the estimator stops (EST-0104).
foreach entry $moved {
  lassign $entry inst tap_net
  set clock_iterm [$inst findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $tap_net
}
estimate_parasitics -placement
foreach entry $moved {
  lassign $entry inst tap_net x y tap_x tap_y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [get_pins [$inst getName]/CLK]] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name port_clock_buf -net_name port_clock
  set local [[driver_of [[$inst findITerm CLK] getNet]] getInst]
  set local_pin [get_pins [$local getName]/A]
  set trunk_cell [buffer_for [expr {[pin_load $local_pin] + 0.0002 * [microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]}]]
  insert_buffer -buffer_cell $trunk_cell -load_pins $local_pin \
    -location [list [microns $tap_x] [microns $tap_y]] \
    -buffer_name port_clock_tap -net_name port_clock_trunk
}

detailed_placement
remove_dead_clock_buffers
estimate_parasitics -placement

# TAP SLEW
# The balance taps, their repeaters and the port register taps are sized
# for the wire that they were planned with. Legalization moves a repeater
# planned over an SRAM to the macro's edge, and in run S14 taps of
# sg13g2_buf_2 and sg13g2_buf_4 drove up to 580 um with up to 0.34 ns of
# slew here and up to 1.1 ns once routed, and their registers came out
# 0.9 ns later than the routed balance had predicted. The slew pass
# therefore runs after each balance pass and once more here.
strengthen_clock_buffers taps
detailed_placement
estimate_parasitics -placement

# RESET SYNCHRONIZER REMOVAL
# In scan shift the resets are timed like data from their ports (input delay
# 0.0 ns from the register mean), and the first two stages of each reset
# synchronizer take the port straight through its input buffer. In run S8
# their removal check missed by 0.077 ns at fast, with u_rst_sync clocked
# after the register mean. The functional SDC holds no hold check on the
# resets, so the repair below does not see it. A delay cell (about 0.3 ns at
# fast) ahead of the reset pins of the registers that a reset port reaches
# through buffers alone covers it. Assertion is asynchronous and release is
# synchronized, so the delay changes no function.
set reset_pins {}
foreach port {rst_n ring_rst_n} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend reset_pins [get_pins [$inst getName]/RESET_B]
      }
    }
  }
}
foreach pin $reset_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name reset_delay -net_name reset_delay
  puts "Reset synchronizer: a delay cell ahead of [get_full_name $pin]"
}
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper

# SLEW AND CAPACITANCE AFTER HOLD REPAIR
# Design repair runs again because hold repair chains delay cells on long
# wires, which can leave them over their capacitance limit.
repair_design_helper

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
