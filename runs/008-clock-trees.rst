008 Clock trees per domain
==========================

The placed database of run 006 was taken through the clock tree stage with the new hooks (commit cfb1f0e): clock wires estimated on M5, BUFx12 trees, the scan clock multiplexers at their pins, the SRAM clock pins off the tree and buffered from the register tree afterwards, clk_cfg balanced to clk_core, and the chains reordered by clock leaf. A first stage run (008a) used the stock clustering and an earlier SRAM search of the hook that was not committed, which tried each net with the new buffer beside the SRAM pin. Trials of the tree alone on the same database then compared clustering and repeater settings, and the chosen settings were run through the whole stage (008b).

Tool output
-----------

The stage's own lines for the register tree of clk_core in 008a::

   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 6136 sinks.
   [INFO CTS-0018]     Created 701 clock buffers.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.

The hook in 008b (``4_1_cts.log``)::

   post_cts: u_nco.u_table_1.u_macro clock 87.2 ps against the register mean 329.6 ps
   post_cts: clk_core mean arrival minus clk_cfg 52.0 ps
   post_cts: clk_core mean arrival minus clk_cfg -2.4 ps
   post_cts: 7458 scan inputs reconnected by clock leaf
   [INFO RSZ-0040] Inserted 136 buffers.
   [INFO RSZ-0046] Found 4950 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   worst slack max 9.36

The clock script on the 008b database at SS with estimated wires::

   domain     sinks  flops latches gates srams insertion    mean    skew flop skew flop mean  SRAM offset
   clk_adc     1117   1114      3     0     0     203.6   198.9     9.6     9.6   198.9  -
   clk_core    6367   6355      0     4     8     391.3   306.6   204.5    32.0   306.5  17.8 to 84.8
   clk_cfg      296    292      3     1     0     315.2   310.9    83.4    11.8   311.2  -

Diagnosis
---------

The stock tree of clk_core had seven buffers from the root to each register at SS: the port and its driving cell (35 ps), the multiplexer (47 ps), a buffer that splits the register tree from the clock gates (35 ps), and four tree levels of 37 to 51 ps each with up to 18 ps of wire between them. Larger clusters cut the buffer count but hardly the levels, and repeaters 80 um apart cut the wire delay. The trials, with the tree alone and no repair, gave the following mean and greatest register arrival at SS.

.. list-table::
   :header-rows: 1

   * - Settings
     - Clock buffers
     - clk_core mean, max (ps)
   * - stock clustering
     - 882
     - 362.6, 380.3
   * - clusters of 30 within 60 um
     - 341
     - 352.8, 369.7
   * - clusters of 50 within 80 um
     - 238
     - 354.0, 373.9
   * - clusters of 30 within 60 um, repeaters 80 um apart (kept)
     - 325
     - 330.1, 345.6
   * - the same, repeaters 120 um apart
     - 330
     - 344.1, 359.5
   * - clusters of 20 within 40 um, repeaters 100 um apart
     - 469
     - 329.4, 348.8
   * - clusters of 30 within 60 um, BUFx16f, repeaters 100 um apart
     - 331
     - 322.7, 351.8

The registers of each domain now lie within 32 ps of each other at SS, and clk_cfg is balanced to clk_core by four BUFx4f at its root. Setup is met after the repair with 9.4 ps to spare, and hold with 13 ps at FF.

The SRAM clock pins are still 18 to 85 ps late instead of 0 to 30 ps early. The hook tries each candidate net with the new buffer moved beside it, but the wires are estimated only once after the choice, so every candidate was timed with the buffer's output wire of up to 60 um missing. The chosen nets were therefore leaf outputs, where the pin ends up behind the registers. A search that re-estimates the wires of each candidate, or that computes the pin arrival from the buffer's measured delay, is the fix. It changes the clock tree stage and was left for the next run, since the routed database of this run was needed first.

The clock gates' own clock pins sit 100 to 140 ps ahead of the registers by design, and the clock script leaves them out of skew and insertion, as it does the tree's buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - 008a
     - 008b
   * - clk_core mean register arrival at SS (ps)
     - about 420
     - 363.3
     - 329.6
   * - Clock buffers
     - 905
     - about 880
     - about 330
   * - Setup WNS after the hook (ps)
     - -1.6
     - 0 (9.1 over the 10 ps margin)
     - 0 (9.4 over the margin)
   * - Hold WNS at FF after the hook (ps)
     - -68.6
     - 13.0
     - 13.0
   * - Hold buffers added in the stage
     - 36
     - 43
     - 58
   * - Run time at 8 threads
     - 22.7 min
     - 23.6 min
     - 20.8 min

Decision
--------

The clustering of 30 sinks within 60 um and repeaters 80 um apart are kept in ``flow/config.mk``. The 008b database goes on to routing. The SRAM clock offsets and the clk_core insertion that they cause (391 ps at SS) are open, and the clock script reports them as failures.
