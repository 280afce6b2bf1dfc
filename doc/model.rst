Reference model and loop study
==============================

The reference model in ``model/hfe_model.py`` is a cycle-based Python model of the datapath from the FIFO output to the baseband port. It holds every register of the Arithmetic section of the specification, with the specification's names (phi, m_k, p_k, cs, G_k, A, E, m, n, P, I, c), and it loads them all on each call of ``clock``. The cycle in which an output appears, counted from the first valid FIFO word, is therefore exact, and the RTL must match the model bit for bit. The FIFO itself is not modelled, because its output is a word and a valid flag per core cycle.

Using the model
---------------

You create a model with a ``Config`` that gives the register values and the size parameter, and you clock it with one FIFO word and its valid flag per core cycle. ``run`` clocks a whole stream and returns the port and a few loop registers for every cycle.

.. code-block:: python

   import hfe_model as model

   config = model.Config(nco_freq=0x40000000, loop_enable=True, kp=14, ki=14, step=2, cancel_taps=1)
   trace = model.HfeModel(config).run(words, valid)
   # trace["bb_x"], trace["bb_y"], trace["bb_valid"], trace["c"], trace["n"], trace["A"],
   # trace["tap_x"], trace["tap_y"]

.. list-table::
   :header-rows: 1

   * - Field of Config
     - Register or parameter
     - Default
   * - nco_freq
     - NCO_FREQ
     - 0
   * - kp, ki
     - LOOP_GAIN fields KP and KI
     - 31, 31
   * - step
     - CANCEL_STEP
     - 0
   * - run, loop_enable
     - CONTROL bits RUN and LOOP_ENABLE
     - on, off
   * - cancel_taps
     - CANCEL_TAPS
     - 1
   * - table
     - the 256 words of every table bank
     - the standard table
   * - detector
     - ``normalized``, or ``raw`` for the study below
     - ``normalized``

Each entry of a trace is the value held in that cycle, before the cycle's edge. ``tap_words`` gives tap 0 of X and Y as the CANCEL_TAP_X and CANCEL_TAP_Y registers show it, with g_0's real part in bits 31:16 and its imaginary part in bits 15:0, and ``run`` records it as ``tap_x`` and ``tap_y``.

The register values are constant for a whole run, as they are when firmware changes them only while RUN is 0. A stream should start with a few invalid cycles (``LEAD_IN``), as the FIFO gives after a reset, so that the lane multiples have loaded F before the first word.

``python3 model/hfe_model.py --selftest`` checks hand-computed values of every stage: rounding and saturation, the table and the quadrant fold, the mixer, three taps of the half-band filter, the canceller sum, the detector squares, cross product and normalization, one cycle of the loop filter, the depth from a FIFO word to the port (10 cycles) and the loop latency measured at the ports (21 cycles). It prints each check and ends with ``selftest passed``, or exits with status 1.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the following one, and the RTL matches it.

- The canceller's phase bit is a register that is cleared in the cycle after an output flag was low. It is therefore low in the first valid output cycle, and the first update is formed in the second one from the samples of both.
- The power average A is updated in every cycle in which pw belongs to valid samples. The validity of the previous cycle, which the detector output needs, does not enter.
- The proportional term P is kept at full width (u >> KP), and only the sum P + I is saturated to 32 bits.
- When E is below 3, the mantissa m is taken from A shifted left, so the missing bits are zeros.

Stimulus
--------

``model/hfe_signal.py`` makes the ADC words of the testbench and the study. Each polarization carries QPSK symbols held for 16 samples (265.6 MBd), so the detector sees four samples per symbol. A shorter symbol biases the fourth-power detector, by about 4% of the offset at 8 samples per symbol. The complex envelope receives the IF offset, which can step or ramp, and a conjugate image mirrored about the nominal IF (-22 dB at lag 0 and -30 dB at a lag of one decimated sample in X). It is then carried on the nominal IF of 1.0625 GHz, scaled to the level, given noise (24 dB SNR) and quantized to signed 8 bits. The words are packed as ``{adc_y_data, adc_x_data}``.

The level is in dB against nominal. At 0 dB the peak IF amplitude of each polarization is 100.5 codes, which makes the power average settle near its reset value 2**29. At +3 dB the peaks clip at the ADC. "X only" puts the power of both polarizations into X.

Loop study
----------

The study steps the IF offset by 25 MHz after 8,000 words, when the power average has settled at every level, and follows the correction c for 4,000 more. The loop has settled when the 256-cycle mean of c stays within 1 MHz of the offset, and it is locked when it has settled and the jitter of c over the last 2,000 cycles is below 1 MHz rms. The residual is the mean error of c over those cycles. The tables below come from

.. code-block:: sh

   python3 model/loop_study.py

with CANCEL_TAPS 1 as in ``rtl/hfe.sv``. It runs in about 12 seconds on four processes, and ``--sweep`` adds the gain sweep that chose KP and KI.

.. list-table:: Normalized detector, KP 14, KI 14
   :header-rows: 1

   * - Level
     - A / 2**29
     - Settling (cycles)
     - Residual (kHz)
     - Jitter (kHz rms)
     - Locked
   * - -6 dB
     - 0.005
     - 771
     - -238
     - 272
     - yes
   * - -3 dB
     - 0.059
     - 728
     - -231
     - 269
     - yes
   * - 0 dB
     - 0.916
     - 698
     - -242
     - 275
     - yes
   * - +1 dB
     - 2.300
     - 725
     - -221
     - 272
     - yes
   * - +3 dB
     - 11.194
     - 785
     - -492
     - 286
     - yes
   * - 0 dB, X only
     - 5.514
     - 753
     - -432
     - 337
     - yes

The raw detector below replaces the normalization by ``n = sat24(D >> 3)``, which gives the same gain at the nominal level. Its gain follows the eighth power of the level, so the same loop does not pull in at -6 and -3 dB within the run, and it rings with 1 to 2 MHz of jitter at +3 dB and with all power in one polarization.

.. list-table:: Raw detector, KP 14, KI 14
   :header-rows: 1

   * - Level
     - A / 2**29
     - Settling (cycles)
     - Residual (kHz)
     - Jitter (kHz rms)
     - Locked
   * - -6 dB
     - 0.005
     - none
     - -23674
     - 253
     - no
   * - -3 dB
     - 0.059
     - none
     - -10219
     - 1798
     - no
   * - 0 dB
     - 0.916
     - 752
     - -235
     - 267
     - yes
   * - +1 dB
     - 2.299
     - 377
     - -220
     - 511
     - yes
   * - +3 dB
     - 11.323
     - none
     - -516
     - 2111
     - no
   * - 0 dB, X only
     - 5.505
     - none
     - -469
     - 1018
     - no

The gain sweep kept every pair that locks at all six levels. KI 13 is too noisy to lock at every level, and KI 15 takes about 1,550 cycles to settle against about 790 for KI 14. KP sets the jitter, which falls from 890 kHz at KP 11 to 340 kHz at KP 14 and changes little beyond. The residual error of 220 to 490 kHz is a bias of the fourth-power detector on held symbols and grows where the ADC clips.

The canceller is studied with the loop off, because the image that the generator places about the nominal IF turns at baseband while the loop moves the NCO. The table gives the image level of X over the first and the last 8,000 cycles of 48,000.

.. list-table:: Canceller, loop off
   :header-rows: 1

   * - CANCEL_STEP
     - First 8,000 cycles (dB)
     - Last 8,000 cycles (dB)
   * - 0
     - -22.8
     - -22.6
   * - 1
     - -24.8
     - -26.8
   * - 2
     - -24.0
     - -27.0
   * - 3
     - -23.4
     - -26.5

Even the largest step adapts over tens of thousands of cycles, because an update moves a tap by at most about 128 LSB of g and uses one output sample in four. With one tap the residual is held near -27 dB by the lag-one part of the image.

Recommended register values
---------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Reason
   * - NCO_FREQ
     - 0x40000000
     - the nominal IF of 1.0625 GHz, a quarter of the sample rate, where the mixer's sum term falls on the half-band filter's zero
   * - LOOP_GAIN
     - 0x00000E0E
     - KP 14 and KI 14, which settle in under 800 cycles at every level with about 280 kHz rms of jitter
   * - CANCEL_STEP
     - 0x00000002
     - as deep as step 1 by the end of the run, with half its update size
