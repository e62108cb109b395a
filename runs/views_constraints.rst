Stand-alone constraints and shift models
========================================

The hand-off views of release 1.1 passed 49 of 50 read-back checks. The top's
stand-alone functional constraints gave one port less setup slack at the
slow corner than the project's constraints, by more than the 0.005 ns that
the check allows::

    FAIL sdc marinduque_llr func slow: 1028 port checks, largest difference +0.0054 ns
         at s_axil_wdata[28] setup (4.6314 against 4.6368); tolerance 0.005 ns
    PASS sdc marinduque_llr func typ: 1028 port checks, largest difference +0.0048 ns
         at s_axil_wstrb[1] setup (5.1990 against 5.2038); tolerance 0.005 ns

The same release had no timing model for scan shift. This record gives the
cause of the miss, the fix, and the shift models that were added with it.
Every figure below is from ``make views`` on the release 1.1 databases
(partition ``final.odb`` MD5 ``f27a6655``, top ``d0797dd2``).

Cause
-----

The hub, AXI4-Lite and scan budgets of the project's constraints count from
the register that ``at_mean_arrival`` chooses: the one whose clock arrival
lies nearest the mean over the clock's registers. Sign-off and the read-back
time each corner alone in the static timer (OpenSTA). Release 1.1 wrote one
stand-alone file a mode in the layout tool, with all three corners loaded,
so the register was chosen by another timer and for three corners at once.

Both differences move the choice. On the same slow-corner SPEF the layout
tool reads the clock arrivals about 5 ps earlier than the static timer
(core_clk mean 3.0160 against 3.0209 ns, axil_clk 2.9533 against
2.9593 ns). The axil_clk registers, as the static timer times them at the
slow corner:

.. list-table::
   :header-rows: 1

   * - chosen by
     - axil_clk reference register
     - arrival, static timer (ns)
     - from sign-off's choice (ps)
   * - sign-off's timer, slow corner alone
     - ``u_axil_slave.request_wstrb[0]``
     - 2.9614
     - 0
   * - layout tool, slow corner alone
     - ``u_axil_slave.request_addr[2]``
     - 2.9565
     - -4.9
   * - layout tool, three corners (release 1.1)
     - ``u_clock_reset.u_core_seen_sync.stage2``
     - 2.9564
     - -5.0

For core_clk the three choices lie within 2.4 ps of each other. One file per
corner written in the layout tool would therefore still have missed by about
5 ps on the AXI4-Lite inputs. Where the two timers' clock arrivals part was
not traced further.

Fix
---

The stand-alone files are now written by the static timer that sign-off
uses, from the routed netlist, that corner's SPEF and the project's
constraints, one session a mode and corner, and named
``LEVEL.MODE.CORNER.sdc`` (commit 14ae95e). Each header gives the mean
arrival and the reference register's arrival at its corner. The read-back
tolerance stays at 0.005 ns.

.. list-table::
   :header-rows: 1

   * - read-back, largest difference at any port (ns)
     - release 1.1 (one file a mode)
     - per mode and corner
   * - ``marinduque_llr`` functional, slow / typ / fast
     - +0.0054 (fails) / +0.0048 / +0.0037
     - +0.0000 / +0.0000 / +0.0000
   * - ``marinduque_llr`` shift, slow / typ / fast
     - -0.0013 / +0.0003 / +0.0023
     - +0.0000 / +0.0000 / +0.0000
   * - ``llr_port`` functional and shift, every corner
     - at most 0.0005
     - +0.0000

Shift models
------------

The first shift model of the top was written, like the functional ones, with
the partition's functional views. It left the 40 ``rx_data_N`` pins without
arcs, since those views check the receive lanes against ``rx_clk``, which
is idle in shift mode::

    FAIL model contents build/views/marinduque_llr/marinduque_llr_shift_slow.lib:
         539 pins, clock insertion (ns, least input slew) scan_clk 3.950 to 4.458;
         58 pins without arcs (axil_clk core_clk hub_in_last hub_in_ready rx_clk_0 ...
         rx_data_0[0] ... rx_data_3[9] ... scan_en scan_mode)

The views now write the partition's own shift models (``core_clk`` clocking
its receive lanes and both chains, as in shift mode) and write the block's
shift models with them. The model contents check names, for each level and
mode, the clock that must check or launch each lane and, in shift mode, each
chain. The model written with the functional views is kept as a bad input,
and fails it as above. Read-back of every model against the routed timing
with the same constraints and partition views (tolerance 0.010 ns):

.. list-table::
   :header-rows: 1

   * - model
     - slow
     - typ
     - fast
   * - ``marinduque_llr`` functional
     - -0.0074 (``tx_data_3[1]``)
     - -0.0051 (``scan_out[8]``)
     - -0.0025 (``scan_out[7]``)
   * - ``marinduque_llr`` shift
     - -0.0095 (``tx_data_3[1]``)
     - -0.0043 (``s_axil_wvalid``)
     - -0.0024 (``s_axil_wvalid``)
   * - ``llr_port`` functional
     - -0.0015
     - -0.0011
     - -0.0007
   * - ``llr_port`` shift
     - -0.0014
     - -0.0026
     - -0.0006

The top's shift model at the slow corner lies 0.0005 ns inside the
tolerance at ``tx_data_3[1]``, where the functional model has its largest
difference too. Its cause was not examined.

``make views`` on a working copy of these databases: 78 read-back checks
passed and none failed (9 min 57 s); the bad-input case for the model
contents was added after that run. In the release run of 1.2 (commit
58e35b9, the same databases rebuilt) ``make views`` passed all 79 checks,
with the figures above, in 9 min 25 s.
