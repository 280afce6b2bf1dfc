Integration notes
=================

``hfe`` reaches the modem top as a hard macro with a die of 219.456 x 137.430 um (release 1.2, run 030), its signal pins on M4 and M5 and its supply pins on M9. You place it, bring it its clocks, resets and supplies, route over it only in its M7 bands, and time it with its Liberty models. The ports and registers are described in the interface document, and the SDC of both modes with every exception in the Timing constraints chapter. The figures come from run 026, the closing run of release 1.1, unless a table names another run. Release 1.1 has the ports, function and latency of release 1.0 on a smaller outline, so a top built for 1.0 (commit 9e9d2d9, die 243.648 x 152.550 um) must place the block, its pins, bands and feed points again.

Clocks
------

In functional operation scan_mode and scan_en must be held at 0, and clk_scan is not used.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the top provides
   * - clk_core
     - 1.0625 GHz
     - the modem PLL's clock, through the top's tree
   * - clk_cfg
     - 531.25 MHz
     - clk_core divided by 2 from the same source, with its rising edges aligned with clk_core's at the pins
   * - clk_adc
     - 1.0625 GHz
     - the converter's forwarded clock, routed with the ADC bus and not through the top's tree
   * - clk_scan
     - 100 MHz
     - the tester's clock, used in scan shift only

The block times paths between clk_cfg and clk_core as synchronous, without an exception, and about 150 half-rate bits cross between the two trees. Inside the block the two trees are balanced, their mean register arrivals 27.2 ps apart at SS, 22.7 ps at TT and 18.7 ps at FF, clk_cfg the later (run 030). An offset between the rising edges at the two pins adds directly to that skew.

The ADC bus is source synchronous. Its budget counts from the clk_adc pin, so clk_adc must reach its pin with the delay of the data at theirs, inside the window that the port budgets give. Do not balance clk_adc to the top's tree. It has no fixed phase to any other clock, and the block crosses it into clk_core only through its FIFO.

The budgets of the baseband and AXI ports count from the mean clock arrival at the block's registers, so they hold only if the top's registers at the other end (the equalizer on clk_core, the AXI master on clk_cfg) are clocked at that same time. Your tree must therefore reach those registers later than the block's pins by the block's insertion delay. Each model gives that delay for its corner as the min_clock_tree_path and max_clock_tree_path arcs of each clock pin, which OpenSTA takes as the latency inside the block when clocks are propagated.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register arrival at SS (ps)
     - Skew at SS (ps)
     - Run
   * - clk_core
     - 265.0, greatest 286.9 (estimate)
     - 43.9 (estimate)
     - 030
   * - clk_adc
     - 188.6
     - 11.6
     - 030
   * - clk_cfg
     - 292.2, within 27.2 of clk_core
     - 10.7
     - 030

These arrivals were measured from the port with the SDC's BUFx4 driving cell on it and midway between the early and late derates, as the port budgets count. The models are written without the driving cell, so their clock tree arcs are smaller by that driver's delay.

Resets
------

rst_adc_n, rst_core_n and rst_cfg_n are active low, one for each domain. Each may be asserted at any time without regard to its clock, and each is released inside the block through a two-flop synchronizer in its own domain, so the top needs no synchronizer of its own. The block's logic enters reset two to three cycles of the domain clock after the pin falls and leaves it two to three cycles after the pin rises. The kit's scan flops have no reset pin, so every reset acts on clock edges. The domain's clock must therefore run while its reset is held, for at least 8 of its cycles. A reset of one domain leaves the other domains running, and scan_mode at 1 holds every internal reset inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - rst_adc_n
     - The FIFO's write side stops and clears its pointer. The read side restarts the FIFO, so bb_valid falls and no stale word is read. The taps, power average and loop keep their values, the registers are not touched and no FIFO fault is flagged.
     - bb_valid returns once the FIFO has refilled and the pipeline has flushed, about 40 core cycles after the reset ends.
   * - rst_core_n
     - The core pipeline, NCO phase, taps, loop integrator, power average, snapshot control and the bridge's core side return to their reset values, bb_valid is low and the FIFO restarts. The register file keeps its contents and serves the plain registers. TABLE_DATA, a SNAP_CONTROL write, a SNAP_DATA_LO read or, in release 1.2, a read of CANCEL_TAP_X or CANCEL_TAP_Y ends with SLVERR, and STATUS.CORE_RESET reads 1.
     - The core starts from its reset values with the configuration that the register file kept. bb_valid returns as after rst_adc_n while RUN is 1.
   * - rst_cfg_n
     - The register file returns to its reset values. RUN and LOOP_ENABLE fall, so bb_valid falls, the taps freeze, the loop integrator and the correction clear and NCO_FREQ is 0. AWREADY, WREADY, ARREADY, BVALID and RVALID are low.
     - The AXI ready outputs rise in the cycle in which clk_cfg logic leaves reset, and an access waiting then is accepted. bb_valid stays low until firmware has restored the configuration and set RUN.

The path from each reset pin to the first stage of its synchronizer is bounded to 941 ps inside the block, and the pins have no input delay.

Port budgets
------------

The budgets are those of the specification's locked limits. The outside delay is the part of the clock period that the top may use, as the SDC's set_input_delay and set_output_delay give it, and the inside budget is the block's part. Every input is timed as driven by a BUFx4_ASAP7_75t_L and every output as loaded with 5 fF, so you must drive the inputs at least as strongly and load the outputs with no more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Counted from
     - Outside delay min / max (ps)
     - Inside budget (ps)
   * - adc_x_data, adc_y_data
     - func
     - clk_adc
     - clock pin
     - 60 / 380
     - 531
   * - bb_x_data, bb_y_data, bb_valid
     - func
     - clk_core
     - mean arrival
     - -30 / 425
     - 486
   * - s_axi_* inputs and outputs
     - func
     - clk_cfg
     - mean arrival
     - 0 / 940
     - 892
   * - scan_in, scan_out
     - func
     - clk_core
     - mean arrival
     - 0 / 470
     - 441
   * - every port but clk_scan
     - shift
     - clk_scan
     - mean arrival
     - 0 / 5000
     - 4700

The ADC data must not change earlier than 60 ps after the clk_adc edge at the pin. The baseband outputs change no earlier than 40 ps after the mean clk_core arrival (the -30 ps minimum and the 10 ps hold uncertainty). The tester holds scan_in steady and ignores scan_out in functional operation, so those budgets only bound the ports. scan_mode and scan_en are static in each mode and have no budget.

Placement and routing
---------------------

The signal pins are on M4 on the west and east edges and on M5 on the north and south edges. The ADC pins are on the west edge, the baseband pins on the east, the host and scan pins on the north, and the clocks and resets in the middle of the south edge. The LEF abstract gives each pin. The stretch of each group in the routed block is given below, in um from the die's south-west corner, with the pin centres on the die edge (run 030). The flow places the pins inside their edges after global placement, so the stretches of release 1.2 differ from 1.1's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Stretch (um)
   * - adc_x_data[31:0]
     - west, M4
     - y = 68.748 to 73.644
   * - adc_y_data[31:0]
     - west, M4
     - y = 45.324 to 64.524
   * - bb_x_data[39:0]
     - east, M4
     - y = 83.916 to 135.180
   * - bb_valid
     - east, M4
     - y = 70.668
   * - bb_y_data[39:0]
     - east, M4
     - y = 2.220 to 60.108
   * - s_axi_* (106 pins)
     - north, M5
     - x = 98.796 to 108.876
   * - scan_in[7:0], scan_out[7:0]
     - north, M5
     - x = 29.964 to 87.756
   * - scan_mode, scan_en
     - north, M5
     - x = 54.924 and 86.796
   * - clk_core, clk_scan, clk_cfg, clk_adc
     - south, M5
     - x = 98.892, 98.988, 99.276 and 99.372
   * - rst_core_n, rst_cfg_n, rst_adc_n
     - south, M5
     - x = 98.796, 99.084 and 99.180 The block's own wires use M1 to M7, and M8 and M9 carry its power grid, so your wires cross the block only on M7, in its reserved bands.

One third of the M7 tracks over the block is reserved for the top's buses. Counting the M7 tracks from the west edge of the die, each group of 48 tracks has its middle 16 reserved, and the bands run the full height of the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Layer
     - M7
   * - Track pitch
     - 0.064 um, the first track at x = 0.016 um
   * - Reserved tracks
     - 16 to 31 of each group of 48, counted from 0
   * - Band pitch
     - 3.072 um
   * - Band width
     - 0.992 um, from the west edge of the first reserved wire to the east edge of the last
   * - First band (offset)
     - x = 1.024 to 2.016 um from the die's west edge
   * - Bands in the die
     - 72
   * - M7 obstructions of the abstract
     - 75, none in a band (run 030)

Inside the block a band is a routing obstruction on M7 only, and no wire, power shape or via of the block enters it. The block uses the tracks next to a band at the layer's minimum spacing, so your wires must stay on the reserved tracks. The abstract obstructs M7 only where the block uses it and leaves the bands open.

Power
-----

The supply pins VDD and VSS are the block's M9 straps. They are 2 um wide and run north-south in VDD and VSS pairs 1.072 um apart, one pair every 6.144 um, and the top feeds them from its bumps.

Until the top fixes the block's position, the block's IR analysis assumes bumps on a 50 um grid for each rail, centred on the die, VDD at (9.728 + 50i, 18.715 + 50j) um and VSS at (34.728 + 50i, 43.715 + 50j) um from the block's origin, five VDD columns by three rows and four VSS columns by two rows. Each bump feeds the M9 straps of its net under a 16 um pad, which gives 42 feed points for VDD and 24 for VSS (the VDD bump at (9.728, 18.715) um feeds M9 at x = 6.16, 12.304 and 18.448 um), and every core edge lies within 16.6 um of a feed row or column. They are listed as ``sources.VDD`` and ``sources.VSS`` in the ``[power]`` section of ``signoff/hfe.toml``, and ``scripts/feed_points.py --print`` prints them from the floorplan. Nearly all of the drop lies in M8 and M9 between the bumps (run 012), so if your bumps land elsewhere, the block's analysis must be run again with your points.

The limit of 3% static drop per rail is the block's share of the supply budget. The drop in the top's own grid comes on top of it, because the drops of the levels add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, VDD
     - 1.54% (10.8 mV), 51% of the block's share (estimate)
     - 030
   * - Static drop, VSS
     - 1.33% (9.3 mV), 44% of the block's share (estimate)
     - 030
   * - Power, workload at TT
     - 69.9 mW (estimate)
     - 030

Hand-off views
--------------

``make views`` writes the views to ``build/views`` from the routed database (``6_final.odb`` with the flow's ``6_final.spef``), compares the models with the block timed flat and writes the manifest. It runs ``scripts/views.sh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hfe.lef``
     - abstract, with the M7 bands left open
   * - ``hfe.gds``
     - layout
   * - ``hfe.v``
     - gate netlist without taps, fillers and decaps
   * - ``hfe.spef``
     - parasitics of the kit's one extraction corner, which serves SS, TT and FF
   * - ``hfe_func_SS.lib``, ``hfe_func_TT.lib``, ``hfe_func_FF.lib``
     - timing models in functional operation
   * - ``hfe_shift_SS.lib``, ``hfe_shift_TT.lib``, ``hfe_shift_FF.lib``
     - timing models in scan shift
   * - ``hfe_func.sdc``, ``hfe_shift.sdc``
     - the SDC of each mode without its set_driving_cell, as the models were written from it
   * - ``MANIFEST``
     - JSON with the commit and whether the checkout had changes, the path and SHA-256 of the database, and the size and SHA-256 of every view

Each model is written by OpenROAD's write_timing_model in a session of its own, with one corner and one mode loaded. With several corners loaded every model takes the slow corner's delays, and a mode's constraints cannot be taken back for the next mode in the same session. The SDC is read without its set_driving_cell, because write_timing_model counts the driving cell into every arc of a port, the clock pins included, and a set_input_transition after it leaves the driver's delay in.

Note the following when you time the top with the models:

- Time with propagated clocks. The arcs count from the clock pins and hold the block's insertion delay, which the clock tree arcs give separately.
- OpenSTA leaves the derates out of a model, so the models hold the block's delays at each corner without the SDC's 5%. A ``set_timing_derate -cell_delay`` of your own reaches the model's clock-to-output and clock tree arcs, but not its setup and hold arcs, which are checks. Those are therefore optimistic by the block's own derate, 17 to 28 ps on the compared func arcs at SS on run 014's database. The model check prints the derated figure beside each compared one.
- Each output has one clock-to-output arc, the late one. A hold check of the top against a model is therefore optimistic, so rely on the budgets above for hold.
- The input arcs are scalars, written for an ideal transition at the pin. The output arcs are tables of the outside load, to which OpenSTA adds the model pin's own capacitance.
- The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off installation for their port budgets, and must be read with ``::clock_tree_built`` set to 1.

Sign-off of the top takes one Liberty a corner for a hardened block, so you name the func models under its ``[[macro]]``, for example:

.. code-block:: toml

   [[macro]]
   name = "hfe"
   lef = "views/hfe/hfe.lef"
   gds = "views/hfe/hfe.gds"
   lib = { SS = "views/hfe/hfe_func_SS.lib", TT = "views/hfe/hfe_func_TT.lib", FF = "views/hfe/hfe_func_FF.lib" }

The shift models serve your own timing of scan shift. The top's levels check also needs the block's own sign-off run to pass, which run 030 did for release 1.2. For a flat run of your own, read ``hfe.v`` and ``hfe.spef`` with ``read_spef -path`` and the instance name. The exceptions of ``hfe_func.sdc`` name the block's registers from its own top, so they must be given the instance's path in front.

Checking the models
~~~~~~~~~~~~~~~~~~~

``scripts/check_models.sh`` compares every model with the block timed flat at the same corner and mode, on the database and SPEF that the views came from and with the view's SDC, each in a session of its own. It first checks that the view's SDC is the mode's SDC without its driving cells. For each compared port it reads the model's setup and hold, for a rising and a falling input, or its clock-to-output at the SDC's 5 fF plus the model pin's capacitance, for a rising and a falling output. From the flat paths it takes the same figure: the data delay less the capture clock's latency plus the register's setup time, the reverse for hold, and the arrival from the clock pin for an output, with the derates set to 1 as in the model. A figure that differs by more than 1% of its clock's period (9.4 ps on clk_core and clk_adc, 18.8 ps on clk_cfg, 100 ps on clk_scan) fails the check, as do a missing file, arc, clock or path and any value that cannot be read, and ``make views`` then stops before the manifest.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Arcs
   * - func
     - adc_x_data[0], adc_y_data[31]
     - clk_adc
     - setup, hold
   * - func
     - bb_x_data[0], bb_y_data[39], bb_valid
     - clk_core
     - clock to output
   * - func
     - s_axi_wdata[0], s_axi_arvalid
     - clk_cfg
     - setup, hold
   * - shift
     - scan_in[0], scan_in[7], adc_x_data[0], s_axi_wdata[0]
     - clk_scan
     - setup, hold
   * - shift
     - scan_out[0], scan_out[7], bb_x_data[0]
     - clk_scan
     - clock to output

The margin scales with the period because the port budgets are shares of it. On run 014's database the input arcs of the models equal the flat figures to 0.01 ps at every corner. An output's arc leaves out the wire from the last cell to the pin, which made bb_valid read 4.1 ps and scan_out[7] 13 ps early at SS. The driving cell that run 014's own models carried moved the compared clock-to-output arcs by 14 to 33 ps, so in func mode the margin passes the first and fails the second at every corner. You can run the check by hand:

.. code-block:: sh

   scripts/check_models.sh build/views build/flow/results/asap7/hfe/base/6_final.odb build/flow/results/asap7/hfe/base/6_final.spef

``tests/check_models_test.sh`` shows that it fails. It runs the check on the typical func model of ``build/views``, which must pass, then without a database, without a model, on a copy with the hold arc of s_axi_wdata[0] removed, on one with a value that is no number, with an SDC that keeps its driving cell, and on a copy with the setup of adc_x_data[0] moved by 20 ps, and expects each to fail for its own reason. It needs the routed database and the views, and fails at once without them.

Release 1.2
-----------

Release 1.2 is release 1.1 with two read-only registers, CANCEL_TAP_X at 0x040 and CANCEL_TAP_Y at 0x044, and with the canceller's tap update gated by the STEP of the shift cycle. It is laid out anew from its RTL. The interface chapter specifies the registers. For the top and its firmware:

- The ports, the outline, the pin edges and layers, the macro places and the M7 bands are those of release 1.1. The pins lie at new places along their edges (see Placement and routing), and the placement, the clock trees and the wiring are new, so the abstract and the timing models of release 1.2 replace 1.1's, and a top floorplanned for 1.1 must take the new pin places.
- Each register gives tap 0 of its canceller, the real part in bits 31:16 and the imaginary part in bits 15:0, the 16-bit tap that the canceller multiplies by. At CANCEL_TAPS of 2 or 3 it still gives tap 0.
- A read samples the tap at the clk_cfg edge that loads the read data. FREQ_CORR's clk_cfg copy is one clk_cfg cycle, two core edges, older than a tap read in the same cycle. With CANCEL_STEP 0 the taps are frozen, and two reads give a consistent pair.
- While clk_core logic is in reset, a read of either register ends with SLVERR and data 0, as a TABLE_DATA access does. From the first clk_cfg cycle after the reset, both read 0 until the canceller adapts. A write to either answers OKAY and changes nothing, as a write to ID does.
- A CANCEL_STEP write of 0, or a reset of clk_cfg logic, leaves the taps as they stand in whichever cycle it lands. In release 1.1 it could apply one last update without the step's shift, which moved tap 0 by up to about 30 LSB, so firmware that freezes the canceller and reads or relies on its taps needs release 1.2.

Scan
----

scan_mode selects clk_scan at the multiplexer of every clock tree and holds the internal resets inactive. scan_en selects the scan input of every flop and opens the clock gates through their test enables. Both must be held at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 8, from scan_in[k] to scan_out[k]
   * - Chain length
     - 838 or 839 flops (run 030)
   * - Lockup latches
     - 4 DLLx1 (run 030), each where a chain passes from one clock tree to another, clocked by the tree it leaves
   * - Shift clock
     - clk_scan, 100 MHz (10 ns) at most
   * - Shift hold
     - met: +28.0 ps at SS, +24.9 ps at TT and +14.6 ps at FF (run 030), the worst at FF into the write data pins of a snapshot bank

Every flop inverts, because SDFH has only a QN output, so a bit leaves its chain inverted once for each flop that it passed. The order of each chain is written to ``reports/.../scan_chains.txt``. Only shift is timed, and shift.sdc holds scan_en at 1, so capture cycles (scan_mode at 1, scan_en at 0) are constrained by neither SDC.

Hold in shift mode missed on the ADC FIFO's crossings into clk_core flops in earlier runs, because in shift clk_scan reached the clk_adc tree about 100 ps before the clk_core tree (run 014). The clock tree stage now delays clk_scan into the clk_adc tree and leaves the functional clk_adc path as it was. The ECO stage repairs the rest in shift mode with every input's hold budget set as sign-off sets it, from the early clk_scan arrival at the register nearest each corner's mean (run 026), so its repair covers the paths from scan_in and the reset ports. Keep the inputs within their shift budget. A shift through every chain of the routed netlist passed in simulation (run 030).

Estimates
---------

fakeram7_256x32 and fakeram_256x64 have only a typical Liberty view (0.7 V, 25 C). The SDC derates their cells by 10% at every corner, and the SS and FF models take them from that view. Every figure that rests on them is an estimate. In the tables above these are the clk_core arrivals and skew, which count the SRAM clock pins among the sinks, the power and the static drop. The others are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - SRAM clock pins against the mean register arrival
     - 20.3 to 13.3 ps early at SS, 16.0 to 10.2 ps early at TT, 15.8 to 5.6 ps early at FF
     - 030
   * - Memory power in the IR analysis
     - 1.2 mW for each table bank, 2.0 mW for each snapshot bank
     - assumed in ``signoff/hfe.limits.toml``
