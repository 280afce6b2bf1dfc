Floorplan
=========

hfe is a rectangle of 1.6:1 with its long side east-west, so that samples enter at the ADC pins on the west edge and leave as baseband on the east edge. The snapshot banks sit in the two west corners and the NCO table banks in the middle band. Both mixers are placed just south of the table banks. East of the tables, the X decimator and canceller are held in the north half and the Y decimator and canceller in the south half during global placement, with the detector between them. Clocks and resets enter at the middle of the south edge, and the host and scan ports along the north edge.

The figures in this chapter come from ``flow/floorplan.py`` run on the synthesis result of the base variant (``build/flow/results/asap7/hfe/base/1_synth.odb`` of release 1.1 with 6,709 scan flops), and the check results from the placement of that run.

Outline
-------

The core is sized so that the standard cells, counted with their scan flops, and the eight macros fill 52% of it. Scan flops (SDFHx*) are larger than the DFFHQNx* that synthesis maps, so ``floorplan.py`` counts every plain flop at the area of its scan twin. The core width is rounded to 1.728 um, which is a whole number of placement sites (0.054 um) and of M7 tracks (0.064 um), and the height to whole rows (0.27 um). The die adds 3.456 um east and west and 2.16 um north and south, in the same 1.6:1 ratio, so the die keeps the aspect of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells with scan flops
     - 10,521.1 um2
   * - Macros (4 x 351.1 um2 and 4 x 702.2 um2)
     - 4,213.4 um2
   * - Core
     - 212.544 x 133.110 um, 28,291.7 um2
   * - Utilization at floorplan
     - 52.08%
   * - Die
     - 219.456 x 137.430 um, aspect 1.597:1

The outline is fixed at RTL freeze. From then on, run ``floorplan.py`` with ``--cell-area`` and the frozen cell area, so that a later netlist moves neither the outline nor the macros.

Macros
------

Every macro has its pins on the west edge of its own frame, on M4, with the read data in the lower 16 to 18 um and the address and control at the top. The banks are therefore placed in pairs that face each other across a shared channel, one mirrored about the north-south axis (MY) and one unmirrored (R0).

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Macro
     - Orientation
     - Origin (um)
   * - S0
     - u_snapshot.u_bank_0.u_macro
     - fakeram_256x64
     - MY
     - 3.456, 92.880
   * - S1
     - u_snapshot.u_bank_1.u_macro
     - fakeram_256x64
     - R0
     - 36.396, 92.880
   * - S2
     - u_snapshot.u_bank_2.u_macro
     - fakeram_256x64
     - R180
     - 3.456, 3.240
   * - S3
     - u_snapshot.u_bank_3.u_macro
     - fakeram_256x64
     - MX
     - 36.396, 3.240
   * - T0
     - u_nco.u_table_0.u_macro
     - fakeram7_256x32
     - MY
     - 63.018, 49.680
   * - T1
     - u_nco.u_table_1.u_macro
     - fakeram7_256x32
     - R0
     - 87.588, 49.680
   * - T2
     - u_nco.u_table_2.u_macro
     - fakeram7_256x32
     - MY
     - 95.958, 49.680
   * - T3
     - u_nco.u_table_3.u_macro
     - fakeram7_256x32
     - R0
     - 120.528, 49.680

The snapshot banks take the west corners because their capture path from the FIFO can take any number of register stages. The south pair is the north pair mirrored about the east-west axis. The table banks sit at mid-height with their group centred at 43.5% of the core width. Both mixers are placed in one band just south of them, and the NCO logic between and north of them. T1 and T2 stand back to back.

The read data pins are in the lower part of each bank, close to the mixer band below, so the table outputs reach the X and Y mixers over short and nearly equal distances. The mean pin-to-pin distances in run 016 are:

.. list-table::
   :header-rows: 1

   * - Path
     - Distance (um)
   * - Read data pin to the NCO cells that it drives
     - 15.2
   * - NCO output to the inputs of the X mixer
     - 14.5
   * - NCO output to the inputs of the Y mixer
     - 12.4

Macro origins are on the manufacturing grid, on the site grid and on the row grid of the core. Every signal pin is also on an M4 track. The pins of a bank flipped north-south (MX, R180) land on tracks only at origins 1.08 um off the 2.16 um pattern of the unflipped banks, so the south snapshot pair stands 1.08 um above the core edge. ``flow/macro_place.tcl`` finds the banks by macro name and instance order, places them with ``place_macro -exact`` and sets them LOCKED, which leaves nothing to the automatic macro placer. Rows are cut 2 um around every bank (MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y), and the macro power grid keeps the same halo.

Channels
~~~~~~~~

The channels beside the macro pins are 16.2 um wide (300 sites), rounded up to the site grid. Inside the halos they leave rows of 12.15 um, and the tap cell inserter puts a tap cell at both ends of every such row, so every cell in a channel is within 6.1 um of a tap. The SRAM inputs need 50 ps of hold at every corner, about five buffers each. A table channel serves 84 inputs and a snapshot channel 148, which is 420 and 740 BUFx2 cells, or 31 and 54 um2 against the 510 um2 of rows in a channel.

Datapath placement
------------------

Release 1.0 left the standard cells of the two chains to global placement. In its routed layout the X decimator lay in the south half and the X canceller in the north-east, while the Y decimator lay in the north-west and the Y canceller in the south-east, so the two chains crossed between decimator and canceller (run 016). Each such link carried 49 connections of about 136 um, and its worst paths met setup with 50.3 ps in X and 27.2 ps in Y.

``flow/halves.tcl`` now fences each polarization's decimator and canceller into its own half of the core for global placement. The fences start 8 um east of the table banks and run to the east core edge, X from 10% of the core height above the middle to the north edge and Y mirrored in the south, which leaves a band of 20% of the height across the middle for the detector and the loop filter. The mixers stay free, because they share the band south of the tables. ``flow/halves_release.tcl`` removes the fences once global placement ends, so resizing, the clock tree and the repairs place their buffers anywhere.

Both layouts were placed from the same floorplan of the 1.1 netlist and compared at global placement on estimated wires at the slow corner (run 024):

.. list-table::
   :header-rows: 1

   * - Figure
     - Free placement
     - Halves
   * - Half-perimeter wire length, whole block
     - 290.0 mm
     - 287.1 mm
   * - Wire of nets that touch the X mixer, decimator or canceller
     - 84.1 mm
     - 81.0 mm
   * - Wire of nets that touch the Y mixer, decimator or canceller
     - 81.7 mm
     - 76.3 mm
   * - Worst setup slack into the X decimator and canceller
     - 305.9 and 104.7 ps
     - 268.2 and 149.4 ps
   * - Worst setup slack into the Y decimator and canceller
     - 306.3 and 96.4 ps
     - 270.0 and 136.2 ps

The worst path of each chain gains 40 to 45 ps and each chain loses 4 to 7% of its wire, at the cost of 37 ps of the large margin into the decimators, so the flow keeps the halves.

Pins
----

Pins are constrained by edge in ``flow/io_pins.tcl`` and placed by the flow's pin placer after global placement, on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - adc_x_data
     - west
     - 76.275 to 108.000
   * - adc_y_data
     - west
     - 45.240 to 76.275
   * - bb_x_data
     - east
     - 78.275 to 150.390
   * - bb_valid
     - east
     - 74.275 to 78.275
   * - bb_y_data
     - east
     - 2.160 to 74.275
   * - scan_in, scan_out, scan_en, scan_mode
     - north
     - 24.365 to 97.459
   * - s_axi_*
     - north
     - 109.642 to 231.466
   * - clk_adc, clk_core, clk_cfg, clk_scan, rst_adc_n, rst_core_n, rst_cfg_n
     - south
     - 109.642 to 134.006

The ADC pins occupy the middle band between the snapshot pairs. The clocks and resets sit in the middle tenth of the south edge.

M7 reservation bands
--------------------

The modem top routes its own buses over the block on one third of the M7 tracks. Counting M7 tracks from the west edge of the die (the first at x = 0.016 um, pitch 0.064 um), each group of 48 tracks has its middle 16 reserved. A band therefore repeats every 3.072 um, and inside the block it is a routing obstruction on M7 only, 0.992 um wide, from the west edge of its first wire to the east edge of its last. No signal wire, power shape or via of the block may touch M7 inside a band, while the tracks next to a band stay usable at the layer's minimum spacing. The die holds 79 bands.

``flow/m7_bands.tcl`` creates the obstructions ahead of the power grid. Note that the global router also blocks the track on each side of a band, so it counts about 18 of every 48 tracks as taken. Note also that the flow's final report deletes all routing obstructions before it writes ``6_final.def``, so that file shows no bands. ``6_final.odb`` is written before the deletion and keeps them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, 2.16 over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 12.288
     - straps in the gaps between bands
   * - M8
     - horizontal
     - 2.0
     - 6.144
     - straps
   * - M9
     - vertical
     - 2.0
     - 6.144
     - straps and the block's supply pins

The M7, M8 and M9 straps come in VDD and VSS pairs one band period (3.072 um) apart. The M7 pair repeats every four periods and the M8 and M9 pairs every two. The M8 and M9 straps carry the supply sideways from the bumps, and with 1.6 um straps every four periods the static drop on VSS was 5.76% at the south-west snapshot bank (run 011); they are now 2 um wide, the widest that the deck allows (M8.W.5, M9.W.5), with 1.072 um between VDD and VSS, and the drop is 1.70% on VDD and 1.64% on VSS (run 014). Each M7 strap is centred on the 17th of the 32 tracks between two bands, 0.80 um clear of the band to its west and 0.74 um clear of the band to its east, so the via stacks from M8 down pass through M7 only between the bands. Every second M9 pair stands over an M7 pair. The macros join the grid through M5 straps of 0.12 um every 2.16 um over their M4 supply pins, connected down to M4 and up to M6. The block's supply pins are the M9 straps.

pdngen's default via arrays break the spacing rules of the sign-off deck above M6, so ``flow/pdn.tcl`` sets the cut pitch of the M6-M7 vias to 0.078 um and of the M8-M9 vias to 0.114 um. The V6 and V7 cuts then stand 46 nm apart and the V8 cuts 74 nm.

Feed points for IR analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the modem top fixes the position of the block, its bumps are taken to lie on a 50 um grid for each rail, the two rails offset by 25 um in both directions, so that bump rows and columns of either rail follow every 25 um. ``floorplan.py`` centres this array on the die, with every bump at least half a pad (8 um) inside the die edge, so that both ends of the block have a feed nearby. On the 1.1 die the array has 9 columns and 5 rows, VDD on the odd ones counted from 1 and VSS on the even ones, and the core edges lie 2.7 um (west), 7.1 um (east) and 16.6 um (south and north) from the nearest feed row or column. ``floorplan.py`` stops if any core edge lies more than 25 um from one. A bump feeds the M9 straps of its net under a 16 um pad. ``floorplan.json`` lists the feed points (42 for VDD and 24 for VSS), which go into the ``[power]`` section of ``signoff/hfe.toml`` as ``sources.VDD`` and ``sources.VSS``; ``scripts/feed_points.py --print`` prints them, and CI compares the two. Before the outline was fixed, ``scripts/measure.sh ir_floorplan DATABASE corner=TT mode=func limit=3`` solved this grid on the detailed placement, with every cell drawing release 1.0's workload power per um2 and each SRAM the power of the specification's limits, fed only at these points. It read 1.14% on VDD and 1.69% on VSS (run 024), against 1.27% and 1.46% for the placement of release 1.0 with its own bumps, where sign-off measured 1.03% and 1.64% on the routed block. The VDD bump at (9.728, 18.715) um, for example, gives ``["M9", 6.16, 18.715]``, ``["M9", 12.304, 18.715]`` and ``["M9", 18.448, 18.715]``.

Running the floorplan
---------------------

You run ``floorplan.py`` after synthesis and before the floorplan stage:

.. code-block:: sh

   openroad -python -exit flow/floorplan.py --odb build/flow/results/asap7/hfe/base/1_synth.odb --output build/floorplan

It writes ``floorplan.mk`` (DIE_AREA and CORE_AREA), ``floorplan.tcl`` (the figures that the hooks read) and ``floorplan.json`` (every figure, for the check). The macro and band hooks compare the database's core and die with the figures and stop if they differ, so you must rerun ``floorplan.py`` after every synthesis until the outline is frozen.

.. list-table::
   :header-rows: 1

   * - ORFS variable
     - Value
   * - DIE_AREA, CORE_AREA
     - from ``build/floorplan/floorplan.mk``
   * - HFE_FLOORPLAN
     - ``build/floorplan/floorplan.tcl``
   * - MACRO_PLACEMENT_TCL
     - ``flow/macro_place.tcl``
   * - IO_CONSTRAINTS
     - ``flow/io_pins.tcl``
   * - PRE_PDN_TCL
     - ``flow/m7_bands.tcl``
   * - PDN_TCL
     - ``flow/pdn.tcl``
   * - MAX_ROUTING_LAYER
     - M7

Checking the floorplan
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds a placed or later database and the flow settings to the plan, and prints one line for each check as it goes. It exits with 1 on any failure, and on any input or setting that it cannot read.

.. code-block:: sh

   openroad -python scripts/check_floorplan.py --odb build/flow/results/asap7/hfe/base/3_place.odb

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement
   * - Settings
     - MAX_ROUTING_LAYER is M7, DIE_AREA and CORE_AREA as planned, the three hook files as above
   * - Outline
     - die aspect 1.6:1 within 1%, die and core as planned
   * - Utilization
     - 52% within 1 point at floorplan, every cell placed, at most 65% of the free area placed (cells and taps over the core less the macros)
   * - Macros
     - inside the core, on the grids, LOCKED or FIRM, no overlap, orientation and origin as planned
   * - Channels
     - at least 15 um beside the pins of every macro
   * - Ports
     - each on its planned edge and stretch, on the edge's pin layer, clocks and resets within the middle third of the south edge
   * - M7 bands
     - present as planned, one period and one width, one third of the tracks, aligned to the track grid
   * - Band contents
     - no M7 wire, fill or via of any net inside a band
   * - Top layer
     - no signal wire, via or pin above M7
   * - Supply pins
     - VDD and VSS pins on M9 only
   * - Scan
     - every flop is an SDFH scan flop

The ceiling of 65% of the free area is the level at which legalization starts to cost setup slack on ASAP7.

On the placement of the run above (``3_place.odb``), all 71 checks passed:

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Utilization placed
     - 49.15% of the free area, 55.25% with the macros
   * - Narrowest pin channel
     - 16.21 um
   * - Signal ports on their planned edges
     - 276 of 276
   * - M7 bands, and supply shapes inside them
     - 79, none
   * - Supply pins on M9
     - 20 VDD, 19 VSS
   * - Scan flops
     - 7,189 of 7,189

``tests/check_floorplan_test.sh`` shows that the check can fail. It breaks copies of a database in five ways (a table bank moved onto its neighbour, an ADC pin moved to the east edge, a band deleted, a signal wire dropped into a band, a plain flop added) and expects each copy to fail with its own message, on a check that passes on the unbroken database. Its arguments default to the placed database, ``build/floorplan/floorplan.json`` and ``flow/config.mk``:

.. code-block:: sh

   tests/check_floorplan_test.sh build/flow/results/asap7/hfe/base/3_place.odb
