sanderling-hfe specification
============================

sanderling-hfe is the receive front end of a coherent optical modem. It takes the real IF samples of two polarizations from the converter, mixes them to complex baseband with one parallel NCO, decimates by two, removes the image with an adaptive widely linear canceller and hands two complex samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO, so the block tracks IF drift from Doppler and laser wander by itself. Firmware reaches the block over AXI4-Lite to load the NCO tables and to read a raw snapshot of the ADC stream.

The block is one level, ``hfe``, built flat on ASAP7 at 1.0625 GHz (0.941 ns). Ports and registers are specified in the interface document. This document gives the arithmetic, the pipeline, the memories, the clocks and resets, the floorplan and the timing plan.

Units
-----

Samples move west to east in one pipeline on clk_core. Each polarization has its own mixer, decimator and canceller. The NCO, its tables and the frequency loop are shared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ADC capture
     - hfe_adc_fifo
     - clk_adc, clk_core
     - 64 input bits registered at the pins, 16-entry elastic FIFO into clk_core
   * - NCO
     - hfe_nco
     - clk_core
     - 32-bit phase, four lane phases, table banks, quadrant fold
   * - Mixer (one per polarization)
     - hfe_mixer
     - clk_core
     - four lanes, x cos and -x sin, rounded to 12 bits
   * - Half-band decimator (one per polarization)
     - hfe_halfband
     - clk_core
     - 23 taps, polyphase, symmetric pre-adders, 4 complex samples in and 2 out per cycle
   * - Image canceller (one per polarization)
     - hfe_image_canceller
     - clk_core
     - y = x + sum of g_k conj(x[n-k]) over CANCEL_TAPS taps, blind update, 10+10-bit output
   * - Frequency detector
     - hfe_freq_detector
     - clk_core
     - fourth power, cross product, sum of both polarizations, normalization by averaged power
   * - Loop filter
     - hfe_loop_filter
     - clk_core
     - PI with shift gains, saturating integrator, 32-bit frequency correction
   * - Snapshot
     - hfe_snapshot
     - clk_core
     - capture of 1,024 words of 64 ADC bits, readout for firmware
   * - Host interface
     - hfe_axi_slave, hfe_regs, hfe_cfg_bridge
     - clk_cfg, clk_core
     - AXI4-Lite slave, register file, half-rate transfers into clk_core

The clock multiplexers (hfe_clock_mux), clock gates (hfe_clock_gate), reset synchronizers (hfe_reset_sync), bit synchronizers (hfe_sync) and the two memory types (hfe_table_ram, hfe_snapshot_ram) sit behind wrappers.

The size parameter is CANCEL_TAPS, the number of canceller taps per polarization, from 1 to 3. Throughput does not depend on it.

Arithmetic
----------

The model in ``model/hfe_model.py`` is the reference for every width, rounding and latency below, and the RTL matches it bit for bit. All values are two's complement. In the formulas, ``>>`` is an arithmetic shift right (rounding toward minus infinity), ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` (round half up) and ``satN(v)`` clamps v to the N-bit signed range. Time t counts clk_core cycles, and a value written ``r[t]`` is held by a register during cycle t.

Input words
~~~~~~~~~~~

The FIFO delivers one 64-bit word ``w[t]`` per cycle with a flag ``v[t]``. The word is zero while ``v`` is low. Bits 31:0 hold polarization X and bits 63:32 polarization Y. Sample k of a polarization (k = 0 first in time) is the signed byte at bits 8k+7:8k of its half, so sample number 4t+k comes from ``w[t]``.

The stream flag ``s[t]`` is high when ``v`` has been high in cycles t-9 to t. It travels with the data through every stage, so that no sample marked valid depends on a missing input. The decimator and canceller histories span at most 7 cycles, and the NCO phase reaches its regular step two words after the FIFO starts, which is why the flag waits for ten words.

NCO
~~~

F is the NCO_FREQ register as copied into clk_core, and c is the loop filter's output register. Then:

- phase accumulator: ``phi[t+1] = phi[t] + 4 F + 4 c[t]`` (mod 2**32) when ``v[t]`` is high, and 0 otherwise. The add has three inputs and closes in one cycle. Clearing the phase while the FIFO delivers no word makes every valid output a function of the words since the FIFO last started;
- lane multiples: ``m0 = 0``, ``m1[t+1] = F + c[t]``, ``m2[t+1] = 2 F + 2 c[t]``, ``m3[t+1] = 3 F + 3 c[t]`` (mod 2**32), where 3F comes from a register that follows F;
- lane phases: ``p_k[t+1] = phi[t] + m_k[t]`` for lanes k = 0 to 3. Bits 29:22 of ``p_k`` address table bank k, and bits 31:30 give the quadrant.

The table bank registers the address at the end of cycle t+1 and presents the word in cycle t+2, and the quadrant is delayed to match. Each word holds cosine (bits 31:16) and sine (bits 15:0) as signed 16-bit values of one point of the first quadrant. Firmware loads entry a with ``round(32767 cos(2 pi a / 1024))`` and ``round(32767 sin(2 pi a / 1024))``. The fold gives the lane's cosine and sine register in cycle t+3:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cos
     - sin
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

The lane multiples use the correction one cycle older than the accumulator does. A change D of the correction therefore adds 3D to the phase step between the last lane of one cycle and the first lane of the next, once. This acts as a small extra proportional kick and is accepted, because feeding the accumulator from the lane multiple would add a cycle to the loop. For the same reason the 3F register follows a new NCO_FREQ one cycle late, so firmware changes NCO_FREQ while RUN is 0.

Negation is the 16-bit two's complement. When the host takes a lane's port, the word read in that cycle belongs to the host, and the lane's cosine and sine register keeps its previous value for that one cycle.

Mixer
~~~~~

Each lane multiplies its sample by the lane's cosine and sine. The mixer registers the input word once (``xr[t+1] = w[t]``), forms the products against the cosine and sine registers of the same cycle (``P[t+2] = xr[t+1] cs[t+1]``), and rounds in the next stage:

- ``I = sat12(rnd(x cos, 11))``
- ``Q = sat12(rnd(-(x sin), 11))``

The mixer depth M, from the cosine and sine register to the mixer output register, is 2 cycles.

Half-band decimator
~~~~~~~~~~~~~~~~~~~

The input is the complex stream u[n] of 12-bit samples, four per cycle, and the output is ``y[m] = sat12(rnd(sum over i of h[i] u[2m+1-i], 15))`` for i = 0 to 22, separately for I and Q. Output samples 2t and 2t+1 are formed from the mixer outputs up to cycle t. The coefficients are symmetric (``h[i] = h[22-i]``), the even offsets from the centre are zero, and the centre is 16384:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 11
   * - h[i]
     - -35
     - 188
     - -547
     - 1285
     - -2936
     - 10237
     - 16384

They sum to 32768, so the DC gain is 1. The six outer pairs are pre-added (13 bits) before the coefficient products. The pipeline has four stages: pre-add, products, adder tree, rounding and saturation.

Image canceller
~~~~~~~~~~~~~~~

Each tap is a complex value g_k with 16-bit parts scaled by 2**-15, taken from the top 16 bits of a 28-bit accumulator G_k (``g_k = G_k >> 12``). For decimated sample y[m]:

- ``a[m] = (y[m] << 15) + sum over k of g_k conj(y[m-k])``, where ``g conj(y)`` has real part ``gr yi + gi yq`` and imaginary part ``gi yi - gr yq``;
- ``o[m] = sat10(rnd(a[m], 17))`` for the real and imaginary parts.

The pipeline has three stages: products, sum, rounding and saturation. The products of cycle t+1 use the taps held in cycle t. The output register's flag is the input flag, delayed, ANDed with RUN as the register loads.

The taps adapt blind, driving the pseudo-covariance E[o[n] o[n-k]] to zero for lags k = 0 to CANCEL_TAPS-1. A phase bit is cleared while the output flag is low and toggles in every cycle in which it is high. In a cycle t in which the phase bit is high and the output register holds samples o[2t] and o[2t+1]:

- ``e_k = o[2t] o[2t-k]`` (a complex product without conjugate, 21 bits), registered in cycle t+1;
- ``e_k >> STEP``, registered in cycle t+2 with the STEP held in cycle t+1;
- ``G_k = sat28(G_k - (e_k >> STEP))``, held from cycle t+3, for the real and imaginary parts.

The update happens only when the STEP held in cycle t+1 is not zero and the output flags of cycles t and t-1 are both high. This uses one output sample in four. The update loop is a delayed LMS and does not close in one cycle.

Frequency detector
~~~~~~~~~~~~~~~~~~

In each cycle the detector takes sample o[2t] of each polarization:

- square: ``q = sat12(rnd(o^2, 7))`` (complex square, ``(a^2 - b^2) + j 2ab``);
- fourth power: ``z = sat12(rnd(q^2, 8))``;
- cross product: ``d = Im(z[t] conj(z[t-1])) = zq[t] zi[t-1] - zi[t] zq[t-1]``;
- sum of both polarizations: ``D = dX + dY``;
- power: ``pw = |zX|^2 + |zY|^2``.

The raw output D grows with the eighth power of the signal level, so a loop tuned at one level oscillates 1 dB above it. The detector scales D by the inverse of a slowly averaged power, held outside the loop as an exponent and a 3-bit mantissa. The average is ``A = A - (A >> 10) + pw`` (35 bits, unsigned), updated only in cycles whose samples are valid. Its reset value is 2**29, the average at the nominal level. The exponent E is the position of A's leading one, and the mantissa m is the three bits below it. With ``R = [120, 108, 98, 89, 82, 76, 71, 66]`` (about 128 / (1 + (m + 0.5) / 8)):

- product: ``N1 = D R[m]``, with the exponent E registered beside it. The RTL may hold N1 as two partial products whose sum is N1;
- shift: ``n = sat24(N1 >> (E - 19))``, a left shift where E is below 19, using the exponent registered with N1.

Each multiplication has a stage of its own, and the rounding follows in the next stage. With the sample o held in cycle t, the registers hold: the exact squares in t+1, q in t+2, the exact fourth powers in t+3, z in t+4, the exact cross products and the squares of z in t+5, D and pw in t+6, N1 and E in t+7, and n in t+8. A is updated from the pw held in t+6, so it holds the new value in t+7. E and m are registers loaded from A in every cycle, and the product stage uses the m and E held in the same cycle as the D that it multiplies.

n is then about 2**16 times the sine of the phase change of z between cycles, independent of the signal level. A result is valid only when the samples of the current and the previous cycle are valid. The detector's latency is eight cycles.

Loop filter
~~~~~~~~~~~

With KP and KI from the LOOP_GAIN register, and ``u = n << 16``:

- ``P = (u >> KP)`` when the detector output is valid and the loop is enabled, otherwise 0;
- ``I = sat32(I + (u >> KI))`` when the detector output is valid and the loop is enabled. With the loop disabled, I is cleared to 0;
- ``c = sat32(P + I)`` in the next cycle.

Both stages take one cycle, so the loop filter's latency is 2 cycles.

Output
~~~~~~

The canceller output register drives the baseband port. Its flag is the stream flag ANDed with the RUN bit, and it is bb_valid. A low RUN bit therefore also freezes the canceller taps, the power average and the loop.

Pipeline timing
~~~~~~~~~~~~~~~

The table gives the cycle in which each register holds the result that starts from FIFO word w[t]. The baseband port therefore shows, in cycle t+10, the two output samples whose newest input word is w[t].

A register that holds a sum of products (the canceller products and e_k, the detector squares, fourth powers, cross products and squares of z) can keep it in carry-save form, as a sum word and a carry word whose sum is the value. The stage that reads it completes the addition, so no carry chain follows a product tree in the same cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Cycle
   * - FIFO output (w, v, s)
     - t
   * - mixer input (xr)
     - t+1
   * - mixer products (against cs held in t+1)
     - t+2
   * - mixer output
     - t+3
   * - decimator output
     - t+7
   * - canceller output and baseband port
     - t+10
   * - detector output n
     - t+18
   * - loop filter output c
     - t+20
   * - phase phi and lane multiples
     - t+21
   * - lane phases and table addresses
     - t+22
   * - table read data
     - t+23
   * - cosine and sine registers
     - t+24

Frequency loop latency
----------------------

The limit is 22 core cycles from a mixer output register to the cosine and sine register that multiplies a later sample with the corrected phase.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Decimator (pre-add, products, adder tree, round)
     - 4
   * - Canceller (products, sum, round and saturate)
     - 3
   * - Frequency detector (square products, square rounding, fourth-power products, fourth-power rounding, cross products, sum)
     - 6
   * - Detector normalization (product, shift)
     - 2
   * - Loop filter (gain and integrate, sum)
     - 2
   * - Accumulator update
     - 1
   * - Lane phase and table address register
     - 1
   * - Table read
     - 1
   * - Quadrant fold into the cosine and sine register
     - 1
   * - Total
     - 21

The first synthesis missed setup by up to 282 ps in the detector, whose square, fourth-power and cross-product stages each held a multiplication, an addition and a rounding. Each multiplication now has a stage of its own, which costs two cycles, and the return register planned between the loop filter and the NCO was dropped, because the loop filter's output register reaches the accumulator with time to spare. One cycle is left for timing fixes on the return path. The normalization takes two cycles, one more than first planned, because a 25 by 7 bit product and a shift over 35 positions do not fit in one cycle at the slow corner.

The testbench sees only the ports, so the figure is measured there. With the loop on, a tone at the NCO frequency and a large proportional gain, a phase step at the ADC input shows at bb at cycle t1, and the loop's reaction shows at cycle t2. The figure loop_latency_cycles is ``t2 - t1 - M`` with M = 2, and the model's stage count gives the same 21.

Sizes of the arithmetic units
-----------------------------

The decimators, the detector and the cancellers held 83,100 of the 109,887 cells of the release 1.0 netlist (run 022's synthesis, buffers included). Their sizes for release 1.1 are derived here from the arithmetic that each needs. A 3:2 counter (full adder) is counted as 6 logic cells, a half adder as 3, a bit of a carry-propagate adder as 7, a partial-product or radix-4 row bit as 1 to 3 and a register bit as 1. These costs come from small registered test modules synthesized alone with the block's Yosys and ABC settings. They overstate a synthesized tree, because ABC merges counters whose inputs are equal, so the derived figures are upper estimates.

Every partial-product row keeps its own width. The sign bit of a row is inverted, and the constant that this leaves is folded at elaboration into one constant row per tree, together with the rounding half. No row is sign-extended to the tree width.

Decimator
~~~~~~~~~

Each tap is written in canonical signed digits: -35 = -2**5 - 2**2 + 2**0, 188 = 2**8 - 2**6 - 2**2, -547 = -2**9 - 2**5 - 2**2 + 2**0, 1285 = 2**10 + 2**8 + 2**2 + 2**0, -2936 = -2**11 - 2**10 + 2**7 + 2**3 and 10237 = 2**13 + 2**11 - 2**2 + 2**0. One output sum therefore takes 22 rows of the 13-bit pair sums, the centre row and the constant row. The product stage compresses these 24 rows with 3:2 counters into one sum word and one carry word, and the tree stage adds them in one carry-propagate adder.

The sum is bounded by the samples that follow the tap signs: 2047 on the positive taps (39,804 with the centre) and -2048 on the negative ones (-7,036) give 95,888,516 before the rounding half. This lies between 2**26 and 2**27, so the sum is held at 28 bits down to bit 0, and a 27-bit sum would wrap. Bits 5:0 of the carry-save pair never carry into bit 6, so the pair is registered from bit 6 up (21 sum and 22 carry bits), and the shifted sum lies from -2927 to 2926 (13 bits).

.. list-table:: Decimator, one instance
   :header-rows: 1

   * - Element
     - Release 1.0
     - Release 1.1
   * - Product rows per output sum
     - 90 sign-extended rows and 24 adders of up to 28 bits
     - 22 rows of 13 bits, centre and constant
   * - Registers after the product stage, per output sum
     - 6 products and the centre term, 140 bits
     - one carry-save pair, 43 bits
   * - Tree stage
     - 7-row 3:2 tree and a 28-bit adder
     - one 22-bit adder
   * - Derived logic cells (flops)
     - 39,900 (1,460)
     - 9,440 (1,020)

Frequency detector
~~~~~~~~~~~~~~~~~~

The real parts a**2 - b**2, i**2 - q**2 and the power |z|**2 come from squarers. An n-bit squarer has n(n+1)/2 partial-product bits, and its rows i and i + n/2 + 1 share a row. The imaginary parts ab and iq and the two cross products stay general products. Forming 2ab as (a + b)**2 - a**2 - b**2 would need a third squarer and an adder ahead of the tree, which the square stage has no time for, and the tree would take the a**2 and b**2 bits a second time (176 bits against 100), so the direct product is kept.

.. list-table:: Detector trees, one polarization
   :header-rows: 1

   * - Tree
     - Rows (1.0)
     - Partial products
     - Full adders
     - Half adders
   * - a**2 - b**2 + 64, two 10-bit squarers
     - 13 (21)
     - 110
     - 78
     - 63
   * - ab + 32, 10 x 10 product
     - 11 (11)
     - 100
     - 67
     - 40
   * - i**2 - q**2 + 128, two 12-bit squarers
     - 15 (25)
     - 156
     - 117
     - 98
   * - iq + 64, 12 x 12 product
     - 13 (13)
     - 144
     - 103
     - 52
   * - cross product, two 12 x 12 products
     - 25 (25)
     - 288
     - 245
     - 98
   * - power, two 12-bit squarers
     - 15 (25)
     - 156
     - 117
     - 100

The trees take 954 partial products per polarization, where release 1.0 compressed 3,000 sign-extended bits, and about 13,300 cells for both polarizations. The rounding adders, the four-word sums, the power average, the leading-one search, the two partial products of N1 and the shift add about 4,150 cells, and the registers 806 flops. The derived total is 18,260 cells. The square pairs are 20 bits wide (21 in 1.0), because a**2 - b**2 + 64 lies from -2**18 + 64 to 2**18 + 64, and the fourth-power real pair 24 bits (25), because i**2 - q**2 + 128 lies from -2**22 + 128 to 2**22 + 128. Every other register keeps its width.

Canceller
~~~~~~~~~

Each 16-bit tap part is recoded once into eight radix-4 digits, which serve both samples of a cycle and both output parts, so each of the four products of a sample is 8 rows of the 12-bit sample instead of 12 rows of the 16-bit tap. The direct sample and the rounding half enter the tree of tap 0, so the sum stage adds only the product words. At lag 0 the correlation is a**2 - b**2 and 2ab, one squarer pair and one product. The tap accumulators keep 28 bits and sat28, because with the loop locked on a tone the blind update drives the tap magnitude towards 1.

.. list-table:: Canceller, one instance at CANCEL_TAPS = 1
   :header-rows: 1

   * - Element
     - Release 1.0
     - Release 1.1
   * - Tap product trees
     - 4 trees of 25 rows of 29 bits
     - 4 trees of 19 rows (8 digit rows each of two products)
   * - Sum stage
     - direct sample, half and two product words
     - one carry-propagate adder per part and sample
   * - Lag-0 correlation
     - four 10 x 10 products
     - two 10-bit squarers and one product
   * - Derived cells of these elements
     - 19,980
     - 10,510

The tap update, the step shift, the accumulators, the output rounding and the registers that do not change add about 1,600 cells, so the derived canceller is 12,100 cells.

Totals
~~~~~~

The first synthesis of the 1.1 RTL (run 024) counts each unit as below, cells with their buffers. The other units have the RTL of 1.0, and their counts move by a few cells with the mapping.

.. list-table::
   :header-rows: 1

   * - Units
     - Release 1.0 synthesized
     - Release 1.1 derived
     - Release 1.1 synthesized
   * - Two decimators
     - 35,494
     - 20,920
     - 14,791
   * - Two cancellers
     - 27,808
     - 24,200
     - 21,872
   * - Frequency detector
     - 19,795
     - 18,260
     - 15,047
   * - Every other unit
     - 26,790
     - 26,790
     - 26,717
   * - Block
     - 109,887
     - 90,170
     - 78,427

The derived block is 18% below release 1.0, and the synth_cells goal in ``signoff/hfe.toml`` is set 10% above it, at 99,187 cells. The synthesized units come in below their derived sizes because the cost of a counter is an upper estimate.

At CANCEL_TAPS = 2 the 1.1 cancellers hold 20,344 and 20,498 logic cells, and the block 94,249 logic cells against 72,855 at CANCEL_TAPS = 1 (run 024). CANCEL_TAPS stays 1, the value nearest the planned size of about 50,000 instances.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Clock
     - Use
   * - 4 table banks, one per lane
     - fakeram7_256x32
     - 8.36 x 42.0
     - clk_core
     - cosine and sine, read every cycle
   * - 4 snapshot banks
     - fakeram_256x64
     - 16.72 x 42.0
     - clk_core
     - 256 words of all 64 ADC bits each, 1,024 in all

Both macros have only a typical Liberty view (0.7 V, 25 C), so the SDC derates them by 10% and every figure that rests on them is an estimate. The kit's simulation models OR each write into the old word and start unknown. Each wrapper's macro therefore has a project model in ``sim/`` with plain writes and otherwise the kit's behaviour, and the bench, gate simulation and sign-off use it.

The table banks are read every cycle. A host write or readback takes one lane's port for one cycle. Firmware loads a table through the indirect registers in the interface document, normally with the datapath stopped.

The snapshot writes the banks in order: word n goes to bank n[9:8] at address n[7:0], so only one bank is enabled at a time. It stores the FIFO's valid output words from the start command until 1,024 are written.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Uncertainty setup / hold (ps)
     - Relation
   * - clk_core
     - 0.941
     - 30 / 10
     - reference
   * - clk_adc
     - 0.941
     - 30 / 10
     - asynchronous to every other clock
   * - clk_cfg
     - 1.882
     - 50 / 10
     - clk_core divided by 2, rising edges aligned, timed as synchronous
   * - clk_scan
     - 10.0
     - 300 / 10
     - scan shift only

clk_cfg and clk_core are timed together with no exception. The register file sits on clk_cfg, and hfe_cfg_bridge registers every value that the core uses once in clk_core, next to the register file, so half-rate paths stay few and short.

clk_adc reaches clk_core only through the FIFO. Its Gray pointers pass two-stage synchronizers, and the data words are read only where the synchronized write pointer shows them written. The Gray pointer paths are bounded at 0.3 ns and the data paths at one core period.

FIFO depth and start level
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pointer takes two to three cycles to cross a synchronizer, one of which may be lost to the unknown clk_adc phase, so the round trip is 4 to 6 words. The read side starts when it sees 6 words. The write pointer it sees is 2 to 3 words old, so 8 to 9 words are held when reading starts. The writer sees a read pointer that is 2 to 3 words old, so it sees at most 12 of 16 entries used, which leaves 4 to 5 entries of margin at any clk_adc phase. Writes are never blocked.

Two orderings keep a restart from showing a false fill level. The write side raises its restart level one clk_adc cycle before its pointer clears, and the read side raises its clear request one clk_core cycle before its own pointer clears. The restart, clear request and acknowledge levels are bounded at 0.3 ns like the Gray pointers, so the level is never seen after the pointer jump.

An overflow (a write while the writer sees 16 words) or an underflow (a read while the reader sees none) toggles a flag bit that reaches the register file through a synchronizer and sets a sticky status bit. The FIFO then restarts as after a reset.

Resets
------

Each domain has its own active-low reset, rst_adc_n, rst_core_n and rst_cfg_n. A reset is asserted asynchronously at the port and synchronized in its domain by two plain flops, so every flop can be a scan flop. The kit's scan flops have no reset pin, so every reset acts on clock edges. Each clock gate opens while its domain's synchronized reset is asserted. A reset must be held for at least 8 cycles of its domain clock. scan_mode holds every internal reset inactive.

A reset of one domain leaves the other domains running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_adc_n
     - The FIFO's write side stops and its pointer clears. The read side sees the reset through a synchronizer and restarts the FIFO, so bb_valid falls and no stale word is read. The canceller taps, power average and loop hold their values while the samples are invalid. bb_valid returns once the FIFO has refilled and the pipeline has flushed, about 40 core cycles after the reset ends.
   * - rst_core_n
     - The core pipeline, NCO phase, taps, loop integrator, power average, snapshot control and the bridge's core side return to their reset values. The FIFO restarts as after rst_adc_n. The register file keeps its contents, and a host access that needs clk_core logic ends with SLVERR while the core is in reset.
   * - rst_cfg_n
     - The register file returns to its reset values. RUN falls, so bb_valid falls and the canceller taps freeze. LOOP_ENABLE falls, so the loop integrator and the correction clear, and NCO_FREQ returns to 0. The block stays in this state until firmware has restored the configuration and set RUN again. The AXI ready outputs are low while clk_cfg logic is in reset. A capture continues, and SNAP_BUSY and SNAP_FULL keep showing it.

The FIFO is one reset unit. Its read side owns the restart. It raises a clear request to the write side, which holds its pointer at zero and answers with an acknowledge. The read side clears its own pointer, waits for the acknowledge to rise and fall through its synchronizer, and only then waits for its start level. A write side with a stopped clock never acknowledges, so a paused clk_adc cannot replay old words.

The bridge turns each toggle of a request bit into one clk_core request. While either domain is in reset, it blocks requests and loads its stored copy from the current request bit, so a reset of either side alone creates no false table access.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
     - SDC
   * - func
     - 0
     - 0
     - clk_adc, clk_core, clk_cfg
     - constraints/func.sdc
   * - shift
     - 1
     - 1
     - clk_scan on all three trees
     - constraints/shift.sdc

Each functional clock passes a clock multiplexer that selects clk_scan when scan_mode is 1. Clock gates with their test enable on scan_en sit on the canceller tap update, the loop integrator, the snapshot capture path and the register file. Every flop is swapped to a scan flop after synthesis, and eight chains, balanced within 10%, are stitched by location. A chain that changes clock domain does so through a lockup latch, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a rectangle of 1.6:1 with its long side east-west, sized for 52% starting utilization of the standard cells (counted with their scan flops) and the eight macros. Samples enter at the ADC pins on the west edge and leave at the baseband pins on the east edge. The host and scan pins are on the north edge, and the clocks and resets at the middle of the south edge. The snapshot banks stand in pairs in the two west corners and the table banks in two mirrored pairs in the middle band, each pair facing a shared channel of at least 15 um. Each polarization's decimator and canceller are fenced into their own half of the core during global placement, X in the north and Y in the south, so that the chains no longer cross (runs 016 and 024). The floorplan chapter gives the figures, the macro origins, the M7 reservation bands and the power grid.

The outline of release 1.1 was derived from the first synthesis of the 1.1 RTL and is now fixed: the die is 219.456 um wide and 137.430 um high (30,160 um2, 1.597:1), with a core of 212.544 x 133.110 um, which gave 52.1% starting utilization for 10,521 um2 of cells with their scan flops. Release 1.0 had a die of 243.648 x 152.550 um. The floorplan check of CI fails on any other die.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The release 1.1 RTL was frozen at commit 39a3c0b, once the locked bench and coverage passed on it and its four surviving mutants were listed in the verification chapter. The release 1.2 RTL is frozen at commit e73d03c. Its coverage over the testbench runs is 100% of lines and 99.6% of branches, its bench catches every mutant of sign-off's mutant check, and CI holds coverage at 90% of each. A later RTL change needs a reason from a report, a review or a failing test, and its run record names that reason.

Release 1.2: canceller taps
---------------------------

Release 1.1 lets firmware freeze the image canceller (CANCEL_STEP = 0) but not read it. The loop's state can be read through FREQ_CORR, while the canceller's tap cannot, so firmware can tell neither a converged canceller from one at its reset value nor report the IQ imbalance that the tap estimates. Release 1.2 adds two read-only registers, CANCEL_TAP_X at 0x040 and CANCEL_TAP_Y at 0x044, each holding tap 0 of its polarization (real part in bits 31:16, imaginary part in bits 15:0, bits 27:12 of the accumulators). The interface document gives their fields, responses and sampling edge.

No flop is added. The tap flops feed the register file's read multiplexer, which feeds the existing read data register. Because clk_cfg is synchronous to clk_core with aligned rising edges, the 32 bits are captured at one clk_cfg edge on a path timed in one core period, and the word is coherent. The tap is taken at the edge that loads the read data, one clk_cfg cycle (two core edges) later than the FREQ_CORR copy of the same read, which the bench measures. The two offsets join the mapped set, so the response's error bit changes with the read data. A tap read while clk_core logic is in reset is refused, as TABLE_DATA is, because the logic behind it is in reset.

Release 1.2 is laid out anew from its RTL, with the outline, pins and macro places of release 1.1. Its RTL also makes the tap update follow the STEP rule of the Image canceller section, so that writing CANCEL_STEP 0 or resetting clk_cfg logic in any cycle leaves the taps where they are.

Timing plan
-----------

Every register that meets a port sits next to its pins. The ADC capture registers are fed straight from the west pins and the canceller output registers drive the east pins, so the 425 ps output budget, counted from the mean register arrival, leaves 486 ps for the clock-to-output delay and the wire after the 30 ps setup uncertainty, and the top clocks the equalizer later by the block's insertion. The ADC window opens 60 ps after the clk_adc pin, so every ADC input path must be longer than the clk_adc insertion at the fast corner minus 50 ps. That hold delay is expected on all 64 inputs and is the first user of the hold-buffer budget.

Clock trees target 40 ps of skew among registers and 300 ps of insertion in each domain, against limits of 80 ps and 350 ps. The SRAM clock pins hang on the register tree, 0 to 30 ps early, so that the domain stays within 70 ps. The clk_cfg tree is balanced to the clk_core tree within 30 ps, because about 150 half-rate bits cross between them without an exception and any difference between the trees becomes hold padding at the fast corner. Hold buffers must stay under 8% of the standard-cell area. The expected users are the ADC inputs, the 464 SRAM inputs (50 ps of hold each), the AXI inputs and the shift paths at the fast corner.

The constraints chapter gives the SDC of both modes, the port budgets and every exception with its reason.

Supported input level
---------------------

The nominal input is a QPSK signal whose canceller output has an amplitude of about 200 LSB. The normalization holds the loop gain within 15% from -6 dB to +3 dB around it, and the model shows lock over that range and with all power in one polarization. Below about 20 LSB of ADC amplitude the fourth power rounds to zero and the detector gives no output.
