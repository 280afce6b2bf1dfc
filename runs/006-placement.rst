006 Placement of the pipelined detector
=======================================

The RTL of commit d1543c4, in which the detector's multiplications have stages of their own, was taken from synthesis through detailed placement with ``make place`` at CANCEL_TAPS = 1, the RTL default, and 8 threads. ``flow/synth.tcl`` now names every cell before flattening, so the cells carry their unit. The same RTL was also synthesized at CANCEL_TAPS = 2 (``make synth CANCEL_TAPS=2``). Timing is for the slow corner in func mode, with scan flops, clock gates, the derates and the uncertainty of ``constraints/func.sdc`` and ideal clocks.

Tool output
-----------

Synthesis, ``make reports REPORT_STAGE=1_synth`` (no wires)::

   CANCEL_TAPS = 1   total 102207 logic, 7761 flops, 6240 buffers, 14054.5 um2   wns max -31.45   tns max -135.60
   CANCEL_TAPS = 2   total 127378 logic, 8657 flops, 7518 buffers, 17433.5 um2   wns max -146.27  tns max -3467.01

Floorplan repair (``2_1_floorplan.log``), without wires::

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
       final |       0 |      38 |        0 |      0 |     0 |    +0.0% |    1.123 |    -3760.0 |        0.0 |      0 | u_freq_detector.square_re_sum\[0\]\[35\]$_DFF_P_/D

Global placement (``3_3_place_gp.log``)::

   [INFO GPL-0041] Total routing overflow: 10.2858
   [INFO GPL-0042] Number of overflowed tiles: 288 (0.25%)
   [INFO GPL-0106] Timing-driven: worst slack -2.5944524e-11
         440 |   0.0995 |  3.672074e+05 |          |  4.84e-05 |

Detailed placement, the flow's own report (``3_detailed_place.rpt``)::

   tns max -285.53
   wns max -32.80
   clk_core period_min = 973.80 fmax = 1026.91
   Design area 18327 um^2 52% utilization.

``make reports`` on ``3_place.odb``, slow corner alone::

   wns max -32.80
   tns max -285.53
   Start -> end unit                         Paths   Worst ps
   u_freq_detector -> u_freq_detector           18      -32.8
   u_mixer_y -> u_mixer_y                        2       -4.9
   End unit                Failing   Worst ps
   u_freq_detector              20      -32.8
   u_mixer_y                     3       -4.9

``make ci-flow`` on ``3_3_place_gp.odb`` passes every check but one::

   FAIL constrained: check_setup gave 2 warnings
     Warning: There are 4 input ports missing set_input_delay.
     clk_scan
     rst_adc_n
     rst_cfg_n
     rst_core_n
     Warning: There are 3 unconstrained endpoints.
     u_adc_reset_sync.first_stage$_DFF_P_/D
     u_cfg_reset_sync.first_stage$_DFF_P_/D
     u_core_reset_sync.first_stage$_DFF_P_/D

Diagnosis
---------

The placed WNS of -32.8 ps meets the target of -47 ps for this stage. The 23 endpoints that still fail lie in three stages:

.. list-table::
   :header-rows: 1

   * - Unit and stage
     - Worst path
     - Slack (ps)
   * - u_freq_detector, fourth power
     - ``square_i[0][20]`` to ``fourth_re_sum[0][45]``
     - -32.8
   * - u_freq_detector, output shift and saturation
     - ``scaled_high[0]`` to ``error[11]``
     - -15.4
   * - u_freq_detector, cross product sum
     - ``last_q[0][1]`` to ``cross_sum_word[0][9]``
     - -5.3
   * - u_mixer_y, products
     - ``g_lane[3].digit_one[0]`` to ``g_lane[3].cos_product[20]``
     - -4.9

These are within reach of the repair after the clock tree. Hold with ideal clocks is -9.4 ps at the fast corner, on the write data of a table bank (``u_nco.table_wdata[1]`` to ``u_nco.u_table_2.u_macro``), and is left to the hold repair after the clock tree.

The check's failures are items of the constraints: the reset ports carry a ``set_max_delay`` to their synchronizers but no input delay, and ``clk_scan`` has no clock in func mode.

The picture shows the two datapaths crossing: the X chain runs from the south (mixer, decimator) to the north-east (canceller), and the Y chain from the south (mixer) to the north-west (decimator) and back east (canceller), whereas the floorplan plans X in the north half and Y in the south half. The macros, pins and bands are as planned.

All five clock gates are ICGx2_ASAP7_75t_L with SE on ``scan_en``. The eight chains hold 970 or 971 scan flops, and chains 0 to 2 each pass from the ADC tree to the configuration tree and on to the core tree through two lockup latches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed WNS, TNS (slow corner)
     - -32.8 ps, -285.5 ps
   * - Hold WNS, ideal clocks (fast corner)
     - -9.4 ps
   * - Utilization after detailed placement
     - 52%
   * - Instances
     - 111,568 (102,213 logic cells, 4,736 buffers and tie cells, 8 macros, 4,611 taps)
   * - Cell area
     - 13,979 um2, and 4,213 um2 of macros
   * - Run time at 8 threads
     - Yosys 10.8 min, floorplan 4.5 min, global placement 16.0 min, resizing 5.9 min, detailed placement 5.3 min

Decision
--------

This database is the base for the clock tree. The flow settings are unchanged.
