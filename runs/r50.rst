Run r50: figures of release 1.6 that its run did not record
===========================================================

The release 1.6 run recorded no setup figure for the scan-shift mode, no
static IR drop for VSS, no worst slack at the feed-through and APB ports and
no utilization at floorplan. Run r50 rebuilt revision A from a clean
checkout of commit a078c9f, whose flow inputs are those of the release run
(``make final THREADS=8``), then ran sign-off's parasitics, slack,
electrical, power and IR checks on it (``signoff run signoff/lsc.toml -D
variant=base_closed --only parasitics,slack,power,ir,electrical -j 8``).
Revisions B and C were not rebuilt, and DRC, LVS and the other sign-off
groups were not run.

The run reproduced the release's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``runs/signoff.csv``)
     - Run r50
   * - Setup, slow corner, functional mode
     - +0.510899 ns
     - +0.510899 ns
   * - Hold, fast corner
     - +0.028723 ns
     - +0.028723 ns
   * - Power on the workload
     - 70.8363 mW
     - 70.836 mW
   * - Clock network power
     - 10.52 mW
     - 10.524 mW

The new figures, with the tools' own lines:

.. code-block:: text

   check_floorplan: utilization at floorplan 53.1%, target 53% within 2.0
   setup_slack_shift_slow_1p08V_125C_ns: 0.51091
     (u_apb.read_address[0] -> u_apb.u_cdc.read_data[26], the APB read
      crossing under its 7.3 ns maximum delay, as in functional mode)
   ir/VSS.log  Worstcase IR drop: 1.50e-03 V   Percentage drop  : 0.12 %
   ir/VDD.log  Worstcase IR drop: 1.43e-03 V   Percentage drop  : 0.12 %
   signoff: PASS  ir, slack, electrical, power, parasitics; SIGNOFF PARTIAL

Worst setup slack at the slow corner in functional mode by port group, on
sign-off's SPEF and the project's SDC with its port budgets (an OpenSTA
session of ``find_timing_paths`` from or to each group's ports; the report
script was not kept):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Worst slack
     - Path
   * - ``ft_in`` (input)
     - 3.65 ns
     - +1.285 ns
     - ``ft_in[143]`` to ``u_ft.ft_out[143]``
   * - ``ft_out`` (output)
     - 3.29 ns
     - +1.645 ns
     - ``u_ft.ft_out[121]`` to ``ft_out[121]``
   * - ``apb_*`` (input)
     - 10 ns
     - +5.243 ns
     - ``apb_paddr[8]`` to ``u_apb.apb_prdata[18]``
   * - ``apb_*`` (output)
     - 10 ns
     - +8.458 ns
     - ``u_apb.apb_pready`` to ``apb_pready``
   * - ``c0_ret_*``, ``c1_ret_*`` (input)
     - 2.92 ns
     - +2.344 ns
     - ``c1_ret_rec0[97]`` to ``u_packer1.ret_rec0_q[97]``
   * - ``trc_*``, ``fault`` (output)
     - 2.92 ns
     - +2.449 ns
     - ``u_compare.fault`` to ``fault``
   * - ``trc_ready`` (input)
     - 2.92 ns
     - +1.912 ns
     - ``trc_ready`` to ``u_replay.trc_data[17]``

``make final-report`` on the rebuilt block counts the same repair buffers
(8,055), clock cells (1,075) and spare cells (540) as the release, at 56.8%
utilization on a die of 2,209.9 x 1,587.6 um.

.. figure:: r50_final.png

   Revision A as rebuilt by run r50, closed and filled (``make
   final-report``).
