Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases through it: ordinary operation, limits and mode changes, and the budgets. A second reading of the plan and the requirements added the cases marked R2, the reading of the plan's area recovery for release 1.1 added the cases marked A, and the reading of its functional ECO for release 1.2 added the cases marked E. Each row gives the failing case, its severity, the fix now in the specification, and the bench run, check or flow run that covers it. Bench runs are named as in the verification chapter.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An 8-entry FIFO started at half full holds 6 words when reading starts, and the writer sees 7 or 8 of 8. One more cycle of pointer delay at an unlucky clk_adc phase overflows it at every start, and bb_valid drops.
     - serious
     - 16 entries, reading starts when the reader sees 6, Gray pointer paths bounded at 0.3 ns, writes never blocked.
     - bench run fifo_start at four clk_adc phases with no fault flag, workload's output_samples_per_cycle of 4
   * - 2
     - With rp = 8 and wp = 13, rst_adc_n clears wp from Gray 1011 to 0000, three bits at once, and the reader reads stale words with bb_valid high. With rst_core_n alone the writer overflows and the reader skips the refill.
     - serious
     - The FIFO is one reset unit. The read side owns a clear request and acknowledge handshake, both pointers clear together, and bb_valid stays low until the refill and the pipeline flush end.
     - bench runs reset_adc and reset_core in mid-traffic with every valid word checked, the crossings check of sign-off
   * - 3
     - The kit's scan flops have no reset pin. A register file behind a clock gate that opens only on an AXI write keeps unknown values after reset, and an unknown NCO_FREQ corrupts every table word through the kit model.
     - serious
     - Every clock gate wrapper opens while its domain's synchronized reset is asserted. The specification gives a minimum reset length of 8 cycles.
     - four-state reset simulation (no AXI traffic during reset), bench run reset_cfg with a read of NCO_FREQ in the first cycle after the reset
   * - 4
     - The raw detector output Im(z[t] conj(z[t-1])) with z = y^4 grows with the eighth power of the level, so a loop tuned at one level oscillates 1 dB above it.
     - serious
     - The detector scales its output by the inverse of a slowly averaged power, held as an exponent and a 3-bit mantissa. The normalization takes two cycles, and the loop latency is 21 of 22.
     - model loop study at -6, -3, 0, +1, +3 dB and one polarization, bench run stepped_if at two input levels
   * - 5
     - Reserved M7 tracks drawn as obstructions in the abstract tell the top's router they are taken, and M8 via stacks with M7 pads land in the bands when the straps do not follow the band period.
     - serious
     - The bands are routing blockages inside the block, created before the grid. Via stacks through M7 stand only between bands, with the strap pitch a multiple of the band period. The abstract obstructs M7 only where the block uses it.
     - CI floorplan check (zero M7 wires, special wires or vias in a band), ``scripts/check_abstract.py`` on the abstract of ``make views`` (no M7 shape in a band; it found the band blockages written as obstructions, which the views session now leaves out, and passed in runs 014 and 022), sign-off's ir check fed at the bump points
   * - 6
     - Registers built to 60 ps of skew and an SRAM clock pin 40 ps early span 100 ps against the 80 ps limit.
     - serious
     - Skew is measured over every sink, SRAM pins included. Registers target 40 ps and SRAM pins 0 to 30 ps early.
     - ``scripts/clock_report.sh`` at SS, TT and FF, run on the tree (runs 008 and 009) and on the routed design by ``make own-checks`` (run 014: 40.6 ps of skew, SRAM pins up to 8.5 ps late; run 022: 38.6 ps of skew, every SRAM pin 7.5 to 18.3 ps early at SS, TT and FF), the clock tree stage's SRAM buffer tuning at both corners (runs 021 and 022), and the SRAM clock buffer sizing of the ECO stage (run 013)
   * - 7
     - Tap, endcap and repair cells count as instances after placement and would pick CANCEL_TAPS = 1, cutting the canceller for cells that carry no logic.
     - serious
     - CANCEL_TAPS is chosen from the logic cells of the first synthesis, compared with 50,000. The placed count without physical-only cells is reported beside it.
     - first synthesis report, logic cells per unit
   * - 8
     - The latency budget ends at the cosine and sine register, but a port measurement also counts the mixer's stages, and a small outer tap can round the first change away.
     - minor
     - loop_latency_cycles is t2 - t1 - M at the ports, with M = 2 and a step and gain that survive the 10-bit rounding. The model's stage count gives the same figure.
     - bench run stepped_if, FIGURE loop_latency_cycles checked against the model
   * - 9
     - The snapshot pairs take 48.4 um from the west edge, and the two table pairs with channels need 63.4 um more, reaching where the cfg bridge was drawn.
     - minor
     - The table band runs from about x = 55 to 120 um with the NCO east of it and the fold registers at mid-height in the channels.
     - CI floorplan check on macro boxes and channels, read data wire length to each polarization in the floorplan report
   * - 10
     - The kit's SRAM models OR each write into the old word and start unknown, so a second load reads back old OR new.
     - minor
     - The wrappers' macros use project models with plain writes, named in sign-off's macro entries.
     - bench runs tables (one lane loaded twice) and snapshot (two captures with different data)
   * - 11
     - A strobe held for one clk_cfg cycle is sampled at two clk_core edges, so a table is written twice, and back-to-back accesses merge into one.
     - minor
     - Each access toggles a request bit, and the bridge turns each toggle into one clk_core request.
     - bench run tables with back-to-back writes while the datapath runs, then a readback of both entries
   * - R2.1
     - After 257 table accesses the request bit is 1. A reset of clk_core alone clears the bridge's copy, and on release the bridge writes entry 255's word into entry 0. A reset of clk_cfg alone also makes a false request. After an even count neither happens, so a plain load passes.
     - serious
     - While either domain is in reset the bridge blocks requests and loads its copy from the current request bit. Requests are enabled only after both resets have ended.
     - bench runs reset_core and reset_cfg after an odd and an even number of table accesses, with a readback of the table
   * - R2.2
     - An ADC reset longer than the averaging time lets the power average decay on an empty FIFO, so the loop restarts with up to 250 times its gain and can settle on a false lock.
     - serious
     - A valid flag travels with the samples. The power average, loop integrator and canceller taps change only on valid samples, and the proportional term is zero otherwise.
     - bench run with an ADC reset of several thousand cycles, after which the loop holds lock
   * - R2.3
     - A paused clk_adc cannot clear its write pointer. After an underflow the read side restarts, sees up to 15 old words and replays them with bb_valid high.
     - serious
     - The read side holds its clear request until the write side acknowledges through a synchronizer, and waits for the acknowledge to fall before it waits for its start level.
     - bench run fifo_fault with clk_adc paused at several write-pointer values, including values above the start level
   * - R2.4
     - A reset of clk_cfg alone returns NCO_FREQ and the gains to their reset values while bb_valid stays high, so the equalizer receives wrongly mixed samples marked valid.
     - serious
     - A clk_cfg reset clears RUN, which lowers bb_valid and freezes the taps and the loop until firmware restores the configuration and sets RUN.
     - bench run reset_cfg

The specification written from the plan changed the architecture in places (a two-cycle normalization, the phase clear while the FIFO is empty, the restart handshake, the RUN rules), so it was reviewed again in the same way. Its findings are marked S.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The specification gave no floorplan, power grid or port timing. With 350 ps of insertion and 5% OCV the baseband output keeps about 119 ps for clock-to-output and the wire to the east pins, the ADC capture registers at the west edge need hold delay against a clock that enters at the south, and a clk_core tree 130 ps later than clk_cfg would need hold padding on about 150 half-rate bits.
     - serious
     - The floorplan and timing plan sections give the outline, the port register placement, latency caps at the port registers and a balance of the clk_cfg tree to the clk_core tree.
     - CI floorplan check, port budget checks of sign-off, ``scripts/clock_report.sh`` on the tree and the routed design (clk_cfg within 30 ps of clk_core at SS, TT and FF), hold repair of the clock tree stage
   * - S2
     - The NCO phase is cleared while the FIFO is empty, so the first three words after a start all meet phase 0, and the first valid outputs use them.
     - minor
     - The stream flag waits for ten valid words instead of eight.
     - every bench run that compares outputs after a FIFO start
   * - S3
     - The lane multiples use the correction one cycle older than the accumulator, so a change D of the correction adds 3D to one phase step. The 3F register follows a new NCO_FREQ one cycle late.
     - minor
     - None. The step is one extra proportional kick, and removing it would add a cycle to the loop. Firmware changes NCO_FREQ while RUN is 0.
     - model and RTL agree bit for bit on the stepped IF run
   * - S4
     - A table access that has reached the core when clk_core logic enters reset had no stated outcome.
     - minor
     - It ends with SLVERR, may or may not have taken effect, and leaves TABLE_ADDR unchanged.
     - bench run reset_core
   * - S5
     - A write of 1 to clear a STATUS fault bit in the cycle in which a new fault arrives had no stated outcome.
     - minor
     - The new fault wins and the bit stays set.
     - not covered by a directed test, because the bench cannot place a fault on a given clk_cfg cycle
   * - S6
     - The order of a read against a half-received write was not stated, and the read-after-write rule was wrong for TABLE_DATA, STATUS and SNAP_CONTROL.
     - minor
     - A read is served while a write waits for its other half. The read-after-write rule is limited to plain read-write registers.
     - bench run axi
   * - S7
     - The delay from a reset port to the logic was not given, so "the first cycle after reset" could not be placed on a cycle.
     - minor
     - The interface document gives two to three cycles of the domain clock, and the ready outputs rise when clk_cfg logic leaves reset.
     - bench runs reset_adc, reset_core and reset_cfg
   * - S8
     - The clk_cfg reset was said to freeze the loop, but LOOP_ENABLE resets to 0 and clears it, and NCO_FREQ returns to 0.
     - minor
     - The reset table states the clear.
     - bench run reset_cfg
   * - S9
     - The disturbance window of a table access while the datapath runs was not tied to a port event, and with the loop on it never ends.
     - minor
     - The window is given from the access's response, for CANCEL_STEP at 0 and the loop disabled.
     - bench run tables
   * - S10
     - The detector output rounds to zero below an ADC amplitude of about 20 LSB, so the loop gain is level-independent only over a limited range.
     - minor
     - None in the arithmetic. The supported input range is stated, and the model shows lock over it.
     - model loop study
   * - S11
     - The order of the write side's restart level and its pointer clear was not stated, and the level paths were not bounded, so a slow level path could let the reader see the pointer jump first.
     - minor
     - Each side raises its level one cycle before its pointer clears, and the level paths are bounded at 0.3 ns.
     - SDC exceptions, crossings check of sign-off, bench run fifo_fault
   * - S12
     - A snapshot capture continued across a FIFO restart and reported FULL for a broken record.
     - minor
     - A FIFO restart during a capture starts it again at word 0.
     - bench run snapshot
   * - A1
     - The bench does not prove the rewritten units equal. A full-scale input whose samples follow the decimator's tap signs sums to 95,888,516 before the shift and wraps a 27-bit tree, and no bench run drives it.
     - serious
     - The decimator's sum stays at 28 bits down to bit 0. Each rewritten module is proved equal to its 1.0 module at its ports, cycle for cycle.
     - the decimator's equivalence proof against 1.0 (``tests/equiv/halfband.sh``, in CI), and its module simulation with that pattern in both polarities (``make equiv``); a copy with a 27-bit sum fails the simulation
   * - A2
     - Narrowing the canceller's tap registers breaks the locked-tone case, where the blind update drives the tap magnitude towards 1.
     - serious
     - The tap accumulators keep 28 bits and sat28. No register is narrowed without a bound in the specification.
     - the canceller's module simulation against 1.0 at CANCEL_TAPS = 1 to 3 with a tone and adaptation on, and with taps driven onto all four saturation bounds (``make equiv``); its equivalence run proves the accumulators' partitions and leaves the four sums and the lag-0 correlation open
   * - A3
     - The resized outline leaves an edge far from a feed column.
     - minor
     - The bump array is centred on the new die, and the floorplan stops if a core edge lies more than 25 um from a feed row or column.
     - static IR on the floorplan's grid (``scripts/measure.sh ir_floorplan``, run 024: 1.14% VDD, 1.69% VSS), sign-off's ir check on the routed block (run 026: 1.06% VDD, 1.34% VSS)
   * - A4
     - The detector's complex squares are two squarers and a third for 2ab, not two.
     - minor
     - The size derivation counts the squarers and products that each square needs. The detector forms 2ab as a direct product, because the third squarer needs an adder ahead of its tree and takes the a**2 and b**2 bits a second time.
     - the size derivation against the first synthesis by unit
   * - E1
     - The ECO copies the cone of one changed register, but rsp_error changes too, because the two new offsets join the mapped set. Every access of the new registers would then answer SLVERR, and equivalence would fail.
     - serious
     - The ECO script compares the 1.1 and patched netlists register by register and copies the cone of every register whose next state changed. It finds rsp_error and all 32 bits of rsp_rdata, and proves the other registers equal.
     - bench runs on the final netlist of release 1.2, which is laid out from its RTL (sign-off's gatesim), and sign-off's equiv and rtl checks. The ECO of runs 028 and 029 found both registers
   * - E2
     - A tap read while clk_core logic is in reset would be answered OKAY with the reset value.
     - serious
     - A tap read is refused with SLVERR and read data 0 while the core is not ready, as TABLE_DATA is.
     - bench runs that read both registers during a reset of clk_core alone and in the first clk_cfg cycle after it
   * - E3
     - The tap is sampled one core edge later than FREQ_CORR, and a bench that reads only frozen or saturated taps never sees it.
     - minor
     - The interface gives the sampling edge, and the model's tap accessor gives the tap at that edge.
     - the bench run that reads both registers while the taps adapt, against the model's tap at the stated edge
   * - E4
     - The Y tap nets run up to 245 um, and a cell goal taken from the synthesized cone leaves out their buffers.
     - minor
     - The ECO's goals come from a trial placement of the cones with their buffers, before any routing run.
     - the goals of the ECO configuration in runs 028 and 029. Release 1.2 is laid out anew, so the flow buffers the tap nets, and sign-off's electrical and slack checks judge them
   * - E5
     - A routing session from the final DEF would not see the reserved M7 bands, because the final stage writes its DEF without obstructions.
     - minor
     - The ECO writes its DEF from the edited database, which keeps the bands as obstructions, and its final step stops if they are missing.
     - the band check of the floorplan script on the ECO's final database (runs 028 and 029). Release 1.2 is laid out anew and keeps the bands through the flow, as the CI floorplan check and the project's abstract check (``scripts/check_abstract.py``) show
