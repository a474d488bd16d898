# Detailed routing after an edit of a routed database

# Nets named in a detailed router's violation report
proc violating_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

# The router can stop on a pin without an access point on a net that kept its
# wires (DRT-1231). That net then loses its wires too, and routing starts again.
proc route_again {report {arguments {-droute_end_iter 20 -verbose 1}}} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {detailed_route -output_drc $report {*}$arguments} message]} {
      return
    }
    # The Tcl error carries only the message number; the pin is in the log.
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    set pin_name [lindex $pins end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 973 "routing again: [$net getName] for $pin_name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed routing stopped ten times on pins without access points"
}
