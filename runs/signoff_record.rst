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
     - whole runs with ``--record`` on the working build of revision 02 with ``cell_want_fill``, the partitions sized at 66.7 % (runs r150-5 and g165-15, commit efbb6f7): the partition 11:56 to 12:15 UTC on 2026-12-25, SIGNOFF PASS, 28 passed; the top 12:15 to 12:41 UTC, SIGNOFF PASS, 30 passed; 15 figures each
     - the commit that adds this row
   * - ``llr_port_165``
     - whole run with ``--record`` on the same build, 12:41 to 13:01 UTC on 2026-12-25: SIGNOFF PASS, 28 passed; 15 figures written
     - the commit that adds this row
   * - ``marinduque_llr_165``
     - whole run with ``--record`` on the same build, 13:01 to 13:24 UTC on 2026-12-25: SIGNOFF PASS, 30 passed; 15 figures written
     - the commit that adds this row

The grade's top had first been recorded at commit 08891d4 by a run limited to
some checks, whose power figure counted no partition (75.1 mW), and the
release run of 1.4 failed ``record`` on it alone. Commit af2f452 set the
figure by hand to that release run's 250.907 mW. Every row of the file has
since been written by the whole runs above.
