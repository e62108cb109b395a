Sign-off record
===============

``runs/signoff.csv`` holds the main figures of each sign-off configuration,
which the check ``record`` of every later run compares within 2 % (a slack
within 2 % of the period). A configuration's figures are written by a whole
run of that configuration with ``--record``, never by a run limited with
``--only``, and the file is committed after it. The table gives the run that
wrote the figures that the file now holds.

.. list-table::
   :header-rows: 1

   * - configuration
     - written by
     - commit
   * - ``llr_port``
     - whole run on the layout of the corner rules
     - 9e27f65
   * - ``marinduque_llr``
     - whole run on the layout of the corner rules with the core inside the outline
     - 77f4ed8
   * - ``llr_port_eco``, ``marinduque_llr_eco``
     - whole runs with ``--record`` on the working build of revision 02 with the port mends, laid out from synthesis (sources and testbench of commit 106efd8): the partition 00:16 to 00:44 UTC on 2026-12-25, SIGNOFF FAIL (mutants), 27 passed; the top 00:44 to 01:34 UTC, SIGNOFF FAIL (levels, goals), 28 passed; 15 figures each
     - the commit that adds this row
   * - ``llr_port_165``
     - whole run with ``--record`` on the working build of revision 02 with the port mends (sources and testbench of commit 106efd8), 02:11 to 02:35 UTC on 2026-12-25: SIGNOFF FAIL (mutants), slack open, 26 passed; 15 figures written
     - the commit that adds this row
   * - ``marinduque_llr_165``
     - whole run on release 1.4's build, 06:21 to 07:16 UTC on 2026-12-24, with the grade's design files (commit 64aba1e): SIGNOFF PASS, 30 passed, 15 figures written
     - af2f452 (unchanged)

The grade's top had first been recorded at commit 08891d4 by a run limited to
some checks, whose power figure counted no partition (75.1 mW), and the
release run of 1.4 failed ``record`` on it alone. Commit af2f452 set the
figure by hand to that release run's 250.907 mW. The whole run of
``marinduque_llr_165`` above wrote the same 15 figures again, and so did
that of ``llr_port_165``, so the file did not change. The top's figures are
setup slack +0.068834 ns, hold slack +0.12139 ns, power 250.91 mW,
die 6.5294 mm2, 19,967 synthesized cells. They are the figures of release
1.4's grade top: the grade's top of revision 02 with the port mends has not
had a whole run, which would fail ``record`` until one with ``--record``
writes them.
