# RELEASE PINS
# Every signal port goes back to its place in release 1.1 over the pin
# placer's choice, because the chip's routing to the block must stay valid.
# Pins placed here are FIRM, so nothing later moves them.
source $::env(BRX_PINS)

# Each signal port must have exactly one line in the file.
set channel [open $::env(BRX_PINS)]
set listed [dict create]
foreach {line name} [regexp -all -inline -line {^place_pin -pin_name \{([^\}]+)\}} [read $channel]] {
  dict incr listed $name
}
close $channel

set block [ord::get_db_block]
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || [dict size $listed] != $ports} {
  utl::error FLW 2 "$ports signal ports, [dict size $listed] in $::env(BRX_PINS), without a single place: [lrange $missing 0 9]"
}
puts "Release pins: $ports ports placed from $::env(BRX_PINS)"
