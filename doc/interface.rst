sanderling-hfe interface
========================

This document gives what is seen at the ports and registers of ``hfe``, fully enough to verify the block from. The arithmetic behind the baseband samples is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - clk_adc
     - in
     -
     - 1.0625 GHz, forwarded by the converter's deserializer with the data
   * - clk_core
     - in
     -
     - 1.0625 GHz from the modem PLL
   * - clk_cfg
     - in
     -
     - 531.25 MHz, clk_core divided by 2, rising edges aligned with clk_core
   * - clk_scan
     - in
     -
     - 100 MHz tester clock, used in scan shift only
   * - rst_adc_n, rst_core_n, rst_cfg_n
     - in
     - asynchronous
     - active-low resets of the three domains, at least 8 cycles of their clock
   * - adc_x_data[31:0], adc_y_data[31:0]
     - in
     - clk_adc
     - four signed 8-bit samples per polarization per cycle, sample k in bits 8k+7:8k, k = 0 first in time
   * - bb_x_data[39:0], bb_y_data[39:0]
     - out
     - clk_core
     - two complex samples per polarization, sample s in bits 20s+19:20s, I in the low 10 bits and Q in the high 10 bits, s = 0 first in time
   * - bb_valid
     - out
     - clk_core
     - the baseband samples of this cycle are valid
   * - s_axi_*
     - in/out
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - scan_in[7:0], scan_out[7:0]
     - in/out
     - clk_scan
     - scan chain inputs and outputs
   * - scan_en
     - in
     - clk_scan
     - scan shift enable, also the clock gates' test enable
   * - scan_mode
     - in
     - static
     - selects clk_scan on every clock tree and holds the internal resets inactive

The ADC bus has no valid signal: a word arrives in every clk_adc cycle. In functional operation scan_mode and scan_en are held at 0.

Baseband output
---------------

bb_valid is high in every cycle once the block runs. It is low from any reset of clk_adc or clk_core logic until the FIFO has refilled and the pipeline has flushed, while the RUN bit is 0, and after an overflow or underflow of the FIFO until it has restarted. The data outputs carry no meaning while bb_valid is low. At full rate the port delivers 2 complex samples per polarization per cycle, 4 in all.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as 0 and ignore writes. Byte strobes are honoured on the read-write registers. The command registers (TABLE_DATA, SNAP_CONTROL) act on any write, whatever its strobes. A TABLE_DATA write stores all 32 bits whatever its strobes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48464531
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 RUN: bb_valid may rise, the canceller and the loop adapt. bit 1 LOOP_ENABLE: the loop filter drives the NCO; while 0 its integrator is cleared and the correction is 0
   * - 0x008
     - NCO_FREQ
     - RW
     - 0
     - phase step per sample, 2**32 for one cycle per sample
   * - 0x00C
     - LOOP_GAIN
     - RW
     - 0x00001F1F
     - bits 4:0 KP, bits 12:8 KI: right shifts of the proportional and integral gains
   * - 0x010
     - CANCEL_STEP
     - RW
     - 0
     - bits 4:0: right shift of the canceller's step size, 0 freezes the taps
   * - 0x014
     - STATUS
     - RW1C / RO
     - 0
     - bit 0 OVERFLOW and bit 1 UNDERFLOW: sticky FIFO faults, cleared by writing 1. bit 2 SNAP_BUSY and bit 3 SNAP_FULL: as in SNAP_CONTROL. bit 4 CORE_RESET: clk_core logic is in reset
   * - 0x018
     - FREQ_CORR
     - RO
     - 0
     - the loop filter's correction c, sampled when read
   * - 0x020
     - TABLE_LANES
     - RW
     - 0xF
     - bits 3:0: lane mask of table accesses
   * - 0x024
     - TABLE_ADDR
     - RW
     - 0
     - bits 7:0: table entry of the next access; it increments, wrapping from 255 to 0, after each access of TABLE_DATA
   * - 0x028
     - TABLE_DATA
     - RW
     - 
     - a write stores the word (cosine in bits 31:16, sine in bits 15:0) at TABLE_ADDR in every lane of the mask. A read returns the word at TABLE_ADDR of the lowest lane in the mask
   * - 0x030
     - SNAP_CONTROL
     - RW
     - 0
     - a write with bit 0 set starts a capture. Reads give bit 0 BUSY (capture running) and bit 1 FULL (1,024 words captured since the last start)
   * - 0x034
     - SNAP_ADDR
     - RW
     - 0
     - bits 9:0: snapshot word of the next readout
   * - 0x038
     - SNAP_DATA_LO
     - RO
     -
     - reads snapshot word SNAP_ADDR from its bank, returns bits 31:0 and holds bits 63:32
   * - 0x03C
     - SNAP_DATA_HI
     - RO
     -
     - returns the held bits 63:32 and increments SNAP_ADDR, wrapping from 1023 to 0
   * - 0x040
     - CANCEL_TAP_X
     - RO
     - 0
     - release 1.2: tap 0 of the X canceller, real part in bits 31:16 and imaginary part in bits 15:0
   * - 0x044
     - CANCEL_TAP_Y
     - RO
     - 0
     - release 1.2: tap 0 of the Y canceller, as CANCEL_TAP_X

Bits 31:0 of a snapshot word are adc_x_data and bits 63:32 adc_y_data of one clk_adc cycle, as the FIFO delivers them. Words are stored in order of arrival, starting at word 0.

Canceller taps
~~~~~~~~~~~~~~

CANCEL_TAP_X and CANCEL_TAP_Y exist from release 1.2 on. In release 1.1 both offsets are unused and answer SLVERR. Each gives tap 0 of its polarization as the canceller multiplies by it: two signed 16-bit parts, which are bits 27:12 of the tap's accumulators. At CANCEL_TAPS of 2 or 3 the registers still give tap 0. The taps reset to 0 with clk_core logic, and while CANCEL_STEP is 0 they hold their values.

No register holds a copy of the tap. The canceller's tap flops feed the read multiplexer, and the tap is sampled at the clk_cfg edge that loads the read data, which is the edge at the end of the first clk_cfg cycle after H (see Timing of host accesses) and the same edge for all 32 bits. FREQ_CORR is read from a copy that clk_cfg logic takes at the clk_cfg edge before, so a read of FREQ_CORR shows the loop one clk_cfg cycle (two core cycles) older than a tap read in the same position. While the canceller adapts, a tap update can fall between the two.

Timing of host accesses
-----------------------

The table below counts from the clk_cfg edge H that completes an access's handshake (for a write, the later of AW and W). The core cycles are clk_core cycles, two to a clk_cfg cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Time after H
   * - request in clk_core (cycle u)
     - 4 core cycles
   * - lane address register holds the host address, bank access at its end
     - u+1 (5 core cycles)
   * - table word read out for the host, lane cosine and sine held
     - u+2 (6 core cycles)
   * - BVALID or RVALID for a plain register, a SNAP_CONTROL write without bit 0, SNAP_DATA_HI, or an SLVERR for an unused address, an empty lane mask, a readout while a capture runs or an access that needs clk_core logic while it is in reset
     - 2 clk_cfg cycles
   * - BVALID for a SNAP_CONTROL start, RVALID for SNAP_DATA_LO
     - 5 clk_cfg cycles
   * - BVALID or RVALID for TABLE_DATA
     - 6 clk_cfg cycles

A table access while the datapath runs changes only the baseband samples from the access until 16 core cycles after its response, with CANCEL_STEP at 0 and the loop disabled.

Resets
------

A reset port is sampled by two plain flops in its own domain, so the logic enters reset two to three cycles of its clock after the port falls and leaves it two to three cycles after the port rises. The AXI ready outputs rise in the cycle in which clk_cfg logic leaves reset. A master that drives AWVALID, WVALID or ARVALID in the first clk_cfg cycle after rst_cfg_n rises has its access accepted when the ready outputs rise, as AXI allows. STATUS.CORE_RESET shows when clk_core logic is in reset as seen from clk_cfg.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - any mapped register, normal case
     - OKAY
   * - a write of 1 to a STATUS fault bit in the cycle in which a new fault of that kind arrives
     - OKAY, and the bit stays set
   * - an address that no register uses
     - SLVERR, read data 0, no effect
   * - a write to ID, FREQ_CORR, SNAP_DATA_LO, SNAP_DATA_HI, CANCEL_TAP_X or CANCEL_TAP_Y
     - OKAY, ignored
   * - TABLE_DATA with an empty lane mask
     - SLVERR, no access, TABLE_ADDR unchanged
   * - TABLE_DATA, a SNAP_CONTROL write or a SNAP_DATA_LO read while clk_core logic is in reset
     - SLVERR, no effect
   * - a read of CANCEL_TAP_X or CANCEL_TAP_Y while clk_core logic is in reset
     - SLVERR, read data 0
   * - SNAP_DATA_LO while a capture runs
     - SLVERR, read data 0, SNAP_ADDR unchanged
   * - TABLE_DATA, a SNAP_CONTROL write or a SNAP_DATA_LO read that is waiting for the core when clk_core logic enters reset
     - SLVERR. The access may or may not have taken effect, and TABLE_ADDR and SNAP_ADDR do not change

Ordering
--------

The slave serves one access at a time. AW and W are accepted independently, in either order or together, and the write is performed once both are held. If a read address and a complete write are both waiting in the same cycle, the write is served first. A read is served while a write waits for its other half (an AW without its W, or a W without its AW). The next AW, W or AR is accepted only after the previous response has been accepted by the master (BVALID with BREADY, or RVALID with RREADY). An AR may be accepted in the same edge as the last half of a write. The write is still served first.

Reads and writes of one register therefore never overlap. A read of a plain read-write register that is served after a write to it returns the written value. This does not hold for TABLE_DATA (the address increments), STATUS (its bits clear on a write of 1) or SNAP_CONTROL (a write is a command). A read of TABLE_DATA or SNAP_DATA_LO waits for the core and takes more cycles than a read of a plain register.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a table write or readback while the datapath runs
     - the access takes the table port of every lane in the mask for one core cycle, a readback too, and each of those lanes repeats its previous cosine and sine in the cycle whose read belongs to the host. With CANCEL_STEP at 0 and the loop disabled, only the baseband samples in the window given under Timing of host accesses change. With adaptation or the loop on, the disturbance also reaches the taps or the loop and every later sample can differ
   * - back-to-back table accesses
     - each access is performed exactly once, in order, whatever its distance to the previous one
   * - a snapshot start while a capture runs
     - the capture restarts at word 0
   * - a snapshot readout while a capture runs
     - SLVERR, as above
   * - a snapshot start while a readout waits for its word
     - cannot happen, since the slave serves one access at a time
   * - an access while clk_cfg logic is in reset
     - not accepted: AWREADY, WREADY and ARREADY are low, and BVALID and RVALID are low
   * - rst_cfg_n while an accepted access waits for its response
     - the access is dropped, and no BVALID or RVALID follows for it, even after a later reset of clk_core logic. An access that was waiting for the core may or may not have taken effect
   * - an access in the first clk_cfg cycle after rst_cfg_n's reset ends
     - accepted as soon as the ready outputs rise (see Resets), and served with the registers at their reset values
   * - an access while clk_core logic is in reset
     - plain registers are served. Accesses that need clk_core logic end with SLVERR as above
   * - a tap read while the canceller adapts
     - the read returns the tap at the clk_cfg edge that loads the read data. Both parts come from that one edge
   * - a tap read in the first clk_cfg cycle after rst_core_n's reset ends
     - SLVERR and read data 0 while STATUS.CORE_RESET is still set, otherwise OKAY with the reset value 0
   * - an access in the first cycle after rst_core_n's reset ends
     - served normally. A request that the core cannot take yet waits until it can
   * - rst_adc_n while the datapath runs
     - bb_valid falls. The registers, taps and loop keep their values, and no FIFO fault is flagged
   * - a FIFO restart (a reset of clk_adc logic, an overflow or an underflow) while a snapshot capture runs
     - the capture starts again at word 0, so the stored words always come from one unbroken run of the FIFO
   * - rst_core_n while a capture runs
     - the capture ends, and BUSY and FULL read 0
