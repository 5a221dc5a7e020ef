# Netlist edits for the faults, on build/final/sra.v of a copy

set netlist build/final/sra.v

proc read_netlist {} {
  set file [open $::netlist]
  set text [read $file]
  close $file
  return $text
}

proc write_netlist {text} {
  set file [open $::netlist.fault w]
  puts -nonewline $file $text
  close $file
  file rename -force $::netlist.fault $::netlist
}

# First and last character of the first instance of a cell whose name matches
# both patterns, with the instance name
proc find_instance {text cell_pattern name_pattern} {
  set start 0
  while {[regexp -indices -start $start -line "^ ($cell_pattern) \\\\?(\\S+) +\\(" $text match cell name]} {
    set end [string first ");" $text [lindex $match 1]]
    set found [string range $text {*}$name]
    if {[regexp $name_pattern $found]} {
      return [list [lindex $match 0] [expr {$end + 1}] $found]
    }
    set start [expr {$end + 2}]
  }
  error "no $cell_pattern instance matching $name_pattern in $::netlist"
}

proc pin_net {text instance pin} {
  lassign $instance first last name
  if {![regexp "\\.$pin\\((\[^()\]+)\\)" [string range $text $first $last] -> net]} {
    error "$name has no pin $pin"
  }
  return $net
}

# The instance's pin moves to another net
proc connect_pin {textName instance pin net} {
  upvar $textName text
  lassign $instance first last name
  set body [string range $text $first $last]
  if {![regsub "\\.$pin\\(\[^()\]+\\)" $body ".$pin\($net\)" body]} {
    error "$name has no pin $pin"
  }
  set text [string replace $text $first $last $body]
}

# New wires ahead of the first declaration, new cells ahead of endmodule
proc add_cells {textName wires cells} {
  upvar $textName text
  set at [string first "\n wire " $text]
  set end [string last "\nendmodule" $text]
  if {$at < 0 || $end < 0} { error "$::netlist has no wires or no endmodule" }
  set text [string replace $text $end $end "\n[join $cells \n]\n"]
  set text [string replace $text $at $at "\n[join [lmap wire $wires {format " wire %s;" $wire}] \n]\n"]
}

# The net of a tie-low cell, for a pin that is to be held low
proc tie_low_net {text} {
  if {![regexp -line {^ TIELOx1_ASAP7_75t_\w+ \S+ +\(\.L\(([^()]+)\)\);$} $text -> net]} {
    error "no tie-low cell in $::netlist"
  }
  return $net
}
