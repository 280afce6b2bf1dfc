Verification
============

``hfe`` is verified at its ports by one self-checking testbench, ``tb/hfe_tb.sv``, against the reference model of the model chapter. The model writes the stimulus and the expected port values into ``tests/cases``, and the bench drives the ADC bus, the AXI port, the clocks and the resets, and compares every valid baseband output with the expected one. The bench sees only the ports: it uses no hierarchical reference, no DPI and writes no file.

Testbench
---------

The bench generates clk_core from ``+period_ns`` and clk_cfg from the same process, so that every clk_cfg rising edge falls on a clk_core rising edge. clk_adc has the same period and the phase that ``+adc_phase`` gives as a fraction of the period. Each ADC word is driven 0.2 ns after the clk_adc edge, inside the 60 to 380 ps window of the interface, and the bench counts the words it drives (the word index). clk_scan, scan_mode, scan_en and scan_in are held at 0, and every reset is held for at least 8 cycles of its clock.

A monitor samples the baseband port in the middle of each clk_core cycle. Depending on the phase of the run, it requires bb_valid to be low, compares each valid output with a stream of expected values, or ignores the port. A second monitor checks the AXI protocol on every clk_cfg edge: BVALID, BRESP, RVALID, RRESP and RDATA hold until accepted, no response comes without a request, and no AW, W or AR is accepted while an earlier response is open. A read may be accepted beside a write that still waits for its other half, or that completes in the same cycle. While clk_cfg logic is in reset, every ready and response valid must be low.

A run passes when its last line is ``BENCH PASS``. A failed check prints ``BENCH FAIL`` with the run, the reason and the core cycle, and a watchdog ends a run after 600,000 core cycles.

Expected outputs
----------------

The bench cannot know the FIFO's latency, so it aligns the expected values with the port in one of two ways.

In the stateless runs NCO_FREQ is 0x40000000, CANCEL_STEP is 0 and the loop is off. The phase phi then stays at 0, only table entry 0 is used, and each output depends only on the last ten FIFO words. After every gap in bb_valid the bench searches the expected values of the last 256 word indices for the first output, keeps every candidate that also matches the following outputs, and is aligned when a single candidate has matched three outputs. From then on each valid output must equal the expected value of the next word. A new alignment must lie after the last compared word, so no word is repeated, and after a FIFO restart it must begin with a word driven after the restart event, so no stale word is read. The stateless stimulus is cyclic (2,048 words). A second cyclic stimulus of 512 words is used with NCO_FREQ 0x18000000, which turns the NCO by 3/32 of a cycle per sample, and its expected values come in eight blocks, one for each phase of the NCO within its period of eight words.

In the stream runs the loop and the canceller adapt, so each output depends on every word since the core reset. The bench first resets the core once in stateless operation and measures the delay from the release of rst_core_n to the first word that the FIFO delivers. It then writes the stream's settings while the core is in a second reset of the same length, releases it at the same point of the clk_adc cycle, and drives stream word 0 exactly at the word index that the FIFO will deliver first. The first valid output must then be the one of stream word 9, and every later output must follow without a gap. Reads of FREQ_CORR during a stream must return one of the model's values of c in the cycles around the read.

The loop latency is measured on a latency stream: a tone at the NCO frequency, the loop on with KP 0 and KI 31, and a phase step of 1 rad at the ADC input. t1 is the first cycle in which sample 0 of either polarization changes, because the detector takes sample o[2t] only, and t2 is the first cycle in which the port differs from the expected outputs of the same stream with the loop off. The bench prints t2 - t1 - 2 as loop_latency_cycles and requires the model's stage count, 21. The tone is near full scale and the step is large, so that the first changed sample already moves the detector, and ``tests/gen_cases.py`` checks this on the model before it writes the stream.

Three streams aim at arithmetic that ordinary traffic seldom reaches. In the full-scale stream NCO_FREQ is 0, so every lane mixes onto I and all 23 samples of a decimator window can be chosen. The stream begins with the windows that follow the tap signs at positive and at negative full scale, and continues with 200 words, each drawn until sample 1 of the decimator lies less than 256 above a rounding step with y equal to 2 modulo 4. CANCEL_STEP is 0, so the taps stay at 0 and the canceller's rounding passes an error of up to 256 in the decimator sum to the port.

In the tap-digit stream NCO_FREQ is 0x40000000 and CANCEL_STEP is 1. Lane 2 then reaches only sample 0 of the decimator, lane 0 only sample 1, and lanes 1 and 3 (a constant Q) both. A constant word in lanes 1 to 3 walks the taps of each canceller from 0 to (-570, 4455), so that the radix-4 digits of both parts take every value. With one tap, sample 1 never feeds the update, so the value in lane 0 is chosen for the taps that the model holds when it arrives. It puts the real sum of sample 1 (even words) or its imaginary sum (odd words) as near a rounding step of the output as the 256 values allow, where an error in a low product row changes the output.

The weak-signal stream is at -8 dB with a 6 MHz offset and the loop on. The power average falls from its reset value of 2**29 to 2**19, so the detector normalizes with leading-one positions below 21 as well. ``tests/gen_cases.py`` checks on the model that the loop locks and that the average falls below 2**21.

Vectors
-------

``python3 tests/gen_cases.py`` writes every file in ``tests/cases`` in about 5 seconds, with the CANCEL_TAPS of ``rtl/hfe.sv`` and the register values recommended in the model chapter. Each file starts with a comment line that names the script, and the directory holds about 1.7 MB.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``table.hex``
     - the 256 standard table words
   * - ``stateless_words.hex``, ``stateless_expected.hex``
     - 2,048 cyclic words at 0 dB and the port value for each word
   * - ``phased_words.hex``, ``phased_expected.hex``
     - 512 cyclic words at -1 dB and eight blocks of port values for NCO_FREQ 0x18000000
   * - ``workload_*``
     - 8,400 words at 0 dB with a 12 MHz offset ramping by 3.2 MHz, 8,000 expected outputs
   * - ``stepped_if_low_*``
     - 14,000 words at -3 dB, offset stepping from +8 to -12 MHz at word 3,000, 6,000 expected outputs
   * - ``stepped_if_high_*``
     - 7,000 words at +3 dB, offset stepping from -6 to +16 MHz at word 2,500, 5,000 expected outputs
   * - ``latency0_*``, ``latency1_*``
     - a tone at the NCO frequency (amplitude 120 and 115 codes) with a phase step of 1 rad at word 60, and the expected outputs with the loop on and off
   * - ``weak_signal_*``
     - 8,000 words at -8 dB with a 6 MHz offset, 7,600 expected outputs
   * - ``full_scale_*``
     - 244 words for NCO_FREQ 0 and CANCEL_STEP 0, with the full-scale windows and the 200 words whose decimator sums lie just above a rounding step, and an expected output for every word
   * - ``tap_digits_*``
     - 1,224 words for NCO_FREQ 0x40000000 and CANCEL_STEP 1, with the tap walk and the chosen sample-1 values, and an expected output for every word

A stream has a words file, an expected file with ``{c, bb_y_data, bb_x_data}`` for each word, and a settings file with one value per line:

.. list-table::
   :header-rows: 1

   * - Line
     - Setting
   * - 0, 1
     - words in the stimulus, words with an expected output
   * - 2 to 5
     - NCO_FREQ, LOOP_GAIN, CANCEL_STEP, CONTROL
   * - 6, 7
     - the offset in NCO units that the loop must reach, and its tolerance (2 MHz)
   * - 8
     - the word of the IF or phase step
   * - 9
     - the loop latency that the model gives, or 0

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What the run checks
   * - ``+test=workload``
     - The 256-entry table load, then the workload stream with the loop and the canceller on, every output and FREQ_CORR against the model, lock, and the throughput figure over the stream after its first 100 outputs. A cfg reset at the end must clear RUN and FREQ_CORR.
   * - ``+test=stepped_if +level=low``
     - The stepped IF stream at -3 dB, with every output and FREQ_CORR against the model and lock at the end. An ADC reset of 4,100 cycles follows, longer than the time constant of the power average, after which bb_valid returns and 20 reads of FREQ_CORR stay within 2 MHz of the locked value. The latency stream then gives the loop latency figure.
   * - ``+test=stepped_if +level=high +adc_phase=0.81``
     - The same at +3 dB, where the ADC clips, without the long ADC reset.
   * - ``+test=tables``
     - A readback of every entry of every lane, lane 2 loaded twice with different words, 64 back-to-back writes with 0 to 3 idle clk_cfg cycles between them while the datapath runs (no output may change, because only entry 0 is in use), and the wrap of TABLE_ADDR. With NCO_FREQ 0x18000000, writes and reads of the entries in use must leave every output exact outside a window from the access to 16 core cycles after its response.
   * - ``+test=snapshot +adc_phase=0.12``
     - A write without bit 0 starts nothing. Capture 1 with a readout attempt while it runs (SLVERR, read data 0, SNAP_ADDR unchanged), BUSY and FULL in SNAP_CONTROL and STATUS, and a readout of all 1,024 words, which must be consecutive ADC words starting at the start command. Capture 2 is started again while busy and must start at the second command. Capture 3 is broken by an ADC reset and must start with the first word after the restart. A readout across the wrap of SNAP_ADDR ends the run.
   * - ``+test=axi``
     - Reset values, unmapped and unaligned addresses (SLVERR, read data 0, no effect), AW before, with and after W, B and R back-pressure with a request waiting behind them, a read served while a write waits for its data, a read and a write presented together, field widths, byte strobes on every read-write register, writes to the read-only registers, an empty lane mask, UNDERFLOW set by a clk_adc pause and cleared only by a write of 1 under a strobe, and during a core reset CORE_RESET, SLVERR for the core-side accesses and service of the plain registers.
   * - ``+test=fifo_start``
     - FIFO starts at clk_adc phases of 0, 1/4, 1/2 and 3/4 of a period, each with 300 consecutive valid cycles and no fault flag.
   * - ``+test=fifo_fault +adc_phase=0.55``
     - Six clk_adc pauses with the write pointer stopped after 3, 7, 9, 12, 14 and 5 words modulo 16, each setting UNDERFLOW with no stale word after the restart. A clk_adc period of 0.72 ns sets OVERFLOW, and one of 1.24 ns sets UNDERFLOW.
   * - ``+test=reset_adc +adc_phase=0.93``
     - Two ADC resets in mid-traffic, with a STATUS read and a register write in the first clk_cfg cycle after the reset, no fault flag and every valid output checked.
   * - ``+test=reset_core``
     - A core reset in mid-traffic with a TABLE_DATA read in the first clk_cfg cycle after it, a table read caught by a core reset (either served, or SLVERR with TABLE_ADDR unchanged), and core resets after an odd and an even number of table accesses, each followed by a readback around the last address and of entry 0 and by a check that no capture started.
   * - ``+test=reset_cfg +adc_phase=0.64``
     - A cfg reset in mid-traffic with the AXI port quiet during the reset, a read of NCO_FREQ in the first clk_cfg cycle after it (0), the reset values, bb_valid low until RUN is set again, and cfg resets after an odd and an even number of table accesses with a readback and a finished capture that keeps FULL. Then a SNAP_DATA_LO read, a TABLE_DATA read and a SNAP_CONTROL start are each caught by rst_cfg_n right after their handshake, while they wait for the core. A core reset follows with the AXI port idle, and no BVALID or RVALID may rise. The registers must then read their reset values, with SNAP_CONTROL 0.
   * - ``+test=directed +adc_phase=0.29``
     - The full-scale and tap-digit streams with every output against the model, then the weak-signal stream with every output and FREQ_CORR against the model and lock at the end.

Running the bench
-----------------

You check the model, regenerate the vectors and run the bench through sign-off, which builds it with Verilator and runs every entry of the ``bench`` object of ``design.json`` with ``+period_ns=0.941`` added:

.. code-block:: sh

   python3 model/hfe_model.py --selftest
   python3 tests/gen_cases.py
   signoff run signoff/hfe.toml --only design,bench --out build/signoff/bench

To run one case by hand, you build the bench with the project's simulation models in ``sim/`` (the two memories and the kit's clock gate cell) and run it from the root of the repository:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module hfe_tb \
     --Mdir build/bench -o hfe_tb tb/hfe_tb.sv sim/*.v $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   build/bench/hfe_tb +test=fifo_fault +adc_phase=0.55 +period_ns=0.941

Each run prints its progress: the alignments it finds, the restart delay, the stream start, the FREQ_CORR reads, and the counts of compared outputs.

``tests/bench_fault.sh`` checks that the reset_cfg run sees a register file that keeps fetch_wait through rst_cfg_n. It builds the bench as above, but compiles the C++ at ``-O0``, because the bench's initial process becomes one C++ file of about 12 MB. It runs ``+test=reset_cfg +adc_phase=0.64`` on the RTL, which must pass, and then on a copy in ``build/bench_fault/rtl`` without that reset, which must fail in one of the rounds of caught accesses. CI runs it, and ``scripts/reset_xcheck.sh --fault wait`` plants the same fault for the four-state check.

The rounds of caught accesses rely on the access timing of the specification. rst_cfg_n falls right after the handshake, so the register file has launched the access and enters reset before the core answers it. The ports cannot show that an access was caught, so a change that answered a SNAP_DATA_LO read two clk_cfg cycles sooner would let the rounds pass without catching anything. ``tests/bench_fault.sh`` would then fail, because the planted fault would go unseen.

Results
-------

The results below are from sign-off's bench check on the RTL of this checkout, with the vectors of ``tests/gen_cases.py`` and CANCEL_TAPS 1.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Result
     - Outputs compared
     - Simulated time (us)
   * - ``test=workload``
     - pass
     - 8,080
     - 13
   * - ``test=stepped_if,level=low``
     - pass
     - 6,199
     - 16
   * - ``test=stepped_if,level=high,adc_phase=0.81``
     - pass
     - 5,199
     - 10
   * - ``test=tables``
     - pass
     - 29,831, and 768 inside access windows
     - 33
   * - ``test=snapshot,adc_phase=0.12``
     - pass
     - 52,026
     - 49
   * - ``test=axi``
     - pass
     - 905
     - 2
   * - ``test=fifo_start``
     - pass
     - 1,400
     - 2
   * - ``test=fifo_fault,adc_phase=0.55``
     - pass
     - 978
     - 2
   * - ``test=reset_adc,adc_phase=0.93``
     - pass
     - 182
     - 0.3
   * - ``test=reset_core``
     - pass
     - 1,595
     - 2
   * - ``test=reset_cfg,adc_phase=0.64``
     - pass
     - 2,704
     - 5
   * - ``test=directed,adc_phase=0.29``
     - pass
     - 15,411
     - 50

The twelve runs take 17.5 seconds of RTL simulation together, of which the directed run takes the most (4.5 seconds) and the snapshot run 4.0 seconds (sign-off run of run 031).

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - output_samples_per_cycle
     - 4.000
     - ``+test=workload``
   * - loop_latency_cycles
     - 21 (the model's stage count)
     - ``+test=stepped_if +level=low`` and ``+level=high``

Sign-off's coverage check reaches 100% of the RTL's lines (861 of 861) and 99.6% of its branches (254 of 255) over these runs with the 1.2 RTL (run 030). The branch not reached is the scan select of the clock multiplexer. The mutant check catches 30 of 30 mutants over all modules (the bar is 85%, and 2 more were proved equivalent) and 20 of 20 in control logic. A mutant that holds bit 1 of the AXI write address at 0 is seen only through the unaligned addresses of the axi run, which must answer SLVERR and change no register. Every run also passes on the synthesized netlist from three random starts and from all ones.

With the 1.1 RTL, four mutants in the rewritten arithmetic survived the other eleven runs and were caught only by the directed run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - First failing output
   * - 3
     - ``rtl/hfe_image_canceller.sv`` line 60, the inversion of a digit row stuck at 1, in the imaginary product rows of sample 1
     - tap-digit stream, word 293
   * - 17
     - ``rtl/hfe_freq_detector.sv`` line 332, bit 4 of the leading-one position of the power average stuck at 0
     - weak-signal stream, word 5,880, once the average has fallen below 2**21
   * - 21
     - ``rtl/hfe_halfband.sv`` line 94, one input bit of a 3:2 counter of the X decimator stuck at 0
     - full-scale stream, word 40
   * - 31
     - ``rtl/hfe_image_canceller.sv`` line 60, the previous digit's sign term of a row stuck at 0, in the real product rows of sample 1
     - tap-digit stream, word 118

Mutant 3 changes the imaginary sum by 16 and is seen at 9 outputs of the tap-digit stream, each of which needs a sum within 16 of a rounding step. The same four changes were also made by hand in a copy of the RTL, and the directed run fails at the same words.

Release 1.1 against release 1.0
-------------------------------

The decimator, the canceller and the detector were rewritten for area in release 1.1, and each must equal its release 1.0 module (commit 9e9d2d9) at its ports, cycle for cycle. A bench run proves equality only for the words that it drives, so each module is also compared with its 1.0 module on its own:

.. list-table::
   :header-rows: 1

   * - Module
     - Sequential equivalence run
     - Module simulation against 1.0
   * - hfe_halfband
     - proved: both modules cut at their flops, with registers paired by name and the second stage paired by its sum modulo 2**28 (1.0's products and centre term against 1.1's carry-save pair), then 73 combinational checks by ``&cec`` of yosys-abc, one compressor level at a time, in 83 s (run 026). A miter with k-induction had not decided its first step in 30 minutes, for four attempts
     - pass, 34,319 cycles: the full-scale pattern that follows the tap signs in both polarities on I and Q and on both output samples, constant full scale, a sweep across the saturation bounds, 30,000 random cycles with reset and valid toggled
   * - hfe_image_canceller
     - not finished: eqy proved 159 of 165 partitions at CANCEL_TAPS = 1, and the four sums and the lag-0 correlation stayed open
     - pass at CANCEL_TAPS = 1, 2 and 3, 116,813 cycles each: full-scale samples, a tone with adaptation on, taps loaded near sqrt(2) and driven onto all four saturation bounds, 30,000 random cycles with valid, run, reset, scan_en and the step toggled
   * - hfe_freq_detector
     - not finished: eqy proved 57 partitions (the valid chain, the average, the exponent and reciprocal, and every stage from the sums on), and the 7 arithmetic partitions stayed open
     - pass, 1,117,724 cycles: every input word of both polarizations, full-scale words, a decay of the average followed by full-scale bursts onto the output bounds, 40,000 random cycles with valid and reset toggled

The decimator is therefore proved equal to its 1.0 module, while the canceller and the detector rest on simulation for their arithmetic. The decimator's proof holds from any state in which the paired registers agree and the second-stage sums match, such as the state after reset or after one cycle of common history, not from an arbitrary power-up state. A further attempt on the other two with the same cut and ``&cec`` proved the detector's ``square_q`` (16 s) and ``fourth_q`` (588 s) stages, and left ``square_i``, ``fourth_i`` and the cross sum undecided at 900 s each. The canceller's carry-save sum of 19 rows against a plain sum was undecided after 600 s, and its trees, written in functions, have no named levels at which to split the check.

``make equiv`` runs the three simulations. CI runs them and the decimator's proof, together with a copy of each module that carries one planted error (a changed constant or an inverted row bit), which must fail: the decimator's copy fails both its simulation and 8 of its 73 checks. ``make equiv-proof`` runs the three equivalence runs, each check or partition bounded in time. A check that does not finish fails the run, so the target fails on the canceller and the detector.

With the loop locked on a tone, the blind update brings the canceller taps to about 0.93 of full scale and no further, because the rounding of the output leaves a dead zone. The simulation therefore loads taps near sqrt(2) into both modules to reach the saturation bounds.

Release 1.2: the tap registers
------------------------------

Release 1.2 adds CANCEL_TAP_X and CANCEL_TAP_Y (see the interface chapter). The bench reads them as follows.

- The model gives tap 0 of each canceller at every core cycle (``tap_words()``, traces ``tap_x`` and ``tap_y``), in the register format.
- ``tests/gen_cases.py`` writes the ``taps_*`` vectors: 3,200 words of a clean tone with the loop and the canceller on (CANCEL_STEP 1), turned by a phase step halfway, with the expected outputs, FREQ_CORR and both taps for every word. The script stops if tap 0 changes in fewer than a quarter of the cycles.
- The tap checks run at the start of the directed run (``+test=directed``) and the freeze checks at its end, so that sign-off's limit of 12 runs holds. Runs of their own (``+test=cancel_taps`` and ``+test=freeze``) stay in the bench for debugging and are not in the design's list.
- The freeze checks take their expectation from the STEP rule of the specification, since the model holds its registers constant for a run. With the update gated by the STEP of cycle t (release 1.1's RTL), the directed run fails at its first round whose updates fall on clk_cfg edges, where tap 0 of X moves from (0, 1) to (-10, 12), and the rst_cfg_n rounds alone fail the same way.

.. list-table::
   :header-rows: 1

   * - Case
     - What the directed run checks
   * - Frozen at reset
     - Both registers read 0, four times each, with CANCEL_STEP 0 while data flows.
   * - Adapting, at the stated edge
     - Two passes of the tap stream, the second with the core reset released one core cycle later, so that reads meet both phases of clk_cfg against clk_core. Each read is compared with the model's tap at the core edge that loads the read data, three core cycles before RVALID rises. The run fails unless at least 40 reads differ from the model's tap one core cycle earlier and 40 from the one after, so that a read sampled one edge off would fail.
   * - Against FREQ_CORR
     - In the second pass, FREQ_CORR reads are compared with the model's c five core cycles before RVALID rises, two core edges earlier than a tap read.
   * - Mid-traffic
     - The second pass mixes tap reads with STATUS, LOOP_GAIN and FREQ_CORR reads, writes of all ones and of 0 to the tap registers, and a SNAP_ADDR write that meets a tap read; some reads hold RREADY low for 0 to 2 cycles.
   * - Frozen by firmware
     - CANCEL_STEP 0 in mid-stream: the frozen pair must be a pair of the model's taps near the write, the model's own X tap must move on after it, and 48 reads over 720 core cycles must return the frozen pair.
   * - Writes
     - Writes of the complement, and a one-byte write, answer OKAY and change neither tap nor any other register.
   * - Reset of clk_core alone
     - Reads of both registers are answered SLVERR with data 0, and writes OKAY, while STATUS shows the core reset.
   * - First clk_cfg cycle after it
     - A read issued at the first clk_cfg edge after the reset ends is answered OKAY with 0, once for each register, and both still read 0 two hundred core cycles later with CANCEL_STEP 0.
   * - Freeze by a CANCEL_STEP write
     - At the end of the run, after a reset of every domain, QPSK at +3 dB with an image of 0.3 + 0.2j in X, the loop off and CANCEL_STEP 24. Sixteen rounds each restart the FIFO with an rst_adc_n pulse of 8 to 20 cycles, read both taps 30 to 60 core cycles after bb_valid returns, write CANCEL_STEP 0, and read again 10 and 74 core cycles later. At STEP 24 an update moves each part of tap 0 by 0 or +1, so each part may rise by at most 1 between the first two reads, and the last two must be equal. The bench names each round's update parity against clk_cfg from the core cycle in which bb_valid rises, and fails unless both parities occur (9 and 7 rounds of the 16).
   * - Freeze by rst_cfg_n
     - The same rounds with an rst_cfg_n pulse of 8 to 20 cycles in place of the write, so that STEP and RUN fall in one core cycle. CONTROL and CANCEL_STEP must read 0 afterwards, and the taps must hold as above. Both parities must occur.

The saturation bound of the taps is not reached: with the loop locked on a tone, the blind update brings the taps to about 0.93 of full scale (see above), and no stimulus at the ports drives them further. The bound is therefore not read through the registers in any run, and this stays a weakness of the 1.2 bench. The canceller's module simulation reaches the bounds by loading taps near sqrt(2), but it does not read the registers.

The bench runs these checks on the final netlist of release 1.2 too (sign-off's gatesim, ``final``, from three random starts and from all ones, run 031).

Checks of the routed design
---------------------------

Sign-off judges function, timing, layout and the decks. The targets that it does not measure are checked by the project's own scripts, which ``make own-checks`` (``scripts/own_checks.sh``) runs on ``6_final.odb`` with the flow's ``6_final.spef``. Each prints its progress and a table, and ends with ``PASS name`` or ``FAIL name: reason``. A script that cannot read its input, find a figure or finish in time fails.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Fails when
   * - ``scripts/clock_report.sh``
     - clock insertion from the port and skew over every sink of clk_adc, clk_core and clk_cfg (flops, latches and SRAM clock pins), the SRAM pins' offset from the mean register arrival, and clk_cfg against clk_core, at SS, TT and FF, one corner a session
     - skew over 80 ps, insertion over 350 ps, an SRAM pin outside 0 to 30 ps early, a mean clk_cfg register arrival more than 30 ps from clk_core's, or a register or SRAM without a functional clock
   * - ``scripts/hold_tt.sh``
     - hold at TT in func and shift mode
     - any hold slack below 0
   * - ``scripts/measure.sh hold_buffers``
     - the count and area of the cells added for hold (``hold<N>`` and HB delay cells) against the standard-cell area
     - 8% or more, or no hold cell found
   * - ``scripts/measure.sh vt_mix``
     - standard cells by threshold voltage
     - SLVT above 25% of the cells
   * - ``scripts/measure.sh utilization``
     - die, core, cell and macro area, and utilization
     - utilization above 70% or an unplaced instance
   * - ``scripts/scan_shift.sh``
     - a shift of a pseudo-random pattern through every chain of the netlist written from the database, in Icarus, from an unknown start
     - a chain that does not run from its ``scan_in`` to its ``scan_out`` through scan flops, lockup latches and buffers, or any unknown or wrong bit at ``scan_out`` after the flush
   * - ``scripts/reset_xcheck.sh``
     - the four-state reset check of the RTL
     - a control output or an access-wait flag of the register file unknown after reset

A clock gate's own clock pin is a node of its tree ahead of its registers, so the clock script counts it but leaves it out of skew and insertion. Arrivals are taken midway between the early and late derates, as the port budgets are.

Each script is seen to fail on a bad input. ``tests/measure_scripts_test.sh`` runs the measurement scripts on copies of a placed database with 10,000 added hold buffers, every RVT cell swapped to SLVT, one cell unplaced, an SRAM clock pin cut, the clk_cfg tree delayed by eight buffers at its root, and all hold buffers removed, and checks that each fails for its own reason. ``tests/scan_shift_test.sh`` runs the scan shift on a missing database, on a netlist with the scan inputs of two flops swapped, and on one with a scan enable tied low, and checks that each fails. Note that the scan shift cannot see two neighbours of one chain swapped, because the chain keeps its length and inversion count.
