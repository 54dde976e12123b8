F1: functional and early sign-off checks
========================================

The sign-off command's functional checks and its early check were run on
RTL commit 9f024f3 and on the placed layout of run P3 (the early check in a
clean clone by ``make ci``). Lines from the reports:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   FAIL  bench        16 of 17 items passed, 76 s
           fail pending/*: nothing fails under the pending row barbet_hdc:bench: remove the row
   figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10

The bench failed only on its pending row, which was then removed. Coverage
and the mutant check followed:

.. code-block:: text

   lines pass 100 % (at least 90), 927 of 927 covered
   branches pass 99.567 % (at least 90), 460 of 462 covered; not rtl/hdc_delta.sv:117 (else), rtl/hdc_delta.sv:120 (else)
   OPEN  mutants      1 of 2 items passed, 418 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Seven of the thirty mutants drawn over all modules survived, in the delta
engine (four), the context store's HOLD strobe merge, the reset of
``egress_empty`` and the counter clear's address, and two of the twenty in
control logic, in the idle timer of plane 3 and the AXI slave's request
kind under ``rst_axi_n``. New bench cases (HOLD writes with partial strobes,
edit fields ending at bytes 62 to 65, checksum results of 0x0000 and
0xFFFF, each counter cleared with the others non-zero, read-back of every
edit entry, a plane that refills before its idle timeout) then caught seven
of them:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 83 s
   FAIL  mutants      2 of 3 items passed, 290 s
           fail pending/*: nothing fails under the pending row barbet_hdc:mutants: remove the row
           note: survivor 6 (all): rtl/hdc_assemble.sv:310 ... u_assemble.egress_empty
           note: survivor 106 (control): rtl/hdc_axi_slave.sv:138 ... u_axi_slave.request_write

That is 29 of 30 and 19 of 20 in control logic, and the pending row was
removed. Two survivors remain. The reset of ``egress_empty`` shows only
while ``egress_valid`` is low, where the specification defines no value, and
the request kind that ``rst_axi_n`` leaves in the AXI slave is overwritten
by the next access at the same edge as its toggle, so no port shows it.
The early check on the
placed layout passed every item it judges, in both modes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  sdc          21 of 21 items passed, 267 s

Not run: gate simulation, equivalence and every layout, timing and deck
check of the whole sign-off run, because the flow stops at placement.
