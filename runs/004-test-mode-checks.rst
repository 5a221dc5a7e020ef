Test-mode checks on the routed netlist
======================================

The project's own test-mode checks ran on the routed netlist of run 003
(build/final/sra.v, commit 3d9bd19), and the four-state check on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Verdict
   * - make scan-sim
     - 33 chains, 15,953 scan registers on 32 core chains, longest 524, 3,441 bits shifted with none wrong
     - pass
   * - make occ-netlist-sim
     - 650 checks of the programmed pulses on both OCCs' branches, none failed
     - pass
   * - make four-state
     - 386,061 samples of the control outputs after each reset, none unknown (RTL)
     - pass

Before the scan stitching put the test pins of the 302 clock gates that
synthesis infers on scan_en, the scan shift check failed 2,314 of 3,441 bits
in 30 of 32 chains: those gates were closed in shift, so their registers saw
no tclk. The four-state check first found emu_dn_tlast unknown until the
first downstream message, since dn_link did not reset it. Both were fixed
before run 003's layout.

The idle power check was not run on this design. On the synthesized netlist
the Verilator build of the workload had not finished after 25 minutes at the
default optimization, and at -O0 it simulated about 8 ns a second, too slow
for the 8 us workload. It is listed in signoff/pending.
