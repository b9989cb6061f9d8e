set failures {}

# legal cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies in one piece
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply [$net getName]: $message"
  }
}

# constrained and clocked logic
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# the SDC is read again only to hear what matched nothing
tee -quiet -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
set unmatched [regexp -all -inline -line {^.*STA-\d+.* not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  lappend failures "SDC names that match nothing: [join $unmatched {; }]"
}

if {[llength $failures]} {
  utl::error FLW 931 "place checks failed: [join $failures {, }]"
}
utl::info FLW 932 "place checks passed"
