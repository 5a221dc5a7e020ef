# The stage constraints that the flow writes out drop set_timing_derate, so each
# timed step reads the derates again.
source $::env(PROJECT)/constraints/derate.sdc
