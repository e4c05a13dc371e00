source $::env(FLOW_SETTINGS)

# the abstract must read with the kit's technology LEF alone
read_lef $tech_lef
read_lef $::env(FLOW_ABSTRACT)
set master [[ord::get_db] findMaster $::env(FLOW_TOP)]
if {$master eq "NULL"} {
  error "no macro $::env(FLOW_TOP) in $::env(FLOW_ABSTRACT)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName] on [lsort -unique $layers]"
  } else {
    incr signals
  }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts [format "abstract %s: %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" $::env(FLOW_TOP) \
  [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $signals \
  [join $supplies ", "] [join [lsort -unique $blocked] " "]]
if {$signals == 0 || [llength $supplies] < 2} {
  error "the abstract lacks signal or supply pins"
}
