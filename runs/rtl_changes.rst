.. ============================================================================
.. rtl_changes.rst
.. RTL changes between integration and the freeze
.. ============================================================================

=====================================
RTL changes before the freeze
=====================================

1 Changes
=========

Two changes reached the RTL after the units were joined, each with a reason
from a report or a failing test. The RTL was then frozen at ``78b8d5a``.

.. list-table:: RTL changes
   :header-rows: 1
   :widths: 14 30 56

   * - Commit
     - Change
     - Reason
   * - ``d9d0cc9``
     - ``cic_estimator``: each 32-bit field of the tone word is written
       under a compare with its port number, in place of a variable
       left-hand part-select
     - The sign-off command's mutant check failed with no mutant on: in the
       word-level netlist that it simulates, the part-select became a shift
       by a signed, negative amount, which the simulator took as unsigned, so
       every cancelled bin differed (workload output bin 0 read
       ``0282ff96091e001e`` for ``021e00060956000b``). The RTL itself passed.
       After the change the word-level netlist passes every run, and the
       mutant check runs.
   * - ``78b8d5a``
     - ``cic_regs``: ROT_STEP resets to 35072
     - The specification moved the reset value from 35073 to 35072 when the
       waveform check found the two NR windows 1,096 samples apart. The
       register slave and the register run of the testbench still held the
       old value; a later review of the testbench found the mismatch.

2 Figures
=========

Neither change moved a result of the bench: every run passes and
``pair_drain_cycles`` stays at 27,618. The first change gives the same
logic, and the placement after the second (``route-2``) met timing as
before.
