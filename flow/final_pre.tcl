# Before the final report: top strap resistance and derates

source $::env(PROJECT)/flow/layer_rc.tcl
source $::env(PROJECT)/constraints/derate.sdc
