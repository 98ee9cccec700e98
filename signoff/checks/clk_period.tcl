# Period of clk that a set of constraint files gives, read without a design

# The files run in order in an interpreter of their own, where plain Tcl works as written and every other
# command does nothing, so that a period set in ::clk_period by one file reaches the create_clock of the
# next. create_clock only records its period, and get_ports hands back its pattern, since a clock without
# -name takes its port's name. Procs are never defined there, so a file that computes the period in a
# proc of its own gives none.
proc constraint_clk_period {files} {
  set reader [interp create]
  set kept {set unset if expr info incr list lindex llength lappend lrange lsearch lsort concat join split string
    format append regexp regsub dict foreach lmap lassign for while break continue return catch error namespace
    variable global upvar}
  foreach command [$reader eval info commands] {
    if {$command ni $kept} { $reader hide $command }
  }
  set ::clk_period_found ""
  interp alias $reader unknown {} ::clk_period_ignore
  interp alias $reader get_ports {} ::clk_period_ports
  interp alias $reader create_clock {} ::clk_period_clock
  interp alias $reader source {} ::clk_period_source $reader
  set failed [catch {
    foreach file $files { clk_period_source $reader $file }
  } message]
  interp delete $reader
  if {$failed} { error $message }
  if {$::clk_period_found eq ""} { error "no clk period in [join $files {, }]" }
  if {![string is double -strict $::clk_period_found] || $::clk_period_found <= 0} {
    error "clk period '$::clk_period_found' in [join $files {, }]"
  }
  return [expr {double($::clk_period_found)}]
}

proc clk_period_ignore {args} { return "" }

proc clk_period_ports {args} { return [lindex $args end] }

proc clk_period_clock {args} {
  set at [lsearch -exact $args -name]
  set name [expr {$at >= 0 ? [lindex $args $at+1] : [string trim [lindex $args end] "{} "]}]
  set at [lsearch -exact $args -period]
  if {$name eq "clk" && $at >= 0} { set ::clk_period_found [lindex $args $at+1] }
  return ""
}

proc clk_period_source {reader file} {
  if {![file readable $file]} { error "can't read $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} { error "$file: $message" }
}

# CHECK_CLK_PERIOD, in ps, stands in for the part's period to show how a check takes a shorter one
proc clk_period_override {} {
  if {![info exists ::env(CHECK_CLK_PERIOD)] || [string trim $::env(CHECK_CLK_PERIOD)] eq ""} { return "" }
  set period [string trim $::env(CHECK_CLK_PERIOD)]
  if {![string is double -strict $period] || $period <= 0} { error "CHECK_CLK_PERIOD is '$period', not a period in ps" }
  return [expr {double($period)}]
}
