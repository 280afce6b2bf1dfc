Implementation flow
===================

``hfe`` is implemented flat on ASAP7 with OpenROAD-flow-scripts (ORFS). The Makefile at the root of the repository runs ORFS with the design configuration ``flow/config.mk``, and every stage writes its database, reports and logs under ``build/flow``. The flow needs the installed tools only: Yosys with its slang front end, OpenROAD, and ORFS in ``$FLOW_HOME``.

Running the flow
----------------

You run every target from the root of the repository. A target runs the stages before it that are missing or out of date.

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
     - Result
   * - ``make synth``
     - Yosys synthesis, scan flop swap
     - ``1_synth.odb``
   * - ``make floorplan``
     - outline, macros, taps, power grid
     - ``2_floorplan.odb``
   * - ``make global_place``
     - global placement, scan stitching, pins
     - ``3_3_place_gp.odb``
   * - ``make place``
     - resizing, detailed placement
     - ``3_place.odb``
   * - ``make cts``
     - clock tree, timing repair
     - ``4_cts.odb``
   * - ``make route``
     - global and detailed routing
     - ``5_route.odb``
   * - ``make eco``
     - repair of the routed design in both modes, with its routing
     - ``5_4_eco.odb``
   * - ``make final``
     - final report, GDS, from the ECO's database
     - ``6_final.odb``, ``6_final.gds``
   * - ``make signoff``
     - the stages that are out of date, the whole sign-off run, then the project's own checks
     - ``build/signoff/hfe``, ``build/own_checks``
   * - ``make own-checks``
     - the project's own checks on the routed design (``scripts/own_checks.sh``)
     - ``build/own_checks``
   * - ``make ci-flow``
     - the flow through global placement, then the placement checks
     - ``logs/.../3_3_check.log``
   * - ``make ci``
     - every check of the continuous integration (``scripts/ci.sh``)
     - ``build/ci``
   * - ``make reports``
     - cells and worst paths by unit, a layout picture
     - ``logs/.../report_units_3_place.log``, ``reports/.../3_place.png``

Results are in ``build/flow/results/asap7/hfe/base``, reports in ``build/flow/reports/asap7/hfe/base`` and logs in ``build/flow/logs/asap7/hfe/base``. ``build`` is not part of the repository, and the Makefile creates what it needs. ``make clean`` removes the results of the variant.

The size parameter
~~~~~~~~~~~~~~~~~~

The RTL default of CANCEL_TAPS is used unless you give another value on the command line. That run is built as a variant of its own, so the default results stay in place:

.. code-block:: sh

   make synth CANCEL_TAPS=2
   make reports CANCEL_TAPS=2 REPORT_STAGE=1_synth

The variant is named ``taps2`` and its results are in ``build/flow/results/asap7/hfe/taps2``.

When a stage runs again
-----------------------

Each stage leaves a stamp file in ``build/flow/stamps/<variant>``. The stamp is named by a hash of the stage's inputs and the hash of the stage before it, so a stage runs again when the content of one of its inputs changes, whatever the file dates. The inputs of each stage are the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs
   * - Yosys
     - the RTL files that ``design.json`` lists, ``flow/synth.tcl``, the clock periods of ``constraints/func.sdc``, the part of ``flow/config.mk`` above the floorplan settings, CANCEL_TAPS, the thread count and the list of cells not to use
   * - Synthesis database
     - ``constraints/func.sdc``, ``flow/scan_swap.tcl``
   * - Floorplan
     - the floorplan section of ``flow/config.mk``, ``flow/floorplan.py``, ``flow/macro_place.tcl``, ``flow/io_pins.tcl``, ``flow/m7_bands.tcl``, ``flow/pdn.tcl``
   * - Global placement
     - the placement section of ``flow/config.mk``, ``flow/halves.tcl``, ``flow/scan_stitch.tcl``, ``flow/halves_release.tcl``
   * - Clock tree
     - the clock tree section of ``flow/config.mk``, ``flow/pre_cts.tcl``, ``flow/post_cts.tcl``
   * - Routing
     - the routing section of ``flow/config.mk``
   * - ECO
     - the ECO section of ``flow/config.mk``, ``flow/eco.tcl``, ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Final
     - the final section of ``flow/config.mk``, ``flow/pre_final.tcl``

A change of the constraints other than a clock period therefore redoes the synthesis database and everything after it, but not Yosys. When you add a setting to ``flow/config.mk``, put it under the heading of the first stage that reads it, because the headings divide the file for the hashes.

Settings by stage
-----------------

Libraries
~~~~~~~~~

The standard cells are LVT, RVT and SLVT, with LVT named first because the platform takes the flops, the clock buffers and the tie cells from the first Vt. Synthesis maps at the slow corner (``CORNER = WC``, SS 0.63 V 100 C). From the floorplan on, OpenROAD loads a slow and a fast corner (``CORNERS = slow fast``), each with the Liberty views of both memories, so that repair sees setup at SS and hold at FF in one session.

The platform sets ``DONT_USE_CELLS`` with a plain assignment, so the Makefile passes the list on the command line. It adds DFFHQx4 to the platform's list, because Yosys otherwise maps every flop to that cell and it has no scan twin. ``SDF*`` and ``ICG*`` stay in the list, which keeps Yosys from mapping to scan flops or clock gates and the resizer from adding them. Note that the resizer still changes the drive and Vt of the scan flops that the swap has put in. The clock gates of the RTL are instances of ICGx2 and pass through synthesis and resizing unchanged.

The thread count is fixed at 8 (``NUM_CORES``), because the placer and the resizer give slightly different results with another count.

Synthesis
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``SYNTH_HDL_FRONTEND``
     - slang
     - The RTL is SystemVerilog.
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 200
     - ABC maps each unit on its own. On the flat design it maps the slowest path for least delay and relaxes every other path to that delay, which slowed every unit by 160 to 200 ps.
   * - ``SYNTH_SCRIPT``
     - ``flow/synth.tcl``
     - It runs the stock script and then flattens the mapped netlist, so that registers keep their flat names (``u_adc_fifo.write_gray[3]$_DFF_P_``), which the constraints and the sign-off settings use, and every logic cell is prefixed with its unit.
   * - ``ADDER_MAP_FILE``
     - empty
     - The platform's map builds adders from FAx1 and HAxp5, whose carry chains are too slow at SS. ABC maps the adders instead.
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - Yosys's generic ABC pass before the library mapping made timing worse and took 40% longer, and on the frequency detector alone it did not end in 18 minutes.
   * - ``ABC_AREA``
     - 0
     - ABC maps for delay.
   * - ``SYNTH_CANONICALIZE_TCL``
     - ``flow/map_arrays.tcl``
     - The front end infers the cancellers' and the detector's register arrays as memories. Left to synthesis, ``opt_mem`` dropped each carry word's constant bit 0 and ``memory_map`` numbered the remaining bits from 0, so 525 flops held the RTL bit above their names and sign-off's rtl check failed on them (run 014). The arrays are mapped to flops before any optimization.

Register names are kept as Yosys writes them, so the sign-off equivalence check can pair registers by name. The per-unit cell counts in ``reports/.../synth_stat.txt`` are written before the netlist is flattened.

Scan flop swap
~~~~~~~~~~~~~~

``flow/scan_swap.tcl`` runs after Yosys, in ``POST_SYNTH_TCL``, because the flow's ``scan_replace`` fails on ASAP7. It replaces every DFFHQNx1, x2 and x3 by the SDFH cell of the same drive and Vt, keeps the instance name, and connects SE to the port ``scan_en``. Until the chains are stitched, SI is tied to the flop's own QN. The script stops with an error on any other flop or latch, because such a cell has no scan twin in the kit. The synthesis netlist ``1_2_yosys.v`` is the one without scan flops.

The swap replaces the flops that the exceptions of ``constraints/func.sdc`` name, so the copy of the constraints that OpenSTA writes in the same session loses their ``-from`` and ``-to`` lists. The Makefile therefore puts the original file in place of ``1_synth.sdc``, and the floorplan reads it on the swapped netlist, where the names are the same.

Floorplan
~~~~~~~~~

The floorplan itself is described in the Floorplan chapter. ``flow/floorplan.py`` reads ``1_synth.odb`` and writes the outline, macro origins, pin stretches, M7 bands and strap pitches into ``build/floorplan``. ``flow/config.mk`` includes its ``floorplan.mk`` for ``DIE_AREA`` and ``CORE_AREA``. The hooks are the following.

.. list-table::
   :header-rows: 1

   * - ORFS variable
     - Hook
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/macro_place.tcl``
   * - ``IO_CONSTRAINTS``
     - ``flow/io_pins.tcl``
   * - ``PRE_PDN_TCL``
     - ``flow/m7_bands.tcl``, which must run before the grid
   * - ``PDN_TCL``
     - ``flow/pdn.tcl``

``HOLD_SLACK_MARGIN`` is 20 ps. The memories need about 50 ps of hold at every corner, and the margin leaves room for the clock tree's skew.

Placement
~~~~~~~~~

``flow/halves.tcl`` runs before the first global placement, in ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``. It fences the X decimator and canceller into the north half and the Y decimator and canceller into the south half of the core east of the table banks, and leaves a band of 20% of the core height across the middle for the detector. Both global placements honour the fences, and ``flow/halves_release.tcl`` removes them in ``POST_GLOBAL_PLACE_TCL``, so that resizing, the clock tree and the repairs place their buffers freely (run 024).

``flow/scan_stitch.tcl`` runs after the first global placement, in ``POST_GLOBAL_PLACE_SKIP_IO_TCL``, when every flop has a location but the pins and the port buffers are not yet placed. It cuts the core into eight vertical strips with equal numbers of scan flops and stitches one chain in each, from ``scan_in[k]`` to ``scan_out[k]``. Within a strip, the flops of each clock tree are ordered in a serpentine of five-row bands. Where a chain passes from one clock tree to another, a DLLx1 lockup latch clocked by the earlier tree is inserted. Synchronizer first stages are put at the start of their group, so no chain ends on one. The chain order is written to ``reports/.../scan_chains.txt``. The chains invert at every flop, because SDFH has only a QN output.

Clock tree
~~~~~~~~~~

Each functional clock gets a tree of its own behind its scan clock multiplexer, built with BUFx12 in LVT at the slow and fast corners together. Clusters of up to 30 sinks within 60 um, with repeaters 80 um apart, took the mean clk_core insertion at SS from 363 ps to 330 ps in trials on the placed design (run 008). The hooks do the following.

``flow/pre_cts.tcl`` (``PRE_CTS_TCL``):

- Sets the clock wire estimate to M5. The platform's estimate of 51 ohm/um is three times the resistance of the M4 to M7 layers on which clock nets are routed, and sized the first trees for wires that do not exist.
- Replaces each scan clock multiplexer, which synthesis maps to a weak AO21 wherever its logic pulled it, by AO21x2 in LVT, moves it to its clock pin and sets it LOCKED. The tree builder moves the driver of each tree towards its sinks unless it is locked, and in runs 009 to 014 it left the multiplexers 50 to 110 um from their pins (run 015). The scan_mode inverter and the AND of clk_scan and scan_mode, which feed all three multiplexers, are moved beside them.
- Repairs slew and capacitance with scan_mode free of case analysis, because the flow's constraints hold it at 0 and hid its nets from the placement repair. The select inputs of the multiplexers broke the slew limit in shift mode until then (run 014).
- Takes the clock pins of the eight SRAMs off the tree. The tree builder would otherwise give them a macro tree of their own, clocked far from the registers.

``flow/post_cts.tcl`` (``POST_CTS_TCL``):

- Reads ``constraints/func.sdc`` again with ``::clock_tree_built`` set, so that the port budgets count from the built tree. ORFS unsets ``SDC_FILE`` after synthesis, so the path is passed as ``HFE_FUNC_SDC``.
- Leaves ``scan_en`` free (``unset_case_analysis``), so that the shift paths between scan flops get hold repair in this stage and the next. The written ``4_cts.sdc`` keeps it free, and sign-off's modes hold it at 0 or 1.
- Buffers ``scan_en`` (``repair_design``), which was a constant in the placement repair. This runs ahead of the edits below, because after them it stopped on a pin that the timer still held for a removed cell (ORD-2018).
- Gives each SRAM clock pin a buffer of its own, tapped from the clk_core tree beside a leaf buffer and placed at the macro's edge beside the clock pin, so that the wire from the tap carries only the buffer's input (run 021: driven into the SRAM pin, that wire left the snapshot banks 10 to 20 ps later against the registers at FF than at SS). Of the four leaf buffers nearest the pin that clock registers, the earliest is chosen. The new buffer is then timed on that leaf's input net and on the net one level up, in BUFx24, BUFx12, BUFx6f and BUFx4f, and on the upper net behind a BUFx2 or BUFx4f, at both corners against each corner's register mean. Each SRAM keeps the setting with the least time outside the window of 0 to 30 ps early summed over the corners, then the one nearest 15 ps early. A tree level is about 50 ps, too coarse for the window without the choice of drive and the chains.
- Balances clk_cfg to clk_core. Paths between the two are timed as synchronous, and the plan holds the trees within 30 ps of each other at every corner. The earlier tree gets BUFx4f buffers at its root until the mean register arrivals lie within 7 ps at SS, about half the delay of one root buffer, so that the routed wires keep the gap well inside the plan. The loop also stops when a buffer turns the gap round, so that the trees never gain buffers in turn.
- Balances clk_adc to clk_core in shift mode, where clk_scan drives every tree. A probe clock on clk_scan with scan_mode at 1 gives each domain's mean register arrival, and BUFx4f buffers go in ahead of the scan clock input of the clk_adc multiplexer until clk_adc lies within 10 ps of clk_core. The functional clk_adc path does not pass them. Without them the clk_adc tree arrived about 100 ps early, and every shift path from an ADC FIFO flop into clk_core missed hold (run 014).
- Reorders every chain by clock leaf. Within each domain segment the flops of one leaf net follow each other, and the first and last flop keep their places, so the lockup latches and ports stay as stitched. Buffers left without a load are removed.
- Allows the HB delay cells, which the platform bars with every ``*xp*`` cell, and repairs setup and hold at both corners with a setup margin of 30 ps and a hold margin of 20 ps. The detector's fourth-power paths lost 27 ps from the estimated wires of this stage to the extracted wires of the routed design (run 014).
- Legalizes the new cells and connects their supplies.

Note that the stage's own report in ``reports/.../4_cts_final.rpt`` shows the slack before the repair in the hook, and ``4_cts_post_repair.rpt`` shows it after.

Routing and final stage
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, with the platform's layer adjustment of 0.25. The M7 bands are routing blockages from the floorplan on, so no wire enters them. The repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), because its ``repair_design`` took about 40 ms a net on this block, over an hour in all, and had changed no net after the first 38,000. ``flow/pre_final.tcl`` (``PRE_FINAL_REPORT_TCL``) gives M8 and M9 the resistance of the extraction rules, 8.4e-3 and 8.9e-3 ohm per square, because the platform leaves them at zero and the drop analysis of the final report stops on it (PSM-0021).

Repair of the routed design (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock flow repairs one mode, on estimated wires. ``flow/eco.tcl`` reads the router's database (``5_3_fillcell.odb``) and times it in both of sign-off's modes at once, func and shift, each at the slow and fast corners, on wires extracted from the routed layout with the platform's extraction rules. OpenSTA holds each mode's constraints apart (``read_sdc -mode``). Shift is read as one mode for each corner, because its port budgets differ between the corners. It is read without the budgets of its SDC, because those have reference pins, and reading them stopped OpenSTA in a trial (ORD-2018). The stage sets them itself as plain input delays (see below). The stage then does the following.

#. It opens an incremental global route and sizes each SRAM clock buffer from BUFx4f to BUFx24, in LVT or SLVT, for an SRAM clock pin 0 to 30 ps ahead of the mean clk_core register arrival at both corners, since the clock tree stage tuned them on estimated wires. It aims 5 ps inside that window, because the stage's own routing moved one pin 2.1 ps later at FF (run 025). Two of the eight reach it only with SLVT buffers (run 026).
#. It repairs slew and capacitance with 10% margin, setup in func mode with 10 ps, and hold in every scene with 15 ps. The hold repair is the only one that sees shift mode, since the flow's other repairs time func mode alone. Sign-off counts the shift budget of every input that is not a clock from the early clk_scan arrival at the register nearest the corner's mean arrival. The stage finds that register at each corner and sets its early arrival as the inputs' hold budget in that corner's shift mode (166.1 ps at FF and 286.5 ps at SS in run 026, where sign-off's reference pins gave 166.6 and 286.4). Run 020 budgeted only the scan_in ports, at the smaller of the two corners' means, and sign-off then found rst_cfg_n 8.2 to 12.2 ps short of hold at SS to FF (run 025). The hold repair can leave a few endpoints (RSZ-0064), so each register data pin that still has less than 5 ps of hold slack in any scene then gets a BUFx2 ahead of it, for at most four rounds. A pin with less than 30 ps of setup to spare is left and named in the log. With 0 ps as the target, the overflow synchronizer came out of these rounds at +0.6 ps at FF, too close to the change that routing brings (run 026).
#. It legalizes the new and resized cells with every other cell locked, takes the wires off each net whose pins changed or moved, closes the incremental global route and writes ``5_4_eco_grt.odb``.

The detailed route of the changes runs in a session of its own (``flow/eco_route.tcl``), because the router's memory on top of the repair session's timing data outgrew the machine (run 017). It reads the guides from the database, takes the wires off every signal net and routes them all again from the guides, places the fillers again, connects the supplies and writes ``5_4_eco.odb``. Routing only the touched nets needs the repair's session, since a router in a session of its own routed every net from its guide on top of the kept wires and ended its first pass with 2.7 million violations (run 019). A third session (``flow/eco_check.tcl``) extracts the result and reports the slack of each scene in ``logs/.../5_6_eco_check.log``. The router's database stays in place, so the stage can run again from it.

The stage's routing therefore costs about as much as the route stage's (49 minutes at 8 threads in run 019, 78 minutes in run 026).

With ``HFE_ECO_ROUTE=touched`` in the environment, ``flow/eco_route.tcl`` keeps the wires of the untouched nets, takes their guides off and routes only the nets without wires, and ``HFE_ECO_EXTRA_NETS`` names a file of further nets to route again. On run 022's repaired database that router visited the whole die in its first pass and was killed at 36 GB with 99 nets to route (run 023), so the stage routes every net by default.

The final stage reads the ECO's result: it copies ``5_4_eco.odb`` over ``5_route.odb`` before the stock finishing steps, and its stamp follows the ECO stage's, so the GDS, the views and the sign-off run all read the repaired database. The router's own result stays in ``5_3_fillcell.odb``, which the ECO stage reads, so the ECO can run again without a new route.

Scripts of the release 1.2 ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_cones.py``, ``flow/eco_design.py``, ``flow/tap_eco.tcl``, ``flow/tap_eco_route.py``, ``flow/tap_eco_final.tcl`` and the files in ``eco/`` made the tap registers as a functional ECO on release 1.1's final database (runs 028 and 029). Release 1.2 is laid out from its RTL instead, so make and CI no longer run them. They run at commit e19a0bf (``make tap_eco``), whose flow chapter describes them.

Reports
-------

``make reports`` reads the database of ``REPORT_STAGE`` (``3_place`` unless you give another) in a session of its own, with the slow corner only and ``constraints/func.sdc``, as sign-off reads it. The result is in ``logs/.../report_units_<stage>.log`` and holds the following tables.

- Cells by unit. Logic cells are all cells other than buffers, tie cells, taps and fillers, and they include the flops. A cell is counted with the unit whose instance name it carries, and a cell without one with the unit of the first register that it feeds.
- WNS and TNS of setup. Before placement the netlist is timed without wires.
- The 20 worst endpoints with their start and end units, and the number of paths and the worst slack for each pair of units.
- The number of failing endpoints and the worst slack in each unit.

Its slack can differ by some picoseconds from the flow's own reports, which load both corners in one session.

For a placed stage, ``make reports`` also draws ``reports/.../<stage>.png``, with each cell in the colour of its unit.

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
   * - red, orange
     - canceller X, Y
   * - green, light green
     - half-band decimator X, Y
   * - blue
     - frequency detector
   * - purple, magenta
     - mixer X, Y
   * - yellow
     - NCO
   * - cyan
     - ADC FIFO
   * - maroon
     - loop filter
   * - teal, brown, olive, apricot
     - snapshot, register file, configuration bridge, AXI slave
   * - grey, light grey, dark grey
     - other cells, taps, macros

Placement checks
----------------

``make ci-flow`` runs ``flow/check_place.tcl`` on ``3_3_place_gp.odb``. Every item is printed as PASS or FAIL, and the target fails if any item fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - sdc matches
     - ``constraints/func.sdc``, read on the placed netlist, names an object that does not exist
   * - constrained
     - ``check_setup`` reports an unconstrained endpoint, a port without a delay, an unclocked register, a loop or a generated clock problem
   * - macro fixed, orientation, inside core, on grid, overlap
     - a macro is not fixed, is rotated by 90 degrees, leaves the core, is off the manufacturing grid or overlaps another
   * - supply pins
     - after ``global_connect``, a supply pin of any instance has no net
   * - supply grid
     - ``check_power_grid -floorplanning`` finds a macro or pin of VDD or VSS that the grid does not reach
   * - scan chain, coverage, balance
     - a chain does not lead from ``scan_in[k]`` to ``scan_out[k]``, ends on a synchronizer's first stage, a scan flop is on no chain or on two, or the longest chain is more than 10% longer than the shortest
