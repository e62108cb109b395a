RTL freeze
==========

The RTL is frozen at commit 78f76a9 (``rtl/``, the last change to it: shift
mode keeps the scan data of ``lane_clear_n`` off the lane reset
synchronizer's clear). The layouts of both levels were routed from it, and
the figures below were measured on it. A later change to ``rtl/`` needs a new
review of this record.

.. list-table::
   :header-rows: 1

   * - evidence
     - figure
     - run
   * - testbench, every run of the design file's bench
     - 15 of 15 items pass at the partition, 20 of 20 at the top
     - the whole sign-off runs of both levels at commits 4b36d3c and a539b97 (``runs/signoff_excerpts.rst``)
   * - coverage over the testbench runs, no exclusion
     - partition: lines 99.6 % (1,005 of 1,009), branches 98.9 % (361 of 365); top: lines 99.6 % (1,618 of 1,625), branches 99.2 % (608 of 613); the uncovered lines are in ``llr_tracker``, ``llr_regfile`` and ``llr_rx_capture`` (the FIFO-full abort, outside the specification's clock range)
     - same runs
   * - mutants
     - partition 26 of 30 (86.7 %), control 16 of 20 (80 %); top 27 of 30 (90 %), control 17 of 20 (85 %); every survivor with its reason in the verification plan, section Mutant survivors
     - same runs
   * - routed netlists against the RTL
     - equivalent at both levels (the partition's 19 of 13,142 compare points rest on 20,000 random cycles, not a proof)
     - the partition's sign-off run (equiv, rtl); ``make equivalence-final``
   * - scan shift and four-state reset simulation of the routed netlists
     - see the verification plan, section Scan shift
     - ``make gate``

What the RTL leaves open stands in the README and in ``signoff/pending``: the
flop budgets of the plan are exceeded (partition 4,123 against 3,800, top
4,592 against 4,500), and both levels stay below the planned 62 %
utilization.
