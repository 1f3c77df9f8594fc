=============================================================
Run top-function-2: five defects at the ports and their tests
=============================================================

1. Run
======

Five defects were found at the ports of both products, and each got a
directed test in the bench before its repair:

=================== ===========================================================
Test                Case
=================== ===========================================================
size_change         LARGE_SIZE written back and forth (12032, 4664) while a
                    7635-byte packet arrives in every cycle
epoch_control_reset core reset, control reset alone, a refill response held
                    over the next core reset
epoch_reset_order   both resets asserted together, one released four to six
                    clk cycles before the other, both orders and both axi_clk
                    phases
tail_short          an unserved multi-buffer packet whose tail pool holds
                    addresses (seven cases)
alarm_pulse         1.5 ns droop alarms that rise 0.3, 0.5 and 0.8 ns after an
                    axi_clk edge
=================== ===========================================================

The new bench (commit 747bab9) ran in the simulator on the RTL of commit
5ac5341, which has the defects, and on the repaired RTL, with ``make sim``
(384 queues) and ``make PRODUCT=rxs512 sim`` (512 queues).

2. Before the repair
====================

Every new test fails on the RTL of 5ac5341, and so does axi_reset, whose
expectation of EPOCH after a control reset changed with the repair. The
first lines of each run (384 queues; 512 queues failed the same way)::

  size_change    BENCH FAIL 400 errors
    size change 7635: record queue 41 tag 006a: status 0 count 2 first 4664 pools 2 0 0 do not follow the buffer choice
    size change 7635: record queue 174 tag 0078: status 0 count 2 first 12032 pools 2 1 0 do not follow the buffer choice
  epoch_control_reset BENCH FAIL 1889 errors
    register 0020 reads 00000000, expected 00000001 under mask 000000ff
    refill request for queue 0 pool 0 carries tag 1, epoch is 2
  epoch_reset_order BENCH FAIL 12690 errors
    ERROR: rtl/rxs_top_refill.sv:79: [ProcAssertFail] ... Scope: rxs_tb.dut.u_refill.epoch_settled
    axi_rst_n released 4 cycles first, axi_clk 0: refill request for queue 0 pool 0 carries tag 1, epoch is 0
  tail_short     BENCH FAIL 15 errors
    tail short 4200: queue 37: pool 0 with 4 addresses asked for a refill after len 4200
    tail short 4200: queue 37 pool 0: 1 requests after the held responses, expected 0
  alarm_pulse    BENCH FAIL 3 errors
    register 0034 reads 00000000, expected 00000001 under mask 00000003
  axi_reset      BENCH FAIL 2 errors
    register 0020 reads 00000000, expected 00000001 under mask 000000ff

3. Repairs
==========

================== ======================================= ====================
Defect             Cause                                   Repair
================== ======================================= ====================
record mixing two  sizes registered once, their sums a     sizes registered a
sizes              cycle later; first taken from           second time beside
                   LARGE_SIZE two cycles after the choice  the sums; first
                                                           travels with the
                                                           packet
epoch after a      epoch cleared by axi_rst_n on the       one epoch register
control reset      control side, copy loaded only in a     in the core domain,
                   core reset                              cleared only while
                                                           both resets are
                                                           asserted
epoch with resets  control side counted late in the core   same; the
released apart     reset, copy timed over two cycles       multicycle path
                                                           removed
tail pool marked   short_found marked every pool the tail  a tail pool marked
short              fit                                     only where found
                                                           empty
short alarm missed ALARM.seen set from a plain             catch flop with an
                   synchronizer                            asynchronous set,
                                                           then synchronized
================== ======================================= ====================

4. After the repair
===================

The sign-off command allows twelve bench runs, so each new test runs in
one run with an existing test of its subject (pools,tail_short,
registers,size_change, core_reset,epoch_reset_order,
axi_reset,epoch_control_reset, fabric_sensor,alarm_pulse). Before each
test after the first, the bench asserts all four resets together and
starts its model again. Each grouped run fails on the RTL of 5ac5341 with
its new test's first error above.

On the repaired RTL every test of both products passes, 17 of 17 runs each
(31 s and 38 s), and ``make sim-4state`` passes the five new tests and
axi_reset in both products. Raising the bench's window for the old size to
one edge before the write's response made size_change fail on the repaired
RTL, so its check of the window is not a loose one.

5. Mutant 21
============

The landing checks' mutant run (``make ci-function``, four jobs, 16 min)
on the repaired RTL passed its bars with two survivors::

  survivor 21 (all): rtl/rxs_pulse_catch.sv:20: '!rst_n' stuck at 1 in '!rst_n || caught',
    in the logic of u_sensor_status.u_alarm_catch.held
  survivor 107 (control): rtl/rxs_slice_registers.sv:167: ... count_high (as before)

Mutant 21 clears the catch flop at the first axi_clk edge after the alarm
falls instead of holding it until its synchronized copy is seen. At the
ports it shows only when a write that clears ALARM.seen meets a caught
alarm, whose outcome the interface manual, section 3.7, now states in
axi_clk edges. The test alarm_clear writes the clear at edges 2 to 7
after short pulses and after pulses over one and two edges, 54 cases. On a
copy of the RTL with the mutant it fails in both products::

  ALARM.seen reads 0 after a clear at edge 4, pulse over 0 edges from 0.3 ns, expected 1

and it passes on the RTL. It joins the run fabric_sensor,alarm_pulse.

6. Known limits of the tests
============================

- The model has no watermark or short rule of its own. The short rule is
  checked in tail_short alone. Two of its seven cases (queues 102 and 115)
  pass on the old RTL too; they check that a pool that the tail did find
  empty is still marked.
- size_change writes LARGE_SIZE only. SMALL_SIZE and MEDIUM_SIZE writes in
  traffic are modelled but not tested.
- alarm_pulse places its pulses for a clk period of 1.176 ns. At another
  period a pulse can span an axi_clk edge, and the test then no longer
  needs the catch flop.
- A failed assertion does not change the bench's last line, BENCH PASS. The
  simulator's exit code marks the run failed, and the make rule prints the
  assertion's scope.
