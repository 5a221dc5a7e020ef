Goral-SRA verification
======================

The testbench (tb/sra_tb.sv) drives the block through models of the host controller, the emulator and the ring master, and compares every TLP, message, completion, credit and event with a reference model (model/sra_ref_pkg.sv). Port rules that hold in every cycle are assertions in tb/port_checks.sv. The bench is written from the interface document, not from the RTL, and runs in Verilator.

Runs
----

The twelve runs of design.json are the ones that the sign-off command repeats for gate simulation, coverage and mutants. Three more runs stand outside them, because design.json takes twelve at most. ``make test`` runs all of them.

======================  ==========================================================================
Run                     What it exercises
======================  ==========================================================================
workload                Host traffic of every class at line rate, emulator traffic, line rate
                        figures
idle                    Start-up, then a quiet window with both cores stopped, then a wake
lrst_traffic            lrst_n with the controller's transaction layer reset, under traffic
erst_traffic            erst_n under traffic, the restart handshake, and an emulator read lost
                        in up_cdc after emu_dn_ack covered it, whose credits must return
erst_full_tracker       erst_n with all 32 tracker entries sent, at the shortest legal pulse
rrst_traffic            rrst_n with ring accesses in flight
halted_retry            Configuration requests that expire unsent while the emulator is halted,
                        with timer ticks of 16 and 17 cycles
upstream_errors         Replays and gaps in the emulator's sequence numbers
retry_mid_upstream      Retry status while an upstream TLP is partly received
np_head_blocked         Completions passing the emulator's own reads in the transmit buffer
lrst_from_idle          Test mode on tclk alone with lclk and eclk stopped high: the reset
                        bypasses, both domains leaving reset and passing the restart, capture
                        pulses, then lrst_n reaching a sleeping core
drops_and_warnings      Dropped and unknown TLPs, near-timeout events
np_odd_length           One-beat requests with two NP data slots back to back, every entry and
                        slot in use, atomics of 1 to 8 DW with 3 and 4 DW headers (outside the
                        twelve)
event_burst             32 requests answered just after the threshold, one event each (outside
                        the twelve)
event_reuse             As event_burst, followed at once by 24 new requests, so that entries
                        owing events are reused (outside the twelve)
======================  ==========================================================================

Every run ends with BENCH PASS only if no check failed. A run that must provoke a case prints a count of it and fails if the count is zero (for example the lost emulator reads in erst_traffic).

Known weaknesses
----------------

These gaps were found by review of the bench and by probes with altered RTL. None of them hides a known fault.

* Three mutants of the sign-off command's draw survive that no port shows. The dn_link tlast term differs only for a word with an empty upper half that is not a message's last word, which dispatch never writes. The event_valid_q term of the tracker's busy flag changes no clock enable, because the cycle before an event hand-off is always busy or woken by the ring handshake. A third cycle before cut_valid delays the credits and the CUT_TLPS count of a cut TLP by one lclk cycle, for which the interface document gives no bound.
* A netlist with scan chains is checked in the shift phase of lrst_from_idle only for chains that pass ones and zeros, since its flops then shift instead of running. The test-mode reset bypass of rrst_n is checked on every netlist, before the shift, and those of lrst_n and erst_n only where no chains are found. The release of erst_n in test mode is held only to a bound of 2,000 tclk edges, because the emulator ports wait for the restart exchange.
* After test mode the port checks of lclk and eclk arm only once the reset port has been low for eight edges, since a shift leaves the wake control at any value and the reset opens a stopped core a few edges later.

* np_odd_length, event_burst and event_reuse are not among the twelve runs, so the sign-off command's coverage and mutant checks do not see them. Of the twelve, only erst_traffic uses the upper half of the NP data slots: an RTL copy that aliased slots 32 to 63 onto 0 to 31 passed the other eleven.
* No run makes an entry owe more than one near-timeout event at once, so the tracker's owed counts above one, and the drop at the fourth, are exercised only by directed tests outside the bench.
* In event_burst every entry reaches the threshold in the same cycle, and the interface document gives no order across entries, so two late entries whose events were swapped would pass. The order is checked per entry.
* No run exercises the repeat of an event that rrst_n allows, because rrst_traffic runs with warnings off. The ring master ignores ring_out while rrst_n is low, so an event that leaves as rrst_n falls counts as lost.
* The bench learns a request's entry only from emu_dn\_, so an event for a request that reaches the threshold before it is sent would be reported as unexpected. No run does that.
* The interface document gives no bound on how soon an lclk reset closes the eclk ports. The bench allows four eclk edges after the lclk logic enters reset, from the plan's synchronizer depth.
* Only erst_n is tested at the three-cycle minimum pulse. The lrst_n and rrst_n pulses are 20 to 40 ns.
* Entering reset too early is checked exactly only through rx_tready, the one output that must be high whenever its domain is out of reset.
* The credit conservation check of the emulator's completion grant is skipped, with a printed note, when a covered read is only partly answered. A covered read that reached the host but lost every completion to a later erst_n would be counted as a lost read. Neither occurs in the current runs.
* The emulator's reads in the bench are one-word memory reads. No run cuts a two-word emulator request between its words, or sends lrst_n and then erst_n before the restart.
* The reference model takes an emulator write that erst_n discards from up_cdc as missing if up_link took it more than 300 ns before the reset.
