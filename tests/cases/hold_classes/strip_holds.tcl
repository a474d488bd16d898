# Copy of a database (STRIP_IN to STRIP_OUT) with every hold cell taken out and its nets joined again

foreach name {STRIP_IN STRIP_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(STRIP_IN)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [lindex [split [$inst getName] "/"] end]
  if {[$master isBlock] || !([regexp {^(hold|hop_hold_)[0-9]+$} $name] || [string match HB* [$master getName]])} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$input ne "NULL" && $output ne "NULL"} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
  }
  incr removed
}
puts "removed $removed hold cells"
write_db $::env(STRIP_OUT)
