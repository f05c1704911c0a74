.. ============================================================================
.. lock_ports.rst
.. Timing of releases 1.0 and 1.2 with the AXI reset entry
.. ============================================================================

==========================================
AXI reset budget in the released limits
==========================================

1 Change
========

The limits of release 1.0 and of the 1,200 MHz grade now hold
``axi_rst_n`` by a port entry of its own on ``axi_clk``: an input budget of
1.0 ns in release 1.0 and of 50 % of 1,666 ps (833 ps) in the grade, as the
specification gives. Before, the catch-all port entry held it to 400 ps in
release 1.0 and to 40 % of ``axi_clk`` (666 ps) in the grade. The layouts
and constraints were not changed.

2 Runs
======

The timing group of each configuration ran on its released layout, each in
a folder of its own, at four jobs, with the limits of this change.

.. list-table:: Timing group runs
   :header-rows: 1
   :widths: 22 34 44

   * - Run
     - Command
     - Verdict
   * - ``lock-ports-1.0``
     - ``signoff run signoff/charoite_cic.toml --only timing``
     - ``SIGNOFF PARTIAL charoite_cic (not signed off): 8 passed``, every
       timing check passed (slack, corners, parasitics, electrical,
       clocks, sdc, constrained, exceptions)
   * - ``lock-ports-1.2``
     - ``signoff run signoff/charoite_cic_1200.toml --only timing``
     - ``SIGNOFF PARTIAL charoite_cic_1200 (not signed off): 8 passed``,
       the same eight checks passed

The constraints that the sign-off command audited carry the new entry, as
these lines of each run's ``timing/func/SS/audit.tsv`` show::

    release 1.0  set_input_delay 1000.000000 -clock clocks:axi_clk -max ... ports:axi_rst_n
    grade        set_input_delay  833.000000 -clock clocks:axi_clk -max ... ports:axi_rst_n

The worst slacks equal those of the release runs (setup +32.5 ps and hold
+7.4 ps in release 1.0, setup +45.3 ps and hold +7.7 ps in the grade).

3 Open item
===========

The project's open item on port shares is narrowed to what stays true.
Scan chain 15 runs on ``axi_clk``, and in ``func`` mode the grade's limits
still hold ``scan_in[15]`` and ``scan_out[15]`` by the catch-all entry, to
40 % in and 45 % out of ``axi_clk`` (666 and 750 ps), where the
specification gives every port on ``axi_clk`` 50 % (833 ps). The grade's
constraints give them 833 ps, and ``scan_en`` is held low in that mode, so
the scan input reaches only the chain's first scan multiplexer.
