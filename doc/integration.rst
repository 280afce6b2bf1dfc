Integration notes
=================

This chapter is for the modem top that instantiates ``hfe``. It lists what the top must provide and what it receives. The ports and registers are in the interface document, and the timing of each port in the constraints chapter.

Clocks and resets
-----------------

clk_core and clk_cfg must come from the same generator, with clk_cfg divided by 2 and its rising edges aligned with clk_core's. The block times the two as synchronous. clk_adc is the converter's forwarded clock and may have any phase. clk_scan is used only with scan_mode at 1.

Each reset may be asserted at any time and must be held for at least 8 cycles of its own clock. A reset of one domain leaves the others running, as the specification's reset table describes. scan_mode and scan_en must be held at 0 in functional operation.

Placement and routing
---------------------

The block is a hard macro with its pins on all four edges: ADC on the west, baseband on the east, host and scan on the north, clocks and resets at the middle of the south edge. Its signals route on M1 to M7. One third of the M7 tracks, in evenly spaced vertical bands (16 of every 48 tracks, one band every 3.072 um), is left free for the top's buses. The LEF abstract obstructs M7 only where the block uses it and leaves the bands open. M8 and M9 carry power, and the block's supply pins are M9 straps.

Power
-----

The top feeds VDD and VSS on the block's M9 straps. The block's own IR analysis assumes bumps of the top 50 um apart for each rail, and its limit of 3% static drop per rail is the block's share, since the drops of the levels add. For IR analysis each table bank draws 1.2 mW and each snapshot bank 2.0 mW.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, a Liberty timing model for each corner (each written in a session with one corner loaded), the netlist, the SPEF and the SDC of both modes. They are written from the routed and signed-off database. The implementation has so far reached placement, so no view is delivered yet, and the README lists what is open. The memories have a typical Liberty view only, so every timing figure that rests on them is an estimate.
