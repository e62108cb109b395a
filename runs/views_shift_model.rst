Shift model of the top at the slow corner, 165 MHz grade
========================================================

The hand-off views of the 165 MHz grade passed 69 of 70 read-back checks in
the release run (``views_check.rpt`` of ``build/g165``, checked
2026-12-24T03:01Z). The top's shift model at the slow corner gave four output
ports less setup slack than the routed timing, by more than the 0.010 ns that
the check allows::

    FAIL model marinduque_llr shift slow: 1020 port checks, largest difference -0.0105 ns
         at scan_out[8] setup (20.9484 against 20.9379); tolerance 0.010 ns

Because the bad-input checks waited on this result, they did not run. This
record gives the cause as far as it was traced. No fix was found in the
model's generation, and the check still fails. The bad-input checks now run
beside it.

Every figure below comes from single model generations and read-backs run by
hand on the release databases, with the release run's inputs. The regenerated
shift model at the slow corner is the same file, byte for byte, as the
release run's model, and its read-back repeats the figure above.

Cause
-----

Every output arc of the model is written twice, as an early group (with an
``sdf_cond``) and as a late group, each a table over the clock pin's slew and
the output load. The read-back times setup with the late group. At the table's
own index points (clock slew 0, no external load) the early tables of the
block's shift model at the slow corner match the routed timing's earliest
arrival to within 0.0002 ns. The late tables are larger than the routed
timing's latest arrival by 0.006 to 0.013 ns at every one of the 263 timed
outputs (mean 0.0085 ns). Underated arrivals at ``scan_out[8]``, clocked from
``u_port_3/scan_out[0]``:

.. list-table::
   :header-rows: 1

   * - ``scan_out[8]``, clock slew 0 (ns)
     - routed timing, latest
     - routed timing, earliest
     - model, late table
     - model, early table
   * - falling, no external load (0.00106 pF)
     - 7.43315
     - 7.43217
     - 7.44620
     - 7.43218
   * - rising, no external load
     - 7.41914
     - 7.41852
     - 7.43161
     - 7.41836
   * - falling, read-back load (0.0111 pF)
     - 7.47770
     - 7.47672
     - 7.48772 (interpolated)
     - 7.47369 (interpolated)

The late table is the early table plus a constant at all 24 slew and load
points of the output (0.0140 ns falling and 0.0133 ns rising at
``scan_out[8]``). At the read-back load the late table is 0.0100 ns above the
routed timing, and the harness applies the late derate of 1.05 to it, which
gives the 0.0105 ns of the failure. Linear interpolation between the load
points 0.00106 and 0.039 pF, with the 0.0234 pF point dropped from the delay
table, reads 0.003 ns low at this load, so it hides part of the offset and does
not cause the failure.

The offset lies in the clock network ahead of the launching register. With the
clocks left ideal, the same generation writes late and early tables for
``scan_out[8]`` that differ by only 0.0014 ns. The combinational clock outputs
``tx_clk_0`` to ``tx_clk_3`` carry it too, at 0.007 to 0.010 ns between their
late and early tables, although the routed timing's earliest and latest
arrivals at ``tx_clk_0`` differ by 0.0005 ns. The offset grows faster than the delay itself. At ``tx_clk_0`` it is
0.0086 ns at the slow corner and 0.0025 ns at the typical one. The partition's
shift model at the slow corner, with short wires and small slews, shows at most
0.0022 ns. The ECO'd design's top shift model at the slow corner carries a
mean offset of 0.0078 ns over its outputs, in line with the 0.0095 ns of
release 1.3 at ``tx_data_0[35]``, which was not traced port by port. The
grade's longer clock paths take the offset over the tolerance. The grade's functional model at the slow corner
(-0.0099 ns at ``tx_data_2[16]`` hold, with the late table of ``tx_clk_2``
entering the hold check) is likely the same effect, but that was not traced.

Changes tried in the generation
-------------------------------

Each change below was made alone in the model's session, and the model was
written and read back. None of them moved the late tables of ``scan_out[8]``
by more than 0.004 ns.

.. list-table::
   :header-rows: 1

   * - change in the model's session
     - late table of ``scan_out[8]``
   * - ``-reference_pin`` taken off the port budgets
     - unchanged
   * - credit for common clock paths off, as in the read-back
     - unchanged
   * - parasitics read before and after the constraints, as in the read-back
     - unchanged
   * - ``set_load`` on the outputs left out
     - unchanged
   * - ``set_timing_derate`` left out
     - unchanged (input checks move by up to 0.35 ns)
   * - ``set_case_analysis`` left out
     - +0.004 ns, early table -0.004 ns
   * - ``set_clock_transition``, ``set_clock_uncertainty``, generated clocks, port delays left out
     - unchanged
   * - SPEF read as both the early and the late file
     - unchanged
   * - joint switching of inputs off, one thread, the session's only scene named
     - unchanged
   * - ``set_propagated_clock`` left out
     - late and early within 0.0014 ns, but the model then lacks clock insertion and fails the read-back by 4.7 ns

Figures
-------

The largest differences of the release run, which this work leaves as they
are (ns, model against routed timing, tolerance 0.010):

.. list-table::
   :header-rows: 1

   * - model
     - ECO'd design, slow / typ / fast
     - 165 MHz grade, slow / typ / fast
   * - ``marinduque_llr`` functional
     - -0.0074 / -0.0052 / -0.0025
     - -0.0099 / -0.0051 / -0.0034
   * - ``marinduque_llr`` shift
     - -0.0095 / -0.0042 / -0.0023
     - -0.0105 (fails) / -0.0062 / -0.0026
   * - ``llr_port`` functional
     - -0.0016 / -0.0010 / -0.0007
     - -0.0015 / -0.0009 / -0.0006
   * - ``llr_port`` shift
     - -0.0014 / -0.0019 / -0.0006
     - -0.0012 / -0.0019 / -0.0011

A model written by the static timer
-----------------------------------

The static timer, which the read-back uses, also writes timing models. Its
model of the grade's top in shift mode at the slow corner, written from the
same netlist, constraints (without the driving cell), parasitics and views
(the partition's shift model at slow) and read back by the same harness,
matches the routed timing at ``scan_out[8]`` within 0.0005 ns for setup. It
writes one table for each arc, however, with no early group, so every hold
check reads the late delays: 565 of 1020 port checks differ by more than the
tolerance, the largest by +0.851 ns at ``up_out_data[29]`` hold, and input
setup checks miss too. It cannot stand in for the layout tool's model.

Bad-input checks
----------------

The bad-input cases compare moved slacks with the model timing tables. They
waited on the model comparisons' verdicts, so one failing read-back stopped
all of them. They now wait on the timing tables alone. Run again on the
release databases of the grade (``make grade-views-of-layout``, checked
2026-12-24T06:20Z), 78 checks pass: 69 read-backs and the nine bad inputs,
each of which fails as expected. The shift model at slow fails as before
(-0.0105 ns at ``scan_out[8]``).

Open and unchecked
------------------

- The check ``model marinduque_llr shift slow`` of the grade still fails.
  The tolerance stays at 0.010 ns.
- How the model writer forms the late clock-network delay of an output arc
  was not found. The offset was measured against the routed timing only, not
  against sign-off's timer.
- The ECO'd design's figures are those of its release run (checked
  2026-12-24T01:48Z, 79 checks passed).
- The typical and fast models, the functional models and the partition's
  models were compared only through the release run's figures above and the
  clock-output offsets of the typical and slow grade models.
- In the release run of 1.4.1 (a clean clone of commit 75cde92 on rebuilt
  databases with release 1.4's MD5s), ``make views`` passed 79 checks of the
  ECO'd design and 78 of the grade, whose shift model at slow failed with the
  same -0.0105 ns at ``scan_out[8]``; every bad input failed as expected.
