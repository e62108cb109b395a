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
   * - ``llr_port_eco``
     - whole run with ``--record`` on the working build of revision 02 with the mended video places, the partitions sized at 67.5 % (run r150-6, the partition of commit 9aae16a), 15:38 to 15:55 UTC on 2026-12-25: SIGNOFF PASS, 28 passed; 15 figures written
     - the commit that adds this row
   * - ``marinduque_llr_eco``
     - whole run with ``--record`` on the top of run r150-7 (commit 6dde577, the layout of d8b7d31) with ``restart_first_counted``, 18:10 to 18:30 UTC on 2026-12-25: SIGNOFF PASS, 30 passed; 15 figures written. Two earlier whole runs on the top of run r150-6 (15:55 to 16:16 UTC without the case, 16:33 to 16:57 UTC with it, both SIGNOFF PASS, 30 passed) were superseded by the new top
     - the commit that adds this row
   * - ``llr_port_165``
     - whole run with ``--record`` on the partition of run g165-16 (commit 9aae16a), 16:16 to 16:33 UTC on 2026-12-25: SIGNOFF PASS, 28 passed; 15 figures written
     - the commit that adds this row
   * - ``marinduque_llr_165``
     - whole run with ``--record`` on the top of run g165-17 (commit 6dde577) with ``restart_first_counted``, 18:30 to 18:49 UTC on 2026-12-25: SIGNOFF PASS, 30 passed; 15 figures written. Two earlier whole runs on the tops of commits d706f65 and 7ef039d (16:57 to 17:17 and 17:23 to 17:43 UTC, both SIGNOFF PASS, 30 passed) were superseded, because the own checks found their block-wide skew over 0.8 ns
     - the commit that adds this row

The grade's top had first been recorded at commit 08891d4 by a run limited to
some checks, whose power figure counted no partition (75.1 mW), and the
release run of 1.4 failed ``record`` on it alone. Commit af2f452 set the
figure by hand to that release run's 250.907 mW. Every row of the file has
since been written by the whole runs above.
