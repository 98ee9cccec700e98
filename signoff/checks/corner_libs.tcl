# Liberty files of one corner (SS, TT or FF): the three Vt flavours the flow uses, and the macros of the database

proc read_corner_libs {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set directory $flow_home/platforms/asap7/lib/NLDM
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach {group date} $dates {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} { error "no single $group $vt Liberty file at $corner in $directory" }
      read_liberty [lindex $found 0]
    }
  }

  # The SRAM macros have one typical view, used at every corner
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { read_liberty $directory/[$master getName].lib }
    }
  }
}
