# CLOCK BALANCE ON THE ROUTED DATABASE
# Sourced by repair_routed.tcl once the extracted parasitics are read, and
# before the timing repair there. The tree is balanced after clock tree
# synthesis on estimated wires, and in run S8 (commit 62daaae) the register
# arrival spread of clk at slow read 0.49 ns there and 1.17 ns extracted: the
# long clock nets read up to 0.45 fF/um with their neighbours, where 0.2 was
# estimated, and slowed the branches behind them. This stage moves the
# arrivals on the extracted wires, at the slow corner, in three steps.
#
# 1. Late branches. A clock buffer whose loads see more than
#    BRX_CLOCK_ECO_SLEW ns of slew, and whose registers arrive more than
#    0.1 ns after the median, is made one size stronger, in up to three
#    passes (from the third round on, only above small branches; see below).
# 2. Early branches. From the clock port down, each branch (a clock buffer
#    or gate) whose registers all arrive before the window gets delay stages
#    ahead of its clock input, as many as its own latest register allows, even past the window's start.
#    Registers on a leaf net that are still early get stages of their own.
#    A stage that this stage or the balance after the tree added, ahead of a
#    branch that arrives after the window, is taken out where the branch's
#    earliest register allows. The first pass centres the window of
#    BRX_CLOCK_ECO_WINDOW ns on the median, two more end it at the latest
#    register after the first. From the third round on only branches of up to
#    BRX_CLOCK_ECO_LOCAL registers change. Nothing changes right behind a
#    clock gate (see eco_behind_gate). Branches that clock an SRAM are left
#    alone, since the SRAMs are clocked ahead on purpose.
#
# 3. Registers short of setup. A register that captures with less than
#    BRX_CLOCK_ECO_SETUP ns of setup slack gets stages of its own, as far as
#    the paths that it launches and the window's end of step 2 allow.
#
# New cells are placed beside the pin that they drive. The stages are
# sg13g2_buf_2 (about 0.1 ns at slow) and sg13g2_dlygate4sd1_1 (about
# 0.2 ns), and each is measured by the timer as it is added. Legalization,
# with every unchanged cell locked, can still move a stage far from its pin
# (up to 150 um in run S15, which then read 0.49 ns for a planned 0.1), so
# repair_routed.tcl takes out again every chain of stages whose legalized
# places lengthen its clock path by over twice BRX_CLOCK_ECO_MOVE um.

set eco_window $::env(BRX_CLOCK_ECO_WINDOW)
set eco_slew $::env(BRX_CLOCK_ECO_SLEW)
set eco_tolerance 0.02
set eco_dbu [[ord::get_db_block] getDbUnitsPerMicron]
# Nets that lose a stage, for the reroute in repair_routed.tcl
set eco_reroute {}

# HELPERS
proc eco_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return buffer
  }
  if {[string match sg13g2_*lgcp_* $name] && $pin eq "CLK"} {
    return gate
  }
  if {[$master isSequential] && $pin eq "CLK"} {
    return register
  }
  return other
}

proc eco_output {iterm} {
  set inst [$iterm getInst]
  set pin [expr {[eco_kind $iterm] eq "gate" ? "GCLK" : "X"}]
  [$inst findITerm $pin] getNet
}

proc eco_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Register clock pins below a net, and whether an SRAM is clocked below it
proc eco_below {net} {
  set registers {}
  set macro 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [eco_kind $iterm] {
        register {
          lappend registers [eco_pin $iterm]
        }
        macro {
          set macro 1
        }
        buffer -
        gate {
          set next [eco_output $iterm]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
  }
  list $registers $macro
}

proc eco_range {pins} {
  set low 1e12
  set high -1e12
  foreach pin $pins {
    set arrival [eco_arrival $pin]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list $low $high
}

proc eco_statistics {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [eco_arrival $pin]
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}]
}

proc eco_clock_net {} {
  [[ord::get_db_block] findBTerm clk] getNet
}

# A removable stage: one that this stage added, or a delay stage of the
# balance after the tree (post_cts.tcl) that drives a single buffer or gate
proc eco_removable {inst loads} {
  set name [$inst getName]
  if {[string match clock_eco_buf* $name]} {
    return 1
  }
  if {![string match clock_delay_buf* $name] || [llength $loads] != 1} {
    return 0
  }
  expr {[eco_kind [lindex $loads 0]] in {buffer gate}}
}

# From the third round on only branches of up to BRX_CLOCK_ECO_LOCAL registers
# are changed. A stage added or removed above a larger branch changes a
# trunk net, whose new wire moved whole subtrees by up to 0.1 ns against the
# prediction on S8's database, while a leaf net's wire moves little.
if {![info exists ::env(REPAIR_ROUND)]} {
  set ::env(REPAIR_ROUND) 1
}
set eco_limit [expr {$::env(REPAIR_ROUND) >= 3 ? $::env(BRX_CLOCK_ECO_LOCAL) : 0}]

# The last round only takes stages out, of branches of any size. In run S15
# the delay stages of each round were legalized up to 150 um from the pins
# that they drive, read up to 0.6 ns against the 0.1 to 0.2 ns planned, and
# left the memory test's branch 0.9 ns late after round 4.
set eco_remove_only [expr {[info exists ::env(BRX_CLOCK_ECO_REMOVE_ONLY)] && $::env(BRX_CLOCK_ECO_REMOVE_ONLY)}]
if {$eco_remove_only} {
  set eco_limit 0
}
proc eco_local {registers} {
  expr {$::eco_limit == 0 || [llength $registers] <= $::eco_limit}
}

# Whether a clock gate drives the net of a load pin. No stage is added or
# removed there: the gates are sg13g2_slgcp_1, whose delay into their long
# output nets moved by up to 0.25 ns against the prediction when a stage
# changed their load (u_cg_det on S8's database). The branches below such a
# net are changed instead, or the gate's own input.
proc eco_behind_gate {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [string match sg13g2_*lgcp_* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

# Delay stages ahead of load pins on one net, until the first pin arrives
# $target ns later, with no more than $limit ns in all. A stage may go past
# the target as far as the limit allows, because the smallest stage is
# 0.1 ns: a branch 0.08 ns early with room above it is delayed, not left.
# A stage that the timer finds longer than the limit allows is taken out
# again, since a stage's delay follows its load and can exceed its nominal
# step (in run S10's third round such stages took branches up to 0.053 ns
# past the window's end).
# Returns the delay reached and the number of stages.
proc eco_delay {pins target limit} {
  set reference [lindex $pins 0]
  # No stage goes on a net that spans more than BRX_CLOCK_ECO_REACH um:
  # the net is routed again from its driver to the stage, and in run S16's
  # first round a stage ahead of a tap repeater, at the end of 462 um of
  # tap wire, took the path from the tap through it from about 0.1 ns to
  # 0.91 ns and left the registers behind it 0.9 ns late. The branches
  # below such a net are delayed instead.
  set box [[[sta::sta_to_db_pin $reference] getNet] getTermBBox]
  if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] > $::env(BRX_CLOCK_ECO_REACH) * $::eco_dbu} {
    return [list 0.0 0]
  }
  set start [eco_arrival $reference]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {double($sum_x) / [llength $pins] / $::eco_dbu}] \
    [expr {double($sum_y) / [llength $pins] / $::eco_dbu}]]
  set stages 0
  set reached 0.0
  while {$stages < 12} {
    # The largest stage that the target calls for and the limit allows
    set remaining [expr {$target - $reached}]
    set room [expr {$limit - $reached}]
    if {$remaining <= $::eco_tolerance} break
    if {$stages == 0 && [llength $pins] > 1} {
      set cell sg13g2_buf_4
      set step 0.12
    } elseif {$stages > 0 && $remaining > 0.21 - $::eco_tolerance && $room > 0.21 - $::eco_tolerance} {
      set cell sg13g2_dlygate4sd1_1
      set step 0.21
    } else {
      set cell sg13g2_buf_2
      set step 0.1
    }
    if {$step > $room + $::eco_tolerance} break
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_eco_buf -net_name clock_eco
    set driver [[sta::sta_to_db_pin $reference] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set pins [list [get_pins [[$iterm getInst] getName]/A]]
      }
    }
    set reached [expr {[eco_arrival $reference] - $start}]
    if {$reached > $limit + $::eco_tolerance} {
      eco_undo_stage [[sta::sta_to_db_pin $reference] getNet]
      set reached [expr {[eco_arrival $reference] - $start}]
      break
    }
    incr stages
  }
  list $reached $stages
}

# Takes out the stage that drives net: its loads move to the stage's input
# net, which is rerouted
proc eco_undo_stage {net} {
  set stage ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input [$stage findITerm A]
  set input_net [$input getNet]
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  lappend ::eco_reroute $input_net
}

# STEP 1: LATE BRANCHES
lassign [eco_statistics] low median high mean
puts [format "CLOCK ECO before: registers %.3f to %.3f ns, median %.3f, mean %.3f, spread %.3f ns" \
  $low $high $median $mean [expr {$high - $low}]]
foreach round {1 2 3} {
  set upsized 0
  set pending [list [eco_clock_net]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [eco_kind $iterm]
      if {$kind ne "buffer" && $kind ne "gate"} continue
      set output [eco_output $iterm]
      if {$output eq "NULL"} continue
      lappend pending $output
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_(2|4|8)$} [[$inst getMaster] getName] -> size]} continue
      set worst 0.0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          set worst [expr {max($worst, [get_property [eco_pin $load] slew_max])}]
        }
      }
      if {$worst <= $eco_slew} continue
      lassign [eco_below $output] registers macro
      if {[llength $registers] == 0 || ![eco_local $registers]} continue
      lassign [eco_range $registers] branch_low branch_high
      if {$branch_high < $median + 0.1} continue
      replace_cell [$inst getName] sg13g2_buf_[expr {$size * 2}]
      puts [format "CLOCK ECO upsized %s to sg13g2_buf_%d: slew %.3f ns, registers up to %.3f ns" \
        [$inst getName] [expr {$size * 2}] $worst $branch_high]
      incr upsized
    }
  }
  puts "CLOCK ECO round $round: $upsized late branch buffers made one size stronger"
  if {$upsized == 0} break
}

# STEP 2: EARLY BRANCHES
# A first pass takes the window as centred on the median, so that stages
# ahead of branches that arrive after it are removed where the branch's
# earliest register allows (see eco_removable). Two more passes then take
# the window as ending at the latest register after the first pass, and
# delay what arrives before it.
# One pass down the tree: returns the branches delayed and the cells added
proc eco_delay_pass {floor high} {
  set delayed 0
  set cells 0
  set removed 0
  set pending [list [eco_clock_net]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set direct {}
    set loads [$net getITerms]
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set iterm [lindex $loads $index]
      if {![$iterm isInputSignal]} continue
      set kind [eco_kind $iterm]
      if {$kind eq "register"} {
        lappend direct [eco_pin $iterm]
        continue
      }
      if {$kind ne "buffer" && $kind ne "gate"} continue
      set output [eco_output $iterm]
      if {$output eq "NULL"} continue
      lassign [eco_below $output] registers macro
      if {$macro || [llength $registers] == 0} {
        lappend pending $output
        continue
      }
      lassign [eco_range $registers] branch_low branch_high

      # A stage of an earlier round ahead of a branch that came out late is
      # taken out where the branch's earliest register allows, and its loads
      # are judged in its place.
      set inst [$iterm getInst]
      set next {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend next $load
        }
      }
      if {[eco_removable $inst $next] && [eco_local $registers] && ![eco_behind_gate $iterm]} {
        set excess [expr {min($branch_high - $high, $branch_low - $floor)}]
        set own [expr {[eco_arrival [get_pins [$inst getName]/X]] - [eco_arrival [eco_pin $iterm]]}]
        if {$branch_high > $high + $::eco_tolerance && $own <= $excess + $::eco_tolerance} {
          puts [format "CLOCK ECO removed %s (%.3f ns) ahead of %d registers from %.3f to %.3f ns" \
            [$inst getName] $own [llength $registers] $branch_low $branch_high]
          # The loads move to the stage's input net and the stage goes.
          # remove_buffers stops the incremental global router (GRT-0703).
          set input_net [$iterm getNet]
          foreach side [list $input_net $output] {
            if {[$side getWire] ne "NULL"} {
              odb::dbWire_destroy [$side getWire]
            }
          }
          foreach load $next {
            $load disconnect
            $load connect $input_net
          }
          $iterm disconnect
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          lappend ::eco_reroute $input_net
          lappend loads {*}$next
          incr removed
          continue
        }
      }
      lappend pending $output
      if {$::eco_remove_only || ![eco_local $registers] || [eco_behind_gate $iterm]} continue
      set target [expr {$floor - $branch_low}]
      if {$target <= $::eco_tolerance} continue
      lassign [eco_delay [list [eco_pin $iterm]] $target [expr {$high - $branch_high}]] reached stages
      if {$stages == 0} continue
      puts [format "CLOCK ECO delayed %s by %.3f ns (%d stages) for %d registers from %.3f to %.3f ns" \
        [[$iterm getInst] getName] $reached $stages [llength $registers] $branch_low $branch_high]
      incr delayed
      incr cells $stages
    }
    # Registers on this net that are still early
    set early {}
    set latest -1e12
    set earliest 1e12
    foreach pin $direct {
      set arrival [eco_arrival $pin]
      if {$arrival < $floor - $::eco_tolerance} {
        lappend early $pin
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    if {!$::eco_remove_only && [llength $early] > 0 && ![eco_behind_gate [sta::sta_to_db_pin [lindex $early 0]]]} {
      set target [expr {$floor - $earliest}]
      if {$target > $::eco_tolerance} {
        lassign [eco_delay $early $target [expr {$high - $latest}]] reached stages
        if {$stages == 0} continue
        puts [format "CLOCK ECO delayed %d registers on %s by %.3f ns (%d stages)" \
          [llength $early] [$net getName] $reached $stages]
        incr delayed
        incr cells $stages
      }
    }
  }
  list $delayed $cells $removed
}

set delayed 0
set cells 0
foreach pass {1 2 3} {
  lassign [eco_statistics] low median latest mean
  if {$pass == 1} {
    set high [expr {$median + $eco_window / 2}]
  } elseif {$pass == 2} {
    # The window's end is kept for the third pass, so that a stage that
    # comes out a little long does not move it.
    set high $latest
  }
  set floor [expr {$high - $eco_window}]
  lassign [eco_delay_pass $floor $high] pass_delayed pass_cells pass_removed
  incr delayed $pass_delayed
  incr cells $pass_cells
  puts [format "CLOCK ECO pass %d, window %.3f to %.3f ns: %d branches delayed with %d cells, %d earlier stages removed" \
    $pass $floor $high $pass_delayed $pass_cells $pass_removed]
}
# STEP 3: REGISTERS SHORT OF SETUP
# A register of clk that captures with less than BRX_CLOCK_ECO_SETUP ns of
# setup slack at slow (rpt_ready to u_fmt.report_count in run S8) gets stages
# of its own ahead of its clock pin, as far as the paths that it launches
# keep the same slack and the window's end of step 2 allows. The window's
# end is kept from step 2 rather than read as the latest register, since a
# register delayed here in an earlier round would otherwise move it later
# in each round (0.07 ns past it in a trial on run S9's database).
set goal $::env(BRX_CLOCK_ECO_SETUP)
set clk_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set clk_pins [get_full_name $pin] 1
}
# Path ends are read out before any other query, which invalidates them
set short {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $goal] {
  lappend short [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set retimed 0
if {$eco_remove_only} {
  set short {}
}
foreach entry $short {
  lassign $entry endpoint slack
  set inst [[sta::sta_to_db_pin $endpoint] getInst]
  set clock_iterm [$inst findITerm CLK]
  set output [$inst findITerm Q]
  if {$clock_iterm eq "NULL" || $output eq "NULL"} continue
  set clock_pin [eco_pin $clock_iterm]
  if {![dict exists $clk_pins [get_full_name $clock_pin]] || [eco_behind_gate $clock_iterm]} continue
  set launch [get_property [eco_pin $output] slack_max]
  set target [expr {min($goal - $slack, $launch - $goal, $high - [eco_arrival $clock_pin])}]
  if {$target <= $eco_tolerance} continue
  lassign [eco_delay [list $clock_pin] $target $target] reached stages
  if {$stages == 0} continue
  puts [format "CLOCK ECO setup: %s (slack %.3f ns, launch %.3f ns) clocked %.3f ns later (%d stages)" \
    [$inst getName] $slack $launch $reached $stages]
  incr retimed
  incr cells $stages
}
puts "CLOCK ECO setup: $retimed of [llength $short] registers short of $goal ns clocked later"

# Predicted arrivals, for comparison with the next extraction
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend arrivals [list [eco_arrival $pin] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set handle [open $::env(REPORTS_DIR)/clock_eco_$::env(REPAIR_ROUND).txt w]
foreach entry $arrivals {
  puts $handle [format "%.4f %s" {*}$entry]
}
close $handle
foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  puts [format "CLOCK ECO predicted %.3f ns at %s" {*}$entry]
}

lassign [eco_statistics] low median high mean
puts [format "CLOCK ECO after: %d branches delayed with %d cells; registers %.3f to %.3f ns, median %.3f, mean %.3f, spread %.3f ns" \
  $delayed $cells $low $high $median $mean [expr {$high - $low}]]
