# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Routed layout of run 018, cells coloured by unit](runs/018-rebuild-clock-fixes.png)

## Status

The block is not signed off. The last whole sign-off run (run 018, on the flow inputs of commit 414459a) ended SIGNOFF FAIL with 24 checks passed. Register names now match the RTL and setup is met at every corner, so those pending rows were stale. Open are hold in shift mode (-24.7 ps at FF on 9 ADC FIFO crossings, from -102.1 ps in run 014), 37 slew misses on data nets (up to 348 ps against 320), two SRAM clock pins a few picoseconds outside their window, and the die area: that build's floorplan script sized the core from the new netlist and gave 37,565 um2. The script now holds the outline fixed at RTL freeze, and the netlist has been placed and given its trees on it (commit 0df3c92 and its revert 3844e57) but not yet routed. The ECO stage is split into repair, routing and timing sessions; its repair ran on run 014's database, and its routing has not run through, so the final stage reads the router's database. signoff/pending lists every miss.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 112,334 standard cells after the clock tree stage (run 009).

RTL freeze is declared from this commit, with the outline fixed at a die of 243.648 x 152.550 um (37,168 um2), which gave 52.0% starting utilization. Coverage is 99.5% of lines and 98.7% of branches, and CI holds both at 90%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup, func, routed, SS | met | +9.6 ps | run 018 |
| Setup, func, TT and FF; setup, shift, every corner | met | met | run 018 |
| Hold, func, routed, SS, TT and FF | met | met | run 018 |
| Hold, shift, routed | met | -18.2 ps at SS, -21.9 at TT, -24.7 at FF, on 6 to 9 endpoints | run 018 |
| Slew, capacitance, fanout | met | 37 pins over their slew limit at SS (up to 348 ps), 12 at TT, 16 at FF | run 018 |
| Clock skew per domain, all sinks | at most 80 ps | 51.7 ps (clk_core, SS), 12.3 (clk_adc), 12.2 (clk_cfg) | run 018 |
| Clock insertion delay | at most 350 ps | 298.8 ps (clk_core, SS) | run 018 |
| SRAM clock pins against the register mean | 0 to 30 ps early | 33.9 to 2.3 ps early at SS, 12.8 early to 4.5 late at FF | run 018 |
| clk_cfg balanced to clk_core | plan: within 30 ps | 4.4 ps at SS | run 018 |
| Hold buffers | under 8% of cell area | 3.07% (4,450 cells) | run 018 |
| SLVT cells | at most 25% | 18.6% | run 018 |
| Static IR drop per rail | at most 3% | VDD 1.70%, VSS 1.64%, at 80.9 mW | run 014 |
| Router violations, overflow | none | none | run 014 |
| DRC (80 of 400 windows), LVS, routing (no open, short or rule marker), macros, placement, grid, power, equivalence, gate simulation, size, structure, crossings, clocks, SDC, constrained, exceptions, corners, parasitics, goals | pass | pass | run 014 |
| RTL match | pass | pass | run 018 |
| Scan shift through every chain of the routed netlist | pass | pass (8 chains of 970 or 971 flops, 6 lockup latches) | run 014 |
| Outline | 1.6:1 at 52%, die at most 37,169 um2 | fixed 243.648 x 152.550 um die (52.55% at the floorplan, not yet routed); run 018 was built on 245.376 x 153.090 um (37,565 um2) | run 018 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Coverage of lines and branches | at least 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants check |

## Open items

- Hold in shift mode misses by up to 24.7 ps on 6 to 9 ADC FIFO crossings into clk_core synchronizers (run 018). The tree stage balances clk_adc to clk_core in shift mode, and the rest needs hold repair in shift mode, which only the ECO stage performs. A repair in the tree stage with a probe clock for clk_scan also timed the ADC inputs against a blocked clock and was taken out.
- 37 data pins exceed the 320 ps slew limit at SS once routed (run 018). The tree stage's design repair now keeps 20% in hand, not yet run through routing.
- The die of run 018 is 37,565 um2, over the locked 37,169. The floorplan script now holds the outline fixed at RTL freeze, and that database is placed but not routed.
- The ECO stage's routing has not run through: in one session with the repair's timing data the router reached 34 GB at 20% of its first pass (run 017). It now runs in a session of its own, untried, so the final stage still reads the router's database.
- One SRAM clock pin is 3.9 ps too early at SS and one 4.5 ps late at FF (run 018).
- The placer sets out the two polarization chains by itself, and they cross between decimator and canceller (run 016). The floorplan chapter describes the layout as placed.
- The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them.
- The clock script leaves the clock gates' own clock pins out of skew and insertion, since each is a node of its tree ahead of its registers. With them, clk_core spans 140 ps (run 011).
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The one-tap image canceller improves the image rejection of the model from about -22.6 dB to about -27 dB. A second tap (CANCEL_TAPS = 2) would take the design to 130,275 logic cells.
- The cell counts of the plan were estimates and are far off: the detector and the decimators hold two to three times the estimated cells. No size parameter value reaches 50,000.
- The scan shift simulation cannot see two neighbours of one chain swapped, because the chain keeps its length and inversion count.

## Using the repository

| What | Command |
|---|---|
| Continuous integration checks (the test command) | `make ci` |
| Sign-off checks of the RTL and bench | `signoff run signoff/hfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function` |
| Flow through placement, the clock trees, routing and the GDS | `make place`, `make cts`, `make route`, `make final` |
| Repair of the routed design in both modes, in three sessions, read by the final stage | `make eco` |
| Whole sign-off run and the project's checks of the routed design | `make signoff` |
| Project checks of the routed design alone | `make own-checks` |
| Hand-off views (timing model per corner and mode, abstract, netlist, SPEF, SDC, GDS, model check, manifest) | `make views` |
| Four-state reset check | `make xcheck` |
| Model self-test and test vectors | `python3 model/hfe_model.py --selftest`, `python3 tests/gen_cases.py` |

The project needs these installed tools: the `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds every result and is not part of the repository.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, pipeline, memories, clocks, resets, floorplan and timing plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, responses and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/model.rst](doc/model.rst) | the reference model and the frequency loop study |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and their results |
| [doc/constraints.rst](doc/constraints.rst) | the SDC of both modes and every exception |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macros, pins, M7 bands and power grid |
| [doc/flow.rst](doc/flow.rst) | the implementation flow and its settings |
| [doc/integration.rst](doc/integration.rst) | what the modem top provides and receives |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
