016 Floorplan halves: where the placer puts the two chains
==========================================================

The floorplan planned polarization X in the north half of the core and Y mirrored in the south half, but the placements of runs 006, 009 and 014 show the two chains crossing. This run measures where the units lie and what the crossing costs, on the routed database of run 014 (``6_final.odb`` and ``6_final.spef``, flow inputs of commit 9cdd264). Nothing was rebuilt. The measurements were made in OpenROAD at 2 threads, with the odb Python API for cells and wires and OpenSTA for timing.

A unit is taken as every cell whose name begins with the instance name of the unit, tie cells included. Macros, tap and filler cells are left out, and so are the 9,623 buffers that the repair steps added without a unit name (4,679 hold buffers and 4,240 placement buffers among them). Coordinates are in the die frame, with the core from (3.456, 2.160) to (240.192, 150.390) um. The mid-height of the core is y = 76.275 um, which falls in the middle of a row. A cell that straddles it counts by the part of its area on each side. The centroid is that of the cell area.

Wire length is the routed length of the wire of each signal net as the database holds it, without vias. Nets joined by buffers and inverters that carry no unit name count as one connection, which is assigned by its driver and its loads: inside a unit when the driver and every load lie in it, and between two units when the driver lies in one and the loads in the other. Clock nets and nets that reach only scan inputs (SI, SE) are left out. Timing is for func mode at the slow corner, with ``constraints/func.sdc`` read against the built tree, propagated clocks and the SPEF of run 014. The session gives the sign-off figures of run 014::

   worst slack max -16.8
   tns max -34.3

Unit placement
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid (um)
     - Bounding box (um)
     - Central 90% of the area (um)
     - North half
   * - u_mixer_x
     - 5,766
     - 103.4, 36.1
     - 32.0, 9.4 to 190.2, 105.3
     - 60.3, 18.2 to 154.7, 53.6
     - 0.2%
   * - u_halfband_x
     - 16,101
     - 152.7, 21.0
     - 66.2, 2.2 to 217.7, 132.6
     - 88.7, 5.3 to 204.8, 40.6
     - 0.9%
   * - u_canceller_x
     - 13,040
     - 211.7, 118.9
     - 173.6, 75.9 to 240.1, 147.7
     - 185.9, 91.9 to 236.4, 143.5
     - 100.0%
   * - u_mixer_y
     - 5,503
     - 94.8, 41.6
     - 29.4, 17.8 to 158.1, 107.5
     - 58.8, 27.9 to 146.5, 56.3
     - 1.2%
   * - u_halfband_y
     - 15,628
     - 66.4, 92.6
     - 3.7, 24.8 to 211.1, 125.3
     - 21.0, 64.9 to 118.7, 118.7
     - 80.7%
   * - u_canceller_y
     - 13,144
     - 193.4, 59.0
     - 134.6, 39.1 to 240.1, 95.3
     - 146.7, 45.0 to 233.8, 74.4
     - 1.9%
   * - u_freq_detector
     - 18,822
     - 164.0, 102.5
     - 114.4, 70.5 to 239.4, 143.4
     - 123.1, 76.5 to 218.6, 133.5
     - 95.2%
   * - u_nco
     - 4,122
     - 88.7, 99.0
     - 55.4, 22.7 to 143.3, 139.9
     - 60.7, 45.2 to 126.3, 137.0
     - 60.5%
   * - u_adc_fifo
     - 5,556
     - 26.5, 62.3
     - 3.6, 29.7 to 150.3, 114.8
     - 6.4, 47.7 to 53.0, 81.9
     - 14.2%
   * - u_snapshot
     - 741
     - 29.5, 89.6
     - 22.5, 27.8 to 76.7, 129.9
     - 23.6, 33.3 to 38.4, 124.6
     - 64.9%
   * - u_loop_filter
     - 1,671
     - 102.0, 140.5
     - 58.4, 130.4 to 120.7, 149.0
     - 87.6, 134.6 to 117.6, 147.0
     - 100.0%

The bounding boxes are stretched by a few cells placed far from the rest of their unit, so the central box, which holds 90% of the cell area of the unit in each direction, shows better where a unit lies. Both mixers are placed in one band just south of the table banks, in interleaved strips. X keeps its decimator in the south half and puts its canceller in the north-east. Y puts its decimator in the north-west and its canceller in the south-east. In each chain the decimator and the canceller therefore lie in opposite halves, and the two links from decimator to canceller cross each other in the east half of the core.

.. image:: 016-floorplan-halves.png

The picture of run 016 shows every cell of a chain unit as a dot, X in blues (MX, HX, CX for mixer, decimator and canceller, light to dark) and Y in orange to dark red (MY, HY, CY). The shared units are pale and labelled FD, NCO, FIFO, SNAP and LF, the macros are outlined and the dotted line marks the mid-height of the core.

Wire and timing by chain
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - X
     - Y
   * - Cells of mixer, decimator and canceller
     - 34,907
     - 34,275
   * - Their cell area in the north half
     - 37.1%
     - 38.8%
   * - Wire inside the three units
     - 121.32 mm (34,719 connections)
     - 126.14 mm (34,083 connections)
   * - Wire from mixer to decimator
     - 0.57 mm (97 connections, 5.9 um each)
     - 0.79 mm (97 connections, 8.2 um each)
   * - Wire from decimator to canceller
     - 6.66 mm (49 connections, 135.9 um each)
     - 6.72 mm (49 connections, 137.1 um each)
   * - Wire from the FIFO to the mixer and snapshot
     - 2.38 mm (32 connections)
     - 1.78 mm (32 connections)
   * - Wire from the canceller to the baseband pins and the detector
     - 3.51 mm (41 connections)
     - 4.46 mm (45 connections)
   * - Worst setup slack, mixer endpoints
     - -1.2 ps (1 failing)
     - -3.7 ps (6 failing, TNS -11.4 ps)
   * - Worst setup slack, decimator endpoints
     - 13.0 ps
     - 3.3 ps
   * - Worst setup slack, canceller endpoints
     - 20.8 ps
     - 27.2 ps
   * - Worst setup slack, NCO to mixer paths
     - -1.2 ps
     - 3.4 ps
   * - Worst setup slack, mixer to decimator paths
     - 72.3 ps
     - 71.8 ps
   * - Worst setup slack, decimator to canceller paths
     - 50.3 ps (none of 257 endpoints under 50 ps)
     - 27.2 ps (13 of 257 endpoints under 50 ps)
   * - Worst setup slack, canceller to detector paths
     - 2.3 ps
     - 4.8 ps

Of the shared units, the detector has the worst endpoint of the block (-16.8 ps, 2 failing), and the loop filter, NCO, FIFO and snapshot keep 18.3, 130.5, 141.4 and 228.8 ps.

The worst decimator to canceller path of each chain runs through one buffer that drives a bit of the decimator output to 36 loads in X and 40 in Y, spread over about 50 um of the canceller::

      36   44.3   60.5   30.3  459.6 ^ place12128/Y (BUFx10_ASAP7_75t_L)
                 209.3   68.9  528.5 ^ u_canceller_x._18204_/B (NOR2x1_ASAP7_75t_R)
      40   44.6   70.0   38.3  483.7 v place11932/Y (BUFx6f_ASAP7_75t_L)
                 237.2   76.2  559.9 v u_canceller_y._19102_/A (NAND2x1_ASAP7_75t_R)

What the crossing costs
-----------------------

The crossing costs wire on one link per chain and no failing endpoint. Each decimator to canceller link carries 49 connections with about 136 um of wire each, 6.7 mm in all and 5% of the wire of the chain, where the link from mixer to decimator needs 6 to 8 um a connection. On the worst of these paths the long fanout net alone adds 69 ps (X) and 76 ps (Y) of wire delay, with slews above 200 ps at the canceller, and the paths still meet setup with 50.3 and 27.2 ps. The two chains pay nearly the same for this link (6.66 and 6.72 mm). Y, whose decimator lies in the north, has 4% more wire inside its units on 2% fewer cells, 23 ps less slack on the crossing link and 0.95 mm more wire from its canceller to the baseband pins and the detector. The 9 failing endpoints at SS are not on crossing paths. Two lie inside the detector, six inside the Y mixer, and one in the X mixer on a path from a sine register of the NCO.

Not checked
-----------

The planned arrangement, X in the north half and Y in the south half, was not placed or routed, so these figures compare X with Y and not with the plan. How short the decimator to canceller link would be with the two units side by side was not measured. Hold, the TT and FF corners, shift mode, routing congestion near the crossing and power were not examined, and the clock and scan wiring is not in the wire figures. The placements of runs 006 and 009 were not measured.
