.. ============================================================================
.. signoff_release.rst
.. Sign-off from a clean checkout and the release run
.. ============================================================================

====================================
Sign-off of release 1.0
====================================

1 Design
========

``make signoff`` was run once on a fresh clone of commit ``f20cdb1`` with an
empty build folder, at four threads (run ``signoff-1.0``). It synthesized
the frozen RTL, built every layout stage to the merged GDS, wrote the
hand-off views, ran the project's own checks and then the whole sign-off
run of both modes at every corner. The layout it built is ``route-3``: its
final DEF has the same SHA-256 as the one that the recorded run of
``runs/closure.rst`` judged
(``a7e51119abc917e98d95fb10befbd1fd0fe6130463c81043d19c757b0e575f8d``).
The GDS differs in its header only, since each merge writes its own date.

An earlier start of the same run, on commit ``64a8aa9``, was stopped
after its layout. That commit lacked the ``dont_touch`` of the port buffers,
which had been left out of the commit that added ``buffer_ports``, so its
placed DEF differed from ``route-3``'s.

2 Own checks
============

The project's checks ran before the sign-off run, on the same build. All
passed. The lines below are from the run's log.

.. code-block:: text

   check outline                PASS  die, core and 404 rows as frozen
   check utilization            PASS  58.0 % of 35530 um2 (limit 75 %)
   check slvt_share             PASS  0 of 62996 cells, 0.0 % (limit 28 %)
   check scan_chains            PASS  16 chains, core 936 to 937 flops, 14192 flops
   check register_skew          PASS  core_clk 26.8, axi_clk 2.9 ps at SS (limit 40.0)
   check insertion              PASS  latest register 306.1 ps at SS (limit 350)
   check sram_lead              PASS  7 SRAMs, least lead 34.2 ps at FF (limit 30), 63.0 to 96.4 ps at SS
   check bitslice_sites         PASS  0 of 1744 registers off their sites, farthest 0.00 um (limit 1.0)
   views: PASS, 0 failures
   check-views: broken views refused
   xcheck: 8 passed, 0 failed
   scan: 16 passed, 0 failed

3 Sign-off run
==============

The sign-off run took about 80 minutes of the 97 that ``make signoff`` took, at
four jobs. Every check passed, and the record check found the run's
figures equal to those of ``runs/signoff.csv``. Its last lines were these.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2156 s
   PASS  electrical   13 of 13 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 4436 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 106577 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.4159e+05 synth_cells=59106
            die_area_um2=36474 core_area_um2=35530 cell_area_um2=10843
            wire_length_um=4.8758e+05 power_mw=42.002 period_ns=1
            setup_slack_ns=0.032502 hold_slack_ns=0.007358 timed_endpoints=73494
            exceptions=1 excepted_endpoints=0
   SIGNOFF PASS charoite_cic: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The main figures are those of the recorded run on ``route-3``, given in
``runs/closure.rst`` and in the README's table.

4 Release run
=============

The release run, ``signoff run signoff/charoite_cic.toml --release -j 4``,
judged the same layout from the working checkout, whose final DEF was a
copy of ``route-3``'s with the SHA-256 above, and whose locked limits it
compared. It ran beside the sign-off run of section 3 and took 82 minutes.
The machine's used memory read 15 to 18 GB whenever it was sampled while
both ran. It ended with this line.

.. code-block:: text

   SIGNOFF PASS charoite_cic: 30 passed; not applicable: frozen, antenna, levels, faults

5 Not checked
=============

The lock was not compared in the clean checkout, which has no locked
limits beside it (``N/A``); the release run in the working checkout
compared it and passed. The rule deck ran on 80 of the die's 396 windows,
and the squares along the pin edges that no draw reached are listed in
``runs/rule_deck.rst``. Figures on SRAM paths and SRAM power rest on the
SRAMs' typical views and are estimates.
