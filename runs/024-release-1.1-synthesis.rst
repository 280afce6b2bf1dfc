024 Release 1.1: first synthesis, outline and placement of the chains
=====================================================================

The 1.1 RTL of the decimator, the canceller and the detector (commit eb2d4be, with the canceller's digit sign read through a function so that Icarus elaborates it) was synthesized with the flow's settings from an empty build folder, at CANCEL_TAPS = 1 (base) and 2 (``make synth CANCEL_TAPS=2``). The counts come from ``make reports REPORT_STAGE=1_synth``. The rewritten modules equal their 1.0 modules in module simulation against 1.0, cycle for cycle; their sequential equivalence runs did not finish (see the verification chapter).

Synthesis by unit
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 logic (buffers)
     - 1.1 logic (buffers)
     - 1.1 flops
   * - u_halfband_x, u_halfband_y
     - 16,781 (966), 16,764 (987)
     - 7,136 (277), 7,110 (268)
     - 1,020 each
   * - u_canceller_x, u_canceller_y
     - 13,217 (687), 13,227 (674)
     - 9,840 (1,141), 9,750 (1,141)
     - 458 each
   * - u_freq_detector
     - 18,682 (1,113)
     - 14,104 (943)
     - 806
   * - Block
     - 103,642 (6,245)
     - 72,855 (5,572)
     - 6,709

The netlist holds 78,427 cells against 109,887 (-28.6%), under the goal of 99,187 that the plan derives. At CANCEL_TAPS = 2 the block has 94,249 logic cells, so CANCEL_TAPS stays 1. Setup without wires at the slow corner is met (WNS 0.0 ps), where 1.0's netlist missed by 38.3 ps in the detector's square stage.

Outline
-------

``flow/floorplan.py`` sized the core from 10,521.1 um2 of cells with their 6,709 scan flops and 4,213.4 um2 of macros::

   sized core: 212.544 x 133.11 um at 52%
   core: 212.544 x 133.11 um (28291.7 um2), utilization 52.08%, aspect 1.597
   die: 219.456 x 137.43 um, aspect 1.597
   bumps at 50 um per rail, 9 columns and 5 rows of both rails: 42 VDD and 24 VSS feed points on the M9 straps under 16 um pads
   feed distance from the core edges: west 2.704 um, east 7.088 um, south 16.555 um, north 16.555 um

That outline is now fixed (30,160 um2 of die against 37,169 in 1.0).

Polarization halves
-------------------

The free placement of the base variant and a copy with the halves fences of ``flow/halves.tcl`` were placed globally from the same floorplan at 8 threads. The fences held 2,548 and 2,520 um2 of cells in 4,219 um2 each (60%). Both were then read on estimated wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Free
     - Halves
   * - Half-perimeter wire length
     - 290,006 um
     - 287,141 um
   * - Nets touching the X chain, Y chain
     - 84,140, 81,670 um
     - 80,999, 76,303 um
   * - Worst slack into the X decimator, X canceller
     - 305.9, 104.7 ps
     - 268.2, 149.4 ps
   * - Worst slack into the Y decimator, Y canceller
     - 306.3, 96.4 ps
     - 270.0, 136.2 ps

The halves give each chain 40 to 45 ps more on its worst path and 4 to 7% less wire, so they were kept. The flow now sets the fences in PRE_GLOBAL_PLACE_SKIP_IO_TCL and removes them in POST_GLOBAL_PLACE_TCL. The base variant's global placement was taken from the trial, which ran the same inputs at the same thread count.

Static IR on the floorplan's grid
---------------------------------

``scripts/measure.sh ir_floorplan`` solved the grid of the new outline on the detailed placement, with every cell drawing 1.0's workload power per um2 and every SRAM its limit, fed only at the feed points of the new bump array. On a global placement the solver stops (PSM-0069), because the cells are not yet on the rows. The same script read 1.27% on VDD and 1.46% on VSS on the placement of 1.0, where sign-off measured 1.03% and 1.64% on the routed block.

On the detailed placement of this run (60.3 mW on 79,772 instances)::

   ir_floorplan: VDD worst drop 7.99 mV, 1.14% of 0.70 V (limit 3.0%)
   ir_floorplan: VSS worst drop 11.80 mV, 1.69% of 0.70 V (limit 3.0%)
   PASS ir_floorplan

VSS has 24 feed points against 42 for VDD, since the five bump rows give it two, and its drop is 0.2 points above 1.0's on the same measure. Both rails stay well inside the specification's 3%, so the outline was fixed. Run with a limit of 1%, the script fails on VDD, as it must.

Clock tree stage
----------------

The base variant went on from the kept global placement through resizing, detailed placement and the clock tree stage. After the stage's repair the estimated setup slack at the slow corner is +25.4 ps (one endpoint under the 30 ps margin, in the X mixer), and 37 hold buffers were added. The snapshot banks 0 and 1 have their clock pins 4.2 and 4.4 ps after the register mean at the fast corner, outside the window of 0 to 30 ps early, which the ECO stage's SRAM buffer sizing must correct.

.. image:: 024-release-1.1-cts.png

The picture shows the clock tree stage's database (``4_cts.odb``) with every cell coloured by unit, the legend above it. X's decimator and canceller fill the north-east, Y's the south-east, and the detector the band between them and north of the table banks.
