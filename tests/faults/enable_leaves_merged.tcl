# deliberate test bug: two scan enable leaves of the routed block become one
# The registers of scan_en_leaf_net_1 move to scan_en_leaf_net_0 in
# build/final/sra.def. Run it with tclsh from the root of a copy.

set def build/final/sra.def
set file [open $def]
set text [read $file]
close $file

proc net_pins {text name} {
  if {![regexp -indices "\n *- $name (\[^;+\]*)" $text -> range]} { error "no net $name" }
  return $range
}

set from [net_pins $text scan_en_leaf_net_1]
set moved [regexp -all -inline {\( \S+ SE \)} [string range $text {*}$from]]
if {[llength $moved] < 9} { error "scan_en_leaf_net_1 has [llength $moved] enables" }
set kept [regsub -all {\( \S+ SE \)} [string range $text {*}$from] {}]
set text [string replace $text {*}$from $kept]
set to [net_pins $text scan_en_leaf_net_0]
set text [string replace $text [lindex $to 1] [lindex $to 1] "[string index $text [lindex $to 1]] [join $moved { }] "]

set file [open $def.fault w]
puts -nonewline $file $text
close $file
file rename -force $def.fault $def
puts "enable_leaves_merged: [llength $moved] enables moved to scan_en_leaf_net_0"
