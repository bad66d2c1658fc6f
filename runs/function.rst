==================================
Testbench, coverage and mutants
==================================

``signoff run signoff/discovery_scl.toml --only lock,design,bench,mutants,coverage`` on
the RTL at ``CURV_TERMS`` 8 (commit 53e4c9b, the run inside ``make ci``). The bench has
ten runs, about 5 s together on RTL in Verilator.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 15 of 15 items, every run ends in BENCH PASS
   * - throughput
     - ``FIGURE input_pixels_per_cycle 1.000000`` (goal at least 1)
   * - latency
     - ``FIGURE latency_cycles 8019`` (goal at most 8,020), equal on every row
   * - coverage
     - lines 100% (1,011 of 1,011), branches 99.7% (347 of 348)
   * - mutants
     - 30 of 30 over all modules (one more proved equivalent), 17 of 20 in control logic

Survivors and the tests they got
================================

The first mutation run, on commit abf35c3 at six terms, left seven survivors. Each was
answered with a check in the testbench; the design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First run
     - Now
     - Check that answers it
   * - ``scl_regs.sv:99``, ``test_mode`` stuck at 0 in the AHB reset
     - survived
     - caught
     - ``reset_ahb`` holds ``test_mode`` high through an AHB reset and reads the
       registers back unchanged
   * - ``scl_diag.sv:43``, bit 8 of the diagonal edge term
     - survived
     - caught
     - ``images`` runs a bench-made frame with luma peaks at the left and right edges,
       against a model in the bench that is first checked on every committed case
   * - ``scl_status_tx.sv:34``, status sender's wait after reset
     - survived
     - caught
     - ``reset_pix`` reads STATUS in every clk_ahb cycle after 24 pixel resets
   * - ``scl_window.sv:341``, bit 4 of the line period
     - survived
     - caught
     - new run ``periods`` checks latency 2P + 19 on every quad at line periods of 56,
       57, 65, 93 and 4,001 clocks
   * - ``scl_window.sv:469``, reset value of ``entry_quad``
     - survived
     - survived
     - none: the value reaches ``win_quad`` for one cycle while ``win_valid`` is low,
       and both passes qualify it with the valid bit, so no port can show it
   * - ``scl_config_rx.sv:36``, reset of the configuration acknowledge
     - survived
     - survived
     - none yet: ``pix_ready`` rises 4 to 8 cycles after the reset instead of 9 to 18,
       and the specification only bounds the rise at 100 cycles
   * - ``scl_regs.sv:256``, configuration settle wait of 3 becomes 2
     - survived
     - survived
     - none yet: the crossing latency is not specified to the cycle

The last two stay listed as weaknesses of the specification rather than of the bench:
a bound on the earliest rise of ``pix_ready`` after a pixel reset, or a cycle-exact
crossing latency, would let the bench catch them.

The one branch not covered is the ``else`` at ``rtl/scl_window.sv:353``, where the line
period counter saturates. It needs a gap of more than 16,383 clocks between two row
starts, which no run has.
