# Slack of a hand-off view at one corner, for scripts/handoff/compare_slack.py

source flow/backend.tcl
source flow/handoff_sdc.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : $thread_count}]
set corner $::env(HANDOFF_CORNER)
set skip [expr {[info exists ::env(HANDOFF_SKIP)] ? $::env(HANDOFF_SKIP) : ""}]

if {$::env(HANDOFF_VIEW) eq "netlist"} {
  read_layouts
  read_one_corner $corner
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${design}_top
}

# The SDC whole, or without the commands that HANDOFF_SKIP names
set ::clock_tree_built 1
if {$skip eq ""} {
  read_sdc $::env(HANDOFF_SDC)
} else {
  set source [open $::env(HANDOFF_SDC)]
  set command ""
  set skipped 0
  foreach line [split [read $source] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp "\\m([join $skip |])\\M" $command]} {
      incr skipped
    } else {
      uplevel #0 $command
    }
    set command ""
  }
  close $source
  puts "constraints: $skipped commands of $::env(HANDOFF_SDC) left out"
}
set_propagated_clock [all_clocks]

handoff_sdc::record $::env(HANDOFF_RECORD)
