004 First placement
===================

The netlist of run 003 at CANCEL_TAPS = 1 was taken through the floorplan of ``flow/floorplan.py`` and its hooks, global placement with scan stitching, resizing and detailed placement at 8 threads (``make place``). Timing is for ``3_place.odb`` at the slow corner in func mode, with scan flops, clock gates, the derates and the uncertainty of ``constraints/func.sdc`` and ideal clocks.

Tool output
-----------

Floorplan repair (``2_1_floorplan.log``), without wires::

   [INFO RSZ-0094] Found 309 endpoints with setup violations.
       final |       0 |    2297 |        0 |      0 |   475 |    +0.2% | -135.281 |   -28814.0 |   -16367.8 |    292 | u_freq_detector.x_square_i\[2\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement (``3_3_place_gp.log``)::

   [INFO GPL-0106] Timing-driven: worst slack -1.785907e-10
   [INFO GPL-0041] Total routing overflow: 7.2221
   [INFO GPL-0042] Number of overflowed tiles: 210 (0.18%)
         437 |   0.0996 |  3.711444e+05 |          |  5.01e-05 |

Detailed placement, the flow's own report (``3_detailed_place.rpt``)::

   tns max -49161.68
   wns max -216.14
   Design area 19389 um^2 55% utilization.

``make reports`` on ``3_place.odb`` gives the same WNS and TNS with the slow corner alone, and these failing endpoints:

::

   End unit                Failing   Worst ps
   u_canceller_x               151     -152.3
   u_canceller_y               153     -160.9
   u_freq_detector             149     -216.1
   u_mixer_x                     7      -22.4
   u_mixer_y                    10      -39.7

The 20 worst endpoints all start and end in ``u_freq_detector``.

Diagnosis
---------

The target of -47 ps is missed by 169 ps. Every failing path lies inside a stage that the RTL makes too deep for one cycle:

.. list-table::
   :header-rows: 1

   * - Unit and stage
     - Worst path
     - Slack (ps)
   * - u_freq_detector, power in the cross product stage
     - ``x_fourth_i[11]`` to ``power[23]``: four 12 by 12 bit squares and their sum in one cycle
     - -216.1
   * - u_freq_detector, cross product
     - ``x_fourth_i[11]`` to ``x_cross[23]``: two 12 by 12 bit products and their difference
     - -199.7
   * - u_freq_detector, fourth power
     - ``x_square_i[8]`` to ``x_fourth_i[0]``: complex square, rounding and saturation
     - -188.9
   * - u_canceller_y, u_canceller_x, tap update
     - ``u_cfg_bridge.core_step_shift[1]`` to ``accum_re[0][17]``: shift by STEP, 28-bit subtraction, saturation
     - -160.9, -152.3
   * - u_mixer_y, u_mixer_x, products
     - ``u_nco.cosine[2][3]`` to ``g_lane[2].cos_product[22]``: the NCO's cosine register crosses the core to both mixers before the 8 by 16 bit product
     - -39.7, -22.4

All five clock gates (ICGx2) are still in the placed database with SE on ``scan_en``. The eight chains hold 898 or 899 scan flops each, with 6 lockup latches.

The picture shows most logic cells in grey: the flattened netlist named them ``_108375_`` without their unit, because Yosys gives a unit prefix only to public names. ``flow/synth.tcl`` now names every cell before flattening (run 006). The flops and macros are drawn in place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed WNS, TNS (slow corner)
     - -216.1 ps, -49,162 ps
   * - Utilization after detailed placement
     - 55%
   * - Instances
     - 127,588 (104,178 logic cells, 18,791 buffers and tie cells, 8 macros, 4,611 taps)
   * - Cell area
     - 15,041 um2
   * - Run time at 8 threads
     - floorplan 11.9 min, global placement 14.5 min, resizing 4.5 min, detailed placement 4.6 min

Decision
--------

The RTL stages above need another register or a shorter operation (for example the detector's real part of a square as one product, (i + q)(i - q)). The flow settings stay as they are.
