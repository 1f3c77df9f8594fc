=================================================================
Run top-function-1: reset width assertion and the counter carries
=================================================================

1. Run
======

The lock, design, bench and mutant checks of the sign-off command were run
on rxs_top with four jobs, on the RTL and bench of commit 8085b57. They took
16 minutes. The RTL differs from that of top-signoff-3 only by the
assertion reset_width in the reset synchronizer, and the bench only by the
fault case ``+short_reset``, which no sign-off run uses.

2. Results
==========

Every check that was run passed::

  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        18 of 18 items passed, 51 s
  PASS  mutants      2 of 2 items passed, 905 s
        note: survivor 107 (control): rtl/rxs_slice_registers.sv:167: bit 7
        of the value after 'count_high <= count_high + 16'd1;' stuck at 0, in
        the logic of u_slice7.u_registers.g_counter[5].count_high

The draw holds the same 50 mutants as that of top-signoff-3, in the same
places. The two runs compare as follows.

============================== ============= ==============
Figure                         top-signoff-3 top-function-1
============================== ============= ==============
Caught, whole design           30 of 30      30 of 30
Caught, control logic          19 of 20      19 of 20
Caught by a hang               1             0
Survivors                      107           107
============================== ============= ==============

Mutant 11 (u_axi.s_axi_bvalid) hung in top-signoff-3 and now ends on the
bench's watchdog. Both count as caught.

3. Mutant 107
=============

Mutant 107 lies in the upper half of counter 5 (REPLAYED) of slice 7. Its
bit 7 is first written 1 after 2^23 served replays. The bench simulates
about 7,000 clk cycles a second, so even one event in every cycle would take
some 20 minutes, while all twelve runs must end within 40 seconds. A deposit
from the bench cannot start the counter near that bit either. The design
check fails a bench that reaches inside the design, and the mutation run
simulates a flat netlist written from the RTL, in which only instances keep
their names (u_slice7.u_registers.g_counter[5].u_counter_gate.u_icg) and
the counter's registers have none. The mutant is not equivalent, because
COUNTER(7, 5) reads wrong after 2^23 replays. It remains a survivor, within
the control bar of 70%.

The counter carry test (``make counter-carry``) covers it outside the
sign-off command. It loads 0x0000FFFD, 0x007FFFFD, 0x7FFFFFFD and
0xFFFFFFFD into the registers of every counter of rxs_slice_registers,
gives counter i 3 + i events and reads each counter back over the register
bus. It passes on the RTL::

  counter carry: 4 starts, 64 reads, 0 errors

``make counter-carry-fault`` runs it on a copy of the RTL in which bit 7 of
the upper half is written 0 after its update, the change of mutant 107 in
every counter. It fails there, in counter 5 as in every other::

  ERROR: tests/counter_carry_tb.sv:92: COUNTER(7, 5) reads 00000005, expected 00800005
  ERROR: tests/counter_carry_tb.sv:92: COUNTER(7, 5) reads 7f000005, expected 80000005
  fault found: counter carry failed as it should

4. Reset width
==============

reset_width did not fail in any of the twelve bench runs, neither in the
sign-off bench nor in ``make sim`` and ``make sim-4state``. The
unknown-value check passed with it::

  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs

``make bench-reset-fault`` holds each reset port low for four cycles of its
clock in its own reset test. The assertion of that port's synchronizer
fails, and no other::

  rst_n      fault found: u_core_reset.reset_width failed
  axi_rst_n  fault found: u_axi_reset.reset_width failed
  fab_rst_n  fault found: u_fab_reset.reset_width failed
  sns_rst_n  fault found: u_sns_reset.reset_width failed

On the synchronizer without the assertion the same target reports all four
faults missed and exits with an error. The synchronizer synthesizes to the
same netlist with the assertion as without it, and that netlist was proved
equal to the RTL.

5. Not checked
==============

Coverage and the gate-level runs were not repeated. The synchronizer's file
is in the design lists of both levels, so the levels check needs new whole
sign-off runs of the slice and the top, and synthesis will run again on the
changed RTL. The equivalence checks of the slice were not repeated. The
counter carry test runs on the register module alone, and the sign-off
mutation run does not use it, so mutant 107 still counts as a survivor
there.
