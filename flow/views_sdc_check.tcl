# Standalone constraints of one mode on the routed netlist, against the sign-off slack

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_SDC_TOLERANCE)

if {[catch {
  # The kit's libraries have timing groups on output pins, which the reader
  # reports for every cell. They have no bearing on this check.
  suppress_msg 1212
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design sra
  read_spef $::env(VIEWS_SPEF)

  # Every message while the constraints are read is a line that did not apply
  sta::redirect_string_begin
  set failed [catch { read_sdc $::env(VIEWS_SDC) } message]
  set messages [sta::redirect_string_end]
  if {$failed} { error "$::env(VIEWS_SDC): $message" }
  if {[string trim $messages] ne ""} { error "$::env(VIEWS_SDC) did not apply cleanly:\n$messages" }

  set file [open $::env(VIEWS_REPORT)]
  set report [read $file]
  close $file

  set misses 0
  foreach {check side} {setup max hold min} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> signoff]} { error "$::env(VIEWS_REPORT) has no $key" }
    set signoff [expr {$signoff * 1000.0}]
    set slack [worst_slack -$side]
    set off [expr {$slack - $signoff}]
    set verdict [expr {abs($off) <= $tolerance ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr misses }
    puts [format "%-4s %-7s %-2s %-5s standalone %8.3f ps  sign-off %8.3f ps  off %+6.3f ps" \
      $verdict $mode $corner $check $slack $signoff $off]
  }
  if {$misses} { error "$misses slack(s) more than $tolerance ps from the sign-off figure" }
} message]} {
  puts "FAIL $mode $corner: $message"
  exit 1
}
