Goral-SRA verification
======================

The testbench (tb/sra_tb.sv) drives the block through models of the host controller, the emulator and the ring master, and compares every TLP, message, completion, credit and event with a reference model (model/sra_ref_pkg.sv). Port rules that hold in every cycle are assertions in tb/port_checks.sv. The bench is written from the interface document, not from the RTL, and runs in Verilator.

Runs
----

design.json lists twelve runs, the most that the sign-off command takes, and the command repeats them for gate simulation, coverage and mutants. A case that needs stimulus of its own is added as a further phase of a run with a related purpose, so that every case is judged there. A phase starts from the drained state that the one before it leaves, sets its own timers and keeps its own checks. ``make test`` runs the twelve.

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
                        with timer ticks of 16 and 17 cycles. Then the np_odd_length phase:
                        every entry and all 64 NP data slots in use at once, one-beat requests
                        with two NP data slots back to back, and atomics of 1 to 8 DW with 3
                        and 4 DW headers
upstream_errors         Replays and gaps in the emulator's sequence numbers
retry_mid_upstream      Retry status while an upstream TLP is partly received
np_head_blocked         Completions passing the emulator's own reads in the transmit buffer
lrst_from_idle          Test mode on tclk alone with lclk and eclk stopped high: the reset
                        bypasses, both domains leaving reset and passing the restart, capture
                        pulses, then lrst_n reaching a sleeping core
drops_and_warnings      Dropped and unknown TLPs, near-timeout events, register rules. Then the
                        event_burst phase, 32 requests answered just after the threshold with
                        one event each, and the event_reuse phase, the same followed at once by
                        24 new requests, so that entries owing events are reused
======================  ==========================================================================

Every run ends with BENCH PASS only if no check failed. A run that must provoke a case prints a count of it and fails if the count is zero (for example the lost emulator reads in erst_traffic).

Every run also prints the most NP data slots that it held at once. The bench counts the NPD credits taken on rx\_ less those returned on fc_npd_inc, but only after rx\_ has been idle for 40 lclk cycles and fc_npd_inc zero for 8. Every request is then stored and every freed slot released, so the count equals the slots that were in use a few cycles before. More than 32 means that one of slots 32 to 63 was in use, whatever order the adapter gives them out in. The np_odd_length phase fails unless it holds more than 32, and it holds all 64. With seed 1, erst_traffic holds 36 and workload 13, and the runs other than these and halted_retry hold at most one. The check was seen to fail on a copy of the bench whose np_odd_length phase gave every request one slot, so that it held exactly 32.

Sign-off figures
----------------

The table compares the bench of commit 96c451d, where np_odd_length, event_burst and event_reuse were runs of their own outside the twelve, with the bench described here, both on the frozen RTL. The figures come from ``signoff run signoff/sra.toml --only bench,coverage,mutants -j 4`` and, for gate simulation, ``--only gatesim -j 4``, run one after the other on a shared machine, so the times are rough.

=========================================  ===================  ===================
Figure                                     Three runs outside   Folded into twelve
=========================================  ===================  ===================
Lines and branches covered                 98.6%, 96.9%         98.6%, 96.9%
Mutants caught, all and control logic      29 of 30, 18 of 20   29 of 30, 18 of 20
Simulated time of the twelve runs          128 us               144 us
bench, coverage and mutants, elapsed       417 s                443 s
Gate simulation, elapsed                   442 s                466 s
Gate simulation, sum of the 96 run times   686 s                844 s
=========================================  ===================  ===================

The uncovered lines and branches and the three surviving mutants are the same as before, so the new phases reach no line or branch that the twelve runs missed. What they add lies in data and order, such as the upper NP data slots, which coverage does not count.

Known weaknesses
----------------

These gaps were found by review of the bench, by probes with altered RTL and by runs with other seeds. None of them hides a known fault.

* Three mutants of the sign-off command's draw survive that no port shows. The dn_link tlast term differs only for a word with an empty upper half that is not a message's last word, which dispatch never writes. The event_valid_q term of the tracker's busy flag changes no clock enable, because the cycle before an event hand-off is always busy or woken by the ring handshake. A third cycle before cut_valid delays the credits and the CUT_TLPS count of a cut TLP by one lclk cycle, for which the interface document gives no bound.
* A netlist with scan chains is checked in the shift phase of lrst_from_idle only for chains that pass ones and zeros, since its flops then shift instead of running. The test-mode reset bypass of rrst_n is checked on every netlist, before the shift, and those of lrst_n and erst_n only where no chains are found. The release of erst_n in test mode is held only to a bound of 2,000 tclk edges, because the emulator ports wait for the restart exchange.
* After test mode the port checks of lclk and eclk arm only once the reset port has been low for eight edges, since a shift leaves the wake control at any value and the reset opens a stopped core a few edges later.

* Only the np_odd_length phase of halted_retry must show the upper half of the NP data slots in use. erst_traffic reaches it by the chance of its random traffic (33 to 38 slots held over seeds 1 to 11), which nothing checks. An RTL copy that aliased slots 32 to 63 onto 0 to 31 fails both runs and passes the other ten. The count of slots held is taken only in quiet moments, so a run that fills the upper slots only in a burst is not credited.
* No run makes an entry owe more than one near-timeout event at once, so the tracker's owed counts above one, and the drop at the fourth, are exercised only by directed tests outside the bench.
* In the event_burst phase every entry reaches the threshold in the same cycle, and the interface document gives no order across entries, so two late entries whose events were swapped would pass. The order is checked per entry.
* No run exercises the repeat of an event that rrst_n allows, because rrst_traffic runs with warnings off. The ring master ignores ring_out while rrst_n is low, so an event that leaves as rrst_n falls counts as lost.
* The bench learns a request's entry only from emu_dn\_, so an event for a request that reaches the threshold before it is sent would be reported as unexpected. No run does that.
* The interface document gives no bound on how soon an lclk reset closes the eclk ports. The bench allows four eclk edges after the lclk logic enters reset, from the plan's synchronizer depth.
* Only erst_n is tested at the three-cycle minimum pulse. The lrst_n and rrst_n pulses are 20 to 40 ns.
* Entering reset too early is checked exactly only through rx_tready, the one output that must be high whenever its domain is out of reset.
* The credit conservation check of the emulator's completion grant is skipped, with a printed note, when a covered read is only partly answered. A covered read that reached the host but lost every completion to a later erst_n would be counted as a lost read. Neither occurs in the current runs.
* The emulator's reads in the bench are one-word memory reads. No run cuts a two-word emulator request between its words, or sends lrst_n and then erst_n before the restart.
* The reference model takes an emulator write that erst_n discards from up_cdc as missing if up_link took it more than 300 ns before the reset.
* Two runs fail with some seeds other than seed 1, which ``make test`` and every check of the sign-off command use. halted_retry fails with seeds 17, 18, 22, 28 and 32 of 1 to 40 in its first phase, where drain reads emu_dn_ack one short. There, the emulator's answer to an expired configuration request, which nothing waits for, is taken just before the check, and its acknowledgement has not yet come back to emu_dn_ack. erst_traffic fails with seeds 4, 7, 14, 16 and 20 of 1 to 20, where UNMATCHED_DROPS reads 2 and the reference model expects 1. In each case up_link took a completion 2 to 4 ns before erst_n fell. The reference model expects the reset to discard it in up_cdc, but it reached the tracker after its entry had retired with a Completer Abort and was counted as unmatched, which the interface document also allows.

Planted faults
--------------

Each of the project's own checks has been seen to fail on a fault planted for it. The faults are entries of the sign-off configuration, so the sign-off command's faults check copies the project and its build, runs the check once on the clean copy, where it must pass, and once with the fault, where it must fail and print the named line. Only the RTL fault runs in every faults check. The others need the placed or routed layout and run with ``--release``. The scripts and patches are in tests/faults, and each begins by saying that it plants a deliberate test bug.

The copy holds no parasitics from a sign-off run, so clock-check there estimates the clock wires from placement, as it does after the tree.

=================  ==================  =================================================================
Fault              Check               What it plants
=================  ==================  =================================================================
slow_clock_buffer  clock-check         The lclk leaf buffer with the most registers becomes a hold
                                       buffer (HB1xp67) in the routed DEF
slvt_registers     slvt-check          Every RVT register of the routed DEF is swapped for its SLVT twin
wide_die           util-check          The die of the routed DEF is 10% wider, with the core unchanged
core_gate_open     idle-power          The SE pin of the lclk core clock gate moves to a tie-high net
occ_pulse_long     occ-netlist-sim     The last pulse register of the lclk OCC is ORed with its value of
                                       the cycle before, so every run of pulses is one pulse long
scan_link_cut      scan-sim            The first scan register of the routed netlist takes its scan
                                       input from a tie-low cell
scan_enable_cut    scan-sim            The same register has its scan enable tied low, so the chain
                                       still traces but the register loads D in shift
tx_tlast_no_reset  four-state          tx_tlast leaves the reset of the output register in the RTL
tx_tlast_hold      four-state-netlist  The tx_tlast register of the routed netlist only holds its value
macro_turned       place-check         The macro script places u_ds0 in R0 instead of MY
placed_scan_cut    place-check         The stitching leaves the scan input of one register of chain 5
                                       unconnected
=================  ==================  =================================================================
