Timing constraints
==================

``hfe`` is timed in two modes, functional operation (``constraints/func.sdc``) and scan shift (``constraints/shift.sdc``). Both SDC files are in ps and fF, the units of the ASAP7 Liberty. Every functional clock passes a clock multiplexer (hfe_clock_mux) that selects clk_scan when scan_mode is 1, so each mode fixes scan_mode and scan_en by case analysis and defines only the clocks that reach the registers in that mode. The flow reads func.sdc for synthesis, placement and repair, and reads it again after the clock tree with ``::clock_tree_built`` set to 1, so that the port budgets count from the built tree.

Clocks
------

All clocks are defined on their ports. clk_cfg is clk_core divided by 2 outside the block with rising edges aligned, so paths between the two are timed as synchronous and carry no exception. clk_adc is asynchronous to every other clock, and every path between clk_adc and the other domains carries an exception (see Exceptions).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - clk_core
     - func
     - 941
     - 30
     - 10
   * - clk_adc
     - func
     - 941
     - 30
     - 10
   * - clk_cfg
     - func
     - 1882
     - 50
     - 10
   * - clk_scan
     - shift
     - 10000
     - 300
     - 10

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - scan_mode
     - scan_en
     - Clocks at the registers
   * - func
     - constraints/func.sdc
     - 0
     - 0
     - clk_adc, clk_core, clk_cfg
   * - shift
     - constraints/shift.sdc
     - 1
     - 1
     - clk_scan on all three trees

In func, scan_mode = 0 selects the functional clock at each multiplexer and releases the internal resets, and scan_en = 0 keeps every scan flop on its data input and leaves the clock gates to their functional enables. In shift, scan_mode = 1 puts clk_scan on all three trees and holds the internal resets inactive, and scan_en = 1 selects the scan inputs and opens the clock gates. clk_scan is not defined in func, and the functional clocks are not defined in shift, where their ports are timed as plain inputs.

Derates, drivers and loads
--------------------------

Both SDC files apply the same settings:

- 5% early and late derate on every cell and net delay
- 10% early and late derate on the cell delays of fakeram7_256x32 and fakeram_256x64, because the macros have only a typical Liberty view
- BUFx4_ASAP7_75t_L as the driving cell of every input, clocks included
- 5 fF on every output

Port budgets
------------

The outside delays are those of the specification's locked limits. A budget counted from the mean arrival uses ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which gives ``-clock CLOCK`` before the clock tree and adds the register nearest the mean clock arrival as ``-reference_pin`` once the tree is built. The ADC bus is source synchronous with clk_adc, so its budget counts from the clock pin.

The inside budget is the clock period less the outside maximum and the setup uncertainty. For inputs it is the time from the pin to the capturing register, and for outputs the time from the launching register's clock to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Counted from
     - Outside delay min / max (ps)
     - Inside budget (ps)
   * - adc_x_data, adc_y_data
     - func
     - clk_adc
     - clock pin
     - 60 / 380
     - 531
   * - bb_x_data, bb_y_data, bb_valid
     - func
     - clk_core
     - mean arrival
     - -30 / 425
     - 486
   * - s_axi_* inputs and outputs
     - func
     - clk_cfg
     - mean arrival
     - 0 / 940
     - 892
   * - scan_in, scan_out
     - func
     - clk_core
     - mean arrival
     - 0 / 470
     - 441
   * - every port but clk_scan
     - shift
     - clk_scan
     - mean arrival
     - 0 / 5000
     - 4700

Note that the ADC budget counts from the clock pin, so the insertion delay of the clk_adc tree works against hold at the capture registers. The path from each ADC pin to its capture register must be at least the insertion delay less 50 ps (the 60 ps minimum less the 10 ps hold uncertainty), so a long tree needs delay on these inputs. The baseband outputs must not change earlier than 40 ps after the mean clk_core arrival.

The tester holds scan_in steady and ignores scan_out in functional operation, so in func these ports only need a bound. Half a core period each way against clk_core covers a chain that starts or ends in any domain, and a sign-off entry for the scan ports in func records it.

The reset ports rst_adc_n, rst_core_n and rst_cfg_n are asynchronous in func and have no input delay. scan_mode and scan_en are held by case analysis in each mode.

Exceptions
----------

Every path between clk_adc and clk_core or clk_cfg, and every path from a reset port, is bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. The bound is measured without clock latency, so it holds whatever the two trees do. No clock groups and no full false paths are used, because they would remove the bound. The longest bound is 941 ps, the limit for crossings and asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ps)
     - Reason
   * - u_adc_fifo.write_gray (clk_adc)
     - u_adc_fifo.u_write_gray_sync.first_stage (clk_core)
     - 300
     - Gray write pointer. All bits arrive well within one period, so the synchronizer never sees two pointer steps at once, and the crossing takes the two to three cycles on which the FIFO depth rests.
   * - u_adc_fifo.read_gray (clk_core)
     - u_adc_fifo.u_read_gray_sync.first_stage (clk_adc)
     - 300
     - Gray read pointer, for the same reasons.
   * - u_adc_fifo.storage (clk_adc)
     - u_adc_fifo.rd_data (clk_core)
     - 941
     - FIFO words. A word is read only after the synchronized write pointer shows it written, at least two core periods after its write edge.
   * - u_adc_fifo.clear_request (clk_core)
     - u_adc_fifo.u_clear_sync.first_stage (clk_adc)
     - 300
     - Clear request of the FIFO restart. It rises one clk_core cycle before the read pointer clears, and the bound keeps the write side from seeing the pointer jump first.
   * - u_adc_fifo.clear_ack (clk_adc)
     - u_adc_fifo.u_ack_sync.first_stage (clk_core)
     - 300
     - Acknowledge of the FIFO restart, a level that follows the synchronized request, bounded like the request.
   * - u_adc_fifo.restart_needed (clk_adc)
     - u_adc_fifo.u_restart_sync.first_stage (clk_core)
     - 300
     - Restart level from a clk_adc reset or an overflow. It rises one clk_adc cycle before the write pointer clears, and the bound keeps the read side from seeing the pointer jump first.
   * - u_adc_fifo.overflow_toggle (clk_adc)
     - u_regs.u_overflow_sync.first_stage (clk_cfg)
     - 941
     - Overflow toggle into the register file's synchronizer.
   * - rst_adc_n
     - u_adc_reset_sync.first_stage (clk_adc)
     - 941
     - Reset asserted asynchronously at the port and sampled by a two-flop synchronizer.
   * - rst_core_n
     - u_core_reset_sync.first_stage (clk_core)
     - 941
     - As for rst_adc_n.
   * - rst_cfg_n
     - u_cfg_reset_sync.first_stage (clk_cfg)
     - 941
     - As for rst_adc_n.

The case analysis on scan_mode and scan_en in each mode is the only other exception. The SDC files hold no multicycle path, clock group or disabled arc.

Register names
--------------

The exceptions name registers as they appear in the flat netlist from synthesis, where each flop is named after the register bit it drives with a suffix for its type (``u_adc_fifo.write_gray[3]$_DFF_P_``). The SDC therefore matches a vector as ``NAME[*`` and a single bit as ``NAME$*``. Sign-off reads the layout flat, so the SDC never names a module's pins. If you rename or restructure one of these registers in the RTL, update the SDC and the crossing entries of ``signoff/hfe.toml`` with it. A name that matches nothing fails sign-off.

Checking the constraints
------------------------

You can check both SDC files on a synthesized netlist before the layout exists:

.. code-block:: sh

   signoff run signoff/hfe.toml --early build/flow/results/asap7/hfe/base/1_2_yosys.v

The sdc, constrained and exceptions checks must pass in both modes, and the best verdict of such a run is SIGNOFF PARTIAL. The early run does not judge the scan ports while the chains are unstitched. The crossings check (``--only crossings``) needs a database and finds exactly the crossings of the table above in func. It does not search shift, where the registers only shift their chains.
