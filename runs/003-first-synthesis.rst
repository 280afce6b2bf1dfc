003 First synthesis and the size parameter
==========================================

The complete RTL was synthesized with the settings of runs 001 and 002 at both values of CANCEL_TAPS that were in question: 1, the RTL default at the time of the run, and 2 (``make synth CANCEL_TAPS=2``, variant ``taps2``). Both runs read the same RTL files (Yosys stamps ``091c1d810a9eaaef`` and ``5cd8760db4a830db``). The counts come from ``make reports REPORT_STAGE=1_synth`` on ``1_synth.odb``, after the scan flop swap. Logic cells are all cells other than buffers, tie cells, taps and fillers, flops included.

Tool output
-----------

Yosys::

   CANCEL_TAPS = 1   Elapsed time: 11:14.27[h:]min:sec. CPU time: user 681.29 sys 3.72 (101%). Peak memory: 646712KB.
   CANCEL_TAPS = 2   Elapsed time: 14:12.82[h:]min:sec. CPU time: user 865.34 sys 4.15 (101%). Peak memory: 714296KB.
   CANCEL_TAPS = 1   Chip area for top module '\hfe': 17648.382880

Timing without wires at the slow corner::

   CANCEL_TAPS = 1   wns max -281.93   tns max -29179.85
   CANCEL_TAPS = 2   wns max -310.45   tns max -72351.30

Logic cells by unit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - CANCEL_TAPS = 1
     - CANCEL_TAPS = 2
     - Flops (1 / 2)
   * - u_adc_fifo
     - 5,483
     - 5,483
     - 1,209
   * - u_nco
     - 4,084
     - 4,084
     - 414
   * - u_mixer_x, u_mixer_y
     - 5,457 + 5,234
     - 5,457 + 5,234
     - 299 + 299
   * - u_halfband_x, u_halfband_y
     - 15,781 + 15,953
     - 15,544 + 15,912
     - 1,460 + 1,460
   * - u_canceller_x, u_canceller_y
     - 13,631 + 13,625
     - 26,899 + 26,893
     - 466 + 466 / 812 + 812
   * - u_freq_detector
     - 20,328
     - 20,213
     - 358
   * - u_loop_filter
     - 1,675
     - 1,675
     - 104
   * - u_snapshot
     - 735
     - 735
     - 145
   * - u_axi_slave, u_regs, u_cfg_bridge
     - 250 + 1,107 + 765
     - 250 + 1,107 + 765
     - 71 + 184 + 248
   * - reset synchronizers, top level
     - 12 + 52
     - 12 + 12
     - 6
   * - Total
     - 104,172
     - 130,275
     - 7,189 / 7,881

.. list-table::
   :header-rows: 1

   * - CANCEL_TAPS
     - Logic cells
     - Buffers
     - Cell area with scan flops (um2)
     - Macro area (um2)
     - WNS (ps)
     - TNS (ps)
   * - 1
     - 104,172
     - 6,543
     - 14,044.6
     - 4,213.4
     - -281.9
     - -29,180
   * - 2
     - 130,275
     - 7,941
     - 17,451.5
     - 4,213.4
     - -310.5
     - -72,351

Diagnosis
---------

Each canceller tap costs about 13,300 logic cells per polarization, so the two polarizations take about 26,500 cells a tap. The units other than the cancellers hold 76,900 logic cells by themselves, half as much again as the 50,000 planned for the whole block, so no value of CANCEL_TAPS comes near the plan. CANCEL_TAPS = 1 comes nearest. The largest units are the frequency detector (20,300) and the two decimators (15,800 each).

Both sizes fail setup already without wires, in the same two units. The worst paths at CANCEL_TAPS = 1:

- ``u_freq_detector``, square stage, -281.9 ps. The path starts at the canceller's output register (``u_canceller_x.out_im[0][9]``) and ends at ``u_freq_detector.x_square_i``. The stage forms the complex square of a 10-bit sample, adds the rounding half, shifts and saturates in one cycle.
- ``u_canceller_x`` and ``u_canceller_y``, tap update, -81.1 ps (-182.1 ps at CANCEL_TAPS = 2). The path starts at the step register of the bridge (``u_cfg_bridge.core_step_shift``) and ends at the tap accumulators (``u_canceller_x.accum_re``, ``accum_im``), through the shift by STEP, the 28-bit subtraction and the saturation in one cycle.

Decision
--------

The RTL default is not changed by the flow. The base variant is built at CANCEL_TAPS = 1, the default that the RTL now holds.
