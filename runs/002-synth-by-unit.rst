002 Synthesis unit by unit
==========================

The flat synthesis of run 001 failed setup in nine units by a similar amount, 159 to 205 ps without wires, although some of these units hold little arithmetic per stage. The same RTL was then synthesized with ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 200``, so that ABC maps each unit on its own, with ``-noabc`` in both runs. Timing was taken on ``1_synth.odb`` at the slow corner in ``constraints/func.sdc``, without wires.

Tool output
-----------

Flat, failing endpoints by unit (``flow/report_units.tcl``)::

   End unit                Failing   Worst ps
   u_canceller_x               288     -189.9
   u_canceller_y               291     -183.7
   u_freq_detector             151     -205.0
   u_halfband_x                 87     -161.5
   u_halfband_y                 98     -162.4
   u_loop_filter                64     -164.0
   u_mixer_x                    61     -168.6
   u_mixer_y                    58     -175.7
   u_nco                        34     -158.8

Flat, the worst mixer path, from a radix-4 digit register through the 8 by 16 bit product::

   0.0    0.0 ^ u_mixer_y.g_lane[2].digit_two[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   0.0 1058.7 ^ u_mixer_y.g_lane[2].cos_product[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -175.7   slack (VIOLATED)

The mixer synthesized alone by the same commands reaches its product registers at 677.9 ps through 22 cells, against 1058.7 ps through 35 cells in the flat design.

By unit::

   wns max -298.99
   tns max -60469.60
   End unit                Failing   Worst ps
   u_canceller_x               268     -139.5
   u_canceller_y               268     -139.5
   u_freq_detector             126     -299.0

Diagnosis
---------

ABC maps for the least delay of the slowest path in the netlist that it is given and then recovers area on every other path up to that delay. On the flat design the slowest path lies in the frequency detector, so the mixer, the decimators, the NCO and the loop filter were all mapped slower than they can be. Mapped unit by unit, only the two units whose own stages are too deep still fail.

A hierarchical netlist, once linked by OpenROAD, names registers ``u_adc_fifo/write_gray[0]$_DFF_P_``, and the 28 constraints of ``constraints/func.sdc`` that name flat registers (``u_adc_fifo.write_gray[*]``) then matched nothing. ``flow/synth.tcl`` therefore flattens the netlist after ABC, which restores the flat names and prefixes every logic cell with its unit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells
     - Buffers
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Units failing
   * - flat
     - 118,628
     - 7,491
     - 16,106.1
     - -205.0
     - -124,897
     - 9
   * - by unit, flattened after ABC
     - 130,958
     - 8,032
     - 17,548.9
     - -299.0
     - -60,470
     - 3

The worst path is worse by unit, because the detector's own slowest stage now sets the mapping of its square stage.

Decision
--------

``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 200`` and the flattening step in ``flow/synth.tcl``. TNS halves and the failures are confined to the canceller and the detector, whose stages the RTL must shorten. The cost is 10% more cells and 9% more area, because constants no longer cross unit boundaries and each unit is mapped for its own delay.
