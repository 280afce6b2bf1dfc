# sanderling-hfe

sanderling-hfe is the receive front end of a coherent optical modem. It captures the real IF samples of two polarizations at 4.25 GS/s, mixes them to complex baseband with one parallel NCO and its SRAM tables, decimates by two with half-band filters, removes the image with an adaptive widely linear canceller, and hands two complex 10+10-bit samples per polarization per cycle to the equalizer. A fourth-power frequency detector and a PI loop filter steer the NCO to track IF drift. Firmware reaches the block over AXI4-Lite. The block is built flat on ASAP7 at 1.0625 GHz with four clocks, two modes and eight SRAM macros.

![Placed layout, cells coloured by unit](runs/006-placement.png)

## Status

The design has been taken through placement at full size. It is not signed off: routing, the clock trees, the GDS, the hand-off views and the whole sign-off run are still open, and the RTL is not frozen. The figures below come from commit d1543c4 (RTL and flow) and the runs named in the table, except the bench and mutant figures, which come from the commit that adds this README.

CANCEL_TAPS is 1. The first synthesis of the complete RTL counted 104,172 logic cells at CANCEL_TAPS = 1 and 130,275 at 2 (run 003), against a plan of about 50,000, so 1 is the value that comes nearest. The units other than the cancellers hold about 77,000 logic cells by themselves: the detector and the two half-band decimators are each two to three times their estimates. The current RTL gives 102,207 logic cells and 111,568 placed instances (run 006).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, complex output samples per core cycle | at least 4 | 4.000 | bench run workload |
| Frequency loop latency, core cycles | at most 22 | 21 (model: 21) | bench run stepped_if |
| Setup WNS at SS, func, placed (this stage) | at least -47 ps | -32.8 ps, TNS -286 ps | run 006 |
| Setup and hold, both modes, SS and FF, routed | met | open (clock tree trial only, run 007) | |
| Hold at TT, routed | met | open | |
| Clock skew per domain | at most 80 ps | open | |
| Clock insertion delay | at most 350 ps | open | |
| Hold buffers | under 8% of cell area | open | |
| SLVT cells | at most 25% | open | |
| Static IR drop per rail | at most 3% | open | |
| Outline | 1.6:1 at 52% | 243.648 x 152.550 um die, 52.03% | run 006 |
| Logic cells at first synthesis | about 50,000 (estimate) | 104,172 at CANCEL_TAPS = 1 | run 003 |
| Mutants caught by the bench | 26 of 30 and 14 of 20 | passed with no survivor (one earlier survivor answered with a test of unaligned addresses) | sign-off mutants check |

## Open items

- The routed design, the clock trees, the GDS and the hand-off views do not exist yet, so the whole sign-off run has not been made and every layout, timing and deck check is open. A clock tree trial (run 007) reached -1.6 ps of setup after repair, with hold still -68.6 ps on the ADC capture registers.
- The placer does not keep polarization X in the north half and Y in the south half, as the floorplan plans: the two chains cross (run 006). The macros, pins and bands are as planned.
- 23 endpoints still fail setup after placement, by up to 32.8 ps, in the detector's fourth-power, shift and cross-product stages and in one mixer product (run 006).
- The placement check of CI accepts two kinds of check_setup items by name: the asynchronous reset ports, which the SDC bounds by set_max_delay to their synchronizers, and clk_scan, which case analysis keeps out of func mode. Any other item fails it.
- The FIFO's overflow toggle has no reset, because a write-side reset must not look like a fault. It is unknown in a four-state simulation until the first overflow, and STATUS.OVERFLOW stays 0 there.
- The rule that a new FIFO fault wins over a write of 1 to its STATUS bit in the same cycle is implemented but has no directed test, because the bench cannot place a fault on a given clk_cfg cycle.
- The cell counts of the plan were estimates and are far off: the detector and the decimators hold two to three times the estimated cells. No size parameter value reaches 50,000.

## Using the repository

| What | Command |
|---|---|
| Continuous integration checks (the test command) | `make ci` |
| Sign-off checks of the RTL and bench | `signoff run signoff/hfe.toml --only lock,design,bench --out build/signoff/function` |
| Flow through placement | `make place` |
| Four-state reset check | `make xcheck` |
| Model self-test and test vectors | `python3 model/hfe_model.py --selftest`, `python3 tests/gen_cases.py` |

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds every result and is not part of the repository.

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
