# Only the procs of the balance script are loaded, since its other commands build and change a database. The
# spread check then runs on the latencies of one case, in the dictionaries that the balance fills.
set script [open $::env(BALANCE_SCRIPT)]
set text [read $script]
close $script

set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}

set ::balance_latency [dict create]
set ::balance_macro [dict create]
set latencies [open $::env(BALANCE_CASE)]
gets $latencies
while {[gets $latencies line] >= 0} {
  lassign [split $line ,] pin slow fast sram
  dict set ::balance_latency $pin [list $slow $fast]
  if {$sram} {
    dict set ::balance_macro $pin 1
  }
}
close $latencies

::balance_check_spread
puts "spread check passed"
