Interface
=========

Peregrine-MDA is seen from outside through four bin streams, one AXI4-Lite register port, one interrupt and the scan ports.
Software programs the settings registers, writes START, streams the spectra, waits for DONE, writes RESULT and reads the
results. Numeric formats and the processing itself are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - Core clock, 8.695 ns (115 MHz). Everything but the register port runs on it.
   * - ``axi_clk``
     - in
     - Register clock, 17.39 ns, divided by two from ``clk`` outside the block with rising edges aligned.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through synchronizers. Minimum length 8 ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - Register-domain reset, active low. Minimum length 4 ``axi_clk`` cycles.

The two clocks are synchronous and every path between them is timed. No asynchronous clock exists.

Top level (``mda_top``)
-----------------------

Bin streams
~~~~~~~~~~~

Four AXI4-Stream slave ports without ``tready``, ``s_bin0_*`` to ``s_bin3_*``, one per receiver lane. Stream ``L`` feeds lane ``L``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``s_binL_tvalid``
     - 1
     - A bin is present in this cycle.
   * - ``s_binL_tdata``
     - 32
     - Real part in [15:0], imaginary part in [31:16], two's complement.
   * - ``s_binL_tlast``
     - 1
     - Marks bin N-1, the last bin of a period.

The block never stalls a stream. Bins are taken only while a measurement runs. Before START, after the last period and
while the core is in reset the streams are ignored. After START every lane begins with the first valid bin after
the next ``tlast``. The stream contract (bins of one period on consecutive cycles, ``tlast`` exactly on bin N-1, the four
streams cycle aligned) is checked, and a breach ends the measurement with ERROR (see the specification, "Error detection").
The contract is checked from bin 0 of period 0 on. Before it each lane waits for its own ``tlast``, so lanes that see it in
different cycles are not an error.

Register port
~~~~~~~~~~~~~

AXI4-Lite slave on ``axi_clk``, 32-bit data, 16-bit byte address. The protection signals are not implemented.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
   * - ``s_axi_awaddr``
     - in
     - 16
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
   * - ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2

Address bits [1:0] are ignored. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``), and a read answered with SLVERR
returns 0. A write address and its data may arrive in either order or together. The port holds one write address, one write
data and one read address at a time, and serves one transfer at a time. The readies fall at the first ``axi_clk`` edge
after a transfer becomes complete and stay low until its response has been taken. An address or data taken at that edge is
held and served after it. The order of transfers that meet is given under "Requests that meet".

Interrupt and test
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``irq``
     - out
     - 1
     - Level, high while any enabled bit of IRQ_STATUS is set. Driven by a ``clk`` register, one cycle after the bit.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers. Held low in operation.
   * - ``scan_in``
     - in
     - 21
     - Chain inputs: [4L+3:4L] are lane L's chains, [19:16] the top's ``clk`` chains, [20] the top's ``axi_clk`` chain.
   * - ``scan_out``
     - out
     - 21
     - Chain outputs, numbered as ``scan_in``.

No chain crosses the lane boundary or mixes ``clk`` and ``axi_clk`` registers.

Lane partition (``mda_lane``)
-----------------------------

Every output of the lane is driven straight from a register, and every input except ``s_bin_*`` is captured by a register at the
lane's inner edge. All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset. The lane synchronizes it again.
   * - ``s_bin_tvalid``, ``s_bin_tdata``, ``s_bin_tlast``
     - in
     - 1, 32, 1
     - Bin stream, as at the top.
   * - ``cfg_bins``
     - in
     - 10
     - N, bins per period (8 to 512, even).
   * - ``cfg_periods``
     - in
     - 8
     - P-1, periods per record.
   * - ``cfg_records``
     - in
     - 8
     - R-1, records per measurement.
   * - ``cfg_shift``
     - in
     - 4
     - Averaging shift applied at record end.
   * - ``cfg_phase``
     - in
     - 16
     - Rotation of bin 0, in turns / 65536.
   * - ``cfg_slope``
     - in
     - 16
     - Rotation added per bin, in turns / 65536.
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse. Arms the lane for a measurement and clears ``sts_done`` and ``sts_frame_err``.
   * - ``ctl_abort``
     - in
     - 1
     - One-cycle pulse. Ends an armed or running measurement, or the final readout.
   * - ``ctl_parity``
     - in
     - 1
     - Update-slot parity. Toggles every cycle while the core is out of reset.
   * - ``ref_in_valid``, ``ref_in_data``
     - in
     - 1, 32
     - Reference value of the reference lane, 4 cycles after it left that lane's ``ref_out`` register.
   * - ``ref_out_valid``, ``ref_out_data``
     - out
     - 1, 32
     - This lane's record-end value (real in [15:0], imaginary in [31:16]).
   * - ``upd_valid``
     - out
     - 1
     - A cross-spectrum update is present.
   * - ``upd_first``
     - out
     - 1
     - The update belongs to record 0 and loads the bank word instead of adding.
   * - ``upd_bin``
     - out
     - 9
     - Bin number k of the update.
   * - ``upd_data``
     - out
     - 48
     - Cross product, real part in [23:0], imaginary part in [47:24].
   * - ``asp_rd_en``, ``asp_rd_addr``
     - in
     - 1, 9
     - Autospectrum read request, one per cycle at most. Served only while the lane is idle.
   * - ``asp_rd_data``
     - out
     - 32
     - Autospectrum word. For a request sampled at edge t it holds from edge t+3 until the next read's data arrives.
   * - ``sts_ready``
     - out
     - 1
     - The lane is out of reset, three edges after its ``rst_n`` rises.
   * - ``sts_armed``
     - out
     - 1
     - Armed, waiting for the ``tlast`` that precedes the first period.
   * - ``sts_running``
     - out
     - 1
     - Taking periods.
   * - ``sts_busy``
     - out
     - 1
     - Bins, record-end values or updates are still in the pipeline, or the final readout runs.
   * - ``sts_done``
     - out
     - 1
     - The last update of the final readout has left the port register.
   * - ``sts_frame_err``
     - out
     - 1
     - A framing error stopped the lane.
   * - ``sts_period``
     - out
     - 1
     - One-cycle strobe: bin 0 of a period was taken while running.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The lane's four chains.

The lane registers ``ctl_start`` at its edge and copies ``cfg_*`` at the next edge, so the settings must hold their values
from the cycle of ``ctl_start`` through the cycle after it. The top keeps them stable for the whole measurement.

At the lane's own ports these requests can meet. The top never sends the first two, and it reads the autospectrum only while
no measurement runs.

- ``ctl_start`` and ``ctl_abort`` in one cycle: the abort wins and the lane is left idle.
- ``ctl_start`` while the lane is armed or running: the lane is armed again with cleared counters. Updates already in its
  pipeline still leave.
- ``ctl_abort`` during the final readout: the readout stops and ``sts_done`` does not rise.
- ``asp_rd_en`` while the lane is armed, running or draining: the request is dropped and ``asp_rd_data`` keeps its value.

These outcomes are read from the RTL and were not simulated.

Pin sides are given in the specification ("Floorplan"). The lane's port budgets are derived there as well.

Registers
---------

All registers are 32 bits wide. Reads of unused bits return 0. Bytes whose ``wstrb`` bit is low are not written. An address that
is not listed gives SLVERR for both reads and writes, and so does a write to a read-only register or a window. The
register-domain registers (RW below) are reset by ``axi_rst_n``. The core registers (status, interrupt status, results) are
reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4D44_4131
     - Block identifier.
   * - 0x0004
     - CMD
     - WO
     - --
     - [0] START, [1] RESULT, [2] ABORT. Reads return 0.
   * - 0x0008
     - STATUS
     - RO
     - 0
     - See below.
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ERROR, [2] RESULT_DONE.
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - Enables for the bits of IRQ_STATUS.
   * - 0x0020
     - BINS
     - RW
     - 512
     - [9:0] N.
   * - 0x0024
     - PERIODS
     - RW
     - 1
     - [8:0] P, periods per record (1 to 256).
   * - 0x0028
     - RECORDS
     - RW
     - 1
     - [8:0] R, records per measurement (1 to 256).
   * - 0x002C
     - AVG_SHIFT
     - RW
     - 0
     - [3:0] averaging shift at record end.
   * - 0x0030
     - REF_LANE
     - RW
     - 0
     - [1:0] the reference lane.
   * - 0x0040 + 8L
     - PHASE_L
     - RW
     - 0
     - [15:0] rotation of bin 0 in lane L.
   * - 0x0044 + 8L
     - SLOPE_L
     - RW
     - 0
     - [15:0] rotation added per bin in lane L.
   * - 0x0060
     - FLOOR
     - RW
     - 0
     - [31:0] lowest S_xx for which a gain is computed.
   * - 0x0064
     - BAND
     - RW
     - 0x01FF_0000
     - [8:0] first in-band bin, [24:16] last in-band bin.
   * - 0x0070 + 4i
     - NOTCH_i (i = 0 to 3)
     - RW
     - 0
     - [8:0] first bin, [24:16] last bin, [31] enable.
   * - 0x0100 + 0x40L
     - RES_SUM_L
     - RO
     - 0
     - Residual sum of lane L, 48-bit signed: +0x00 bits [31:0], +0x04 bits [47:32] sign-extended.
   * - 0x0108 + 0x40L
     - COH_SUM_L
     - RO
     - 0
     - Coherent power sum, as RES_SUM_L.
   * - 0x0110 + 0x40L
     - NOTCH_SUM_L
     - RO
     - 0
     - Autospectrum sum over notch bins, as RES_SUM_L.
   * - 0x0118 + 0x40L
     - INBAND_SUM_L
     - RO
     - 0
     - Autospectrum sum over in-band bins, as RES_SUM_L.
   * - 0x0120 + 0x40L
     - FLOOR_COUNT_L
     - RO
     - 0
     - [9:0] bins below the floor.
   * - 0x0124 + 0x40L
     - CLAMP_COUNT_L
     - RO
     - 0
     - [9:0] bins whose residual was clamped to zero.
   * - 0x4000 + 0x800L + 4k
     - ASP window
     - RO
     - --
     - Autospectrum of lane L, bin k (0 to 511), 32 bits unsigned.
   * - 0x8000 + 0x1000L + 8k + 4h
     - BANK window
     - RO
     - --
     - Bank word of lane L, bin k (0 to 511): h = 0 real part, h = 1 imaginary part, 32 bits signed.

The settings registers (BINS to NOTCH_i) store any value written to their fields, with no check, and read 0 in their other
bits. START checks N, P and R and copies every setting
into the core, and the measurement and its result pass use only that copy. A setting written after START therefore changes
neither the running measurement nor the result pass of that measurement, even when it is written between DONE and RESULT.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [0]
     - CORE_READY
     - The top and every lane are out of reset.
   * - [1]
     - ARMED
     - START was taken and the lanes wait for the ``tlast`` that precedes the first period, or an ABORT of an armed
       measurement is still draining.
   * - [2]
     - RUNNING
     - From the lanes' arming ``tlast`` on: the lanes wait for bin 0 of period 0, take periods or wait in a gap, or the
       pipelines drain, after the last period or after ABORT or an error.
   * - [3]
     - DONE
     - The last measurement finished without error or abort. Cleared by START.
   * - [4]
     - RESULT_BUSY
     - A result pass runs.
   * - [5]
     - RESULT_DONE
     - The result pass of the last measurement finished. Cleared by START.
   * - [6]
     - ERROR
     - The last measurement ended with an error. Cleared by START.
   * - [7]
     - ABORTED
     - The last measurement was ended by ABORT. Cleared by START.
   * - [11:8]
     - FRAME_ERR
     - Lane L (bit 8+L) saw a framing error. Cleared by START.
   * - [12]
     - ALIGN_ERR
     - The lanes' period strobes, update valids or update bin numbers differed. Cleared by START.
   * - [13]
     - BANK_ERR
     - A bank saw two requests in one cycle. Cleared by START.
   * - [24:16]
     - RECORD
     - Records whose last period has started in the current or last measurement. Cleared by START.

Exactly one of DONE, ERROR and ABORTED is set once a measurement has finished. ERROR takes precedence over ABORTED when an
error is detected before the measurement finishes, and a finish with a lane that never raised its done status is an ERROR as
well.

IRQ_STATUS bits are set at the finish of a measurement (DONE or ERROR, none for ABORTED) and at the end of a result pass
(RESULT_DONE). Only a written 1 and ``rst_n`` clear them, so START leaves them as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - result
     - read through
     - format
     - valid
     - changed by
   * - cross spectrum S_yx of lane L, bin k
     - BANK window
     - two 32-bit signed parts
     - from DONE until the result pass reaches the bin
     - the result pass, and the first record of the next measurement
   * - gain G of lane L, bin k
     - BANK window
     - two Q16.16 signed parts, saturated
     - from RESULT_DONE
     - the first record of the next measurement
   * - autospectrum of lane L, bin k (S_yy, or S_xx for the reference lane)
     - ASP window
     - 32 bits unsigned
     - from DONE
     - the first record of the next measurement
   * - RES_SUM_L, COH_SUM_L, NOTCH_SUM_L, INBAND_SUM_L
     - result registers
     - 48 bits signed, wrapping
     - from RESULT_DONE
     - cleared when RESULT is taken, running values during the pass
   * - FLOOR_COUNT_L, CLAMP_COUNT_L
     - result registers
     - 10 bits unsigned
     - from RESULT_DONE
     - cleared when RESULT is taken, running values during the pass

The arithmetic of every result is in the specification ("Result unit"). The windows cover bins 0 to 511. A bin at or above
the N of the last measurement holds what an earlier measurement left there, or an undefined value after power-up. After a
measurement that ended with ERROR or ABORTED, the bank and autospectrum words of its bins are undefined. A result register
keeps its value over a START, an ABORT and a register-domain reset, and reads 0 after ``rst_n``.

Commands and windows
--------------------

START, RESULT, ABORT, IRQ_STATUS writes and window reads need the core. The register port carries them to the core one at a
time as a request toggle with its payload held, the core decides on ``clk`` whether to take or refuse each one, and the
register port sends the response once the core has answered. A CMD write selects its command from bits [2:0] of byte 0, so a
CMD write whose ``wstrb[0]`` is low carries no command.

.. list-table::
   :header-rows: 1

   * - request
     - taken when
     - otherwise
   * - START
     - The core is ready, no measurement is armed or running, no result pass runs, and the settings are legal (N even and
       8 to 512, P and R 1 to 256). The settings are copied into core registers and the lanes are armed. The write
       response is sent only once every lane is armed, so a stream may begin in the cycle after it.
     - SLVERR, nothing changes.
   * - RESULT
     - The core is ready, the last measurement ended with DONE, and its result pass has not been taken yet.
     - SLVERR, nothing changes.
   * - ABORT
     - The core is ready. An armed or running measurement ends with ABORTED once the pipelines have drained. With no
       measurement armed or running, ABORT has no effect, and a result pass is never stopped by it.
     - SLVERR while the core is in reset.
   * - IRQ_STATUS write
     - The core is ready. Bits [2:0] of byte 0 clear the matching bits.
     - SLVERR while the core is in reset.
   * - window read
     - The core is ready, no measurement is armed or running and no result pass runs.
     - SLVERR, read data 0.
   * - window write
     - never
     - SLVERR.
   * - CMD write with no command bit (bits [2:0] zero, or ``wstrb[0]`` low)
     - always, OKAY, no effect
     - --
   * - CMD write with more than one command bit
     - never
     - SLVERR, no command is taken.

Writes to the settings registers and IRQ_ENABLE, and reads of every register but the windows, are answered by the register
port alone, also while the core is in reset.

Requests that meet
------------------

The register port serves transfers one at a time in the order in which they become complete. A read is complete when its
address has been taken, and a write when both its address and its data have been taken. Because the core receives one request
at a time, the outcomes below follow from that order and from the state that the core has when the request reaches it.
Every row but the last was run in RTL simulation by the directed testbench ``tests/collisions/mda_collisions_tb.sv``, by the
project's testbench, or by both. The last one is read from the RTL.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - A write and a read that become complete in the same cycle, to any addresses
     - The write is served first, and its response comes before the read's. A read of the register just written returns the
       new value. With a command, the read sees the state after the command: a window read is refused after a START or
       RESULT and served after an ABORT with nothing running, and a STATUS read shows ARMED after START.
   * - A read address taken while only the address or only the data of a write has been taken
     - The read waits until the write is complete and answered. A master must therefore not hold back the rest of a write
       while it waits for a read response.
   * - A read that becomes complete one or more cycles before a write
     - The read is served first.
   * - An IRQ_STATUS write and an IRQ_STATUS read in the same cycle
     - The read returns the value after the clear.
   * - START while a measurement is armed or running, including one that ABORT has ended but whose pipelines still drain
     - SLVERR. After ABORT, STATUS keeps ARMED or RUNNING until the pipelines have drained and then shows ABORTED, from
       which point START is taken.
   * - ABORT in the cycle in which the measurement finishes, or later
     - The measurement ends with DONE and its interrupt, and the ABORT has no effect. ABORT taken one cycle before the finish
       ends the measurement with ABORTED. Both orders are legal, and software reads STATUS to learn which one happened.
   * - ABORT and a stream error in the same measurement
     - ERROR, with the ERROR interrupt.
   * - START, RESULT or ABORT during a result pass
     - START and RESULT are refused with SLVERR. ABORT is answered OKAY and has no effect. The pass and its results are
       unchanged.
   * - RESULT a second time for one measurement
     - SLVERR. The gains in the banks and the result registers are unchanged.
   * - START after DONE without RESULT
     - START is taken, and the result pass of the earlier measurement can no longer be taken. RESULT is refused until the new
       measurement ends with DONE.
   * - An IRQ_STATUS clear in the same cycle as the setting of the same bit
     - The bit stays set.
   * - A window read during a measurement or a result pass
     - SLVERR with data 0. The bank and autospectrum ports serve the pipeline or the result pass alone.
   * - A result register read during a result pass
     - The running value. The two words of a 48-bit sum are read in separate transfers and can belong to different bins, so
       results are read after RESULT_DONE.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core, the lanes and the core ends of every handshake are reset. A measurement or result pass in progress is lost,
       STATUS reads 0 until the top and every lane are out of reset, and the result registers and IRQ_STATUS read 0.
       RESULT is refused until a new measurement ends with DONE. Settings registers and IRQ_ENABLE keep their values. SRAM
       contents are kept but undefined.
   * - ``axi_rst_n`` alone
     - The register port, the settings registers and IRQ_ENABLE are reset, so ``irq`` falls. The register ends of every
       handshake are reset, and the core drops any response it still owes. A running measurement or result pass continues
       from the core's copy of the settings. Its results are the same as without the reset, and its IRQ_STATUS bits are
       set as usual.
   * - both
     - Everything above.

While ``axi_rst_n`` is asserted the register port accepts no transfer (``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low). The readies rise 4 ``axi_clk`` edges after ``axi_rst_n`` rises, so the first transfer is taken at
the fifth edge. The core is ready 7 ``clk`` edges after ``rst_n`` rises. Until then, and while ``rst_n`` is asserted, the lanes
ignore their streams and the register port answers every request that needs the core with SLVERR. Settings registers,
IRQ_ENABLE, ID and CMD writes with no command bit stay accessible, and STATUS reads 0.

A reset in the middle of a transfer ends it as follows.

.. list-table::
   :header-rows: 1

   * - transfer
     - outcome
   * - any request that needs the core, with ``rst_n``
     - SLVERR in most cycles. The core takes ``rst_n`` at the second ``clk`` edge after it falls and the register port
       two ``clk`` edges after that, so a request that reaches the core in that time can be answered OKAY. Such a request
       leaves no trace, because the core is reset at the latest two edges later, in the same way as one taken just before
       the reset. No measurement starts without a
       START written after the core is ready.
   * - window read, with ``rst_n``
     - SLVERR, or OKAY with the correct word.
   * - any transfer, with ``axi_rst_n``
     - The transfer ends without a response, as the AXI reset rules allow. A command that had reached the core before the
       reset was taken, once, and one that had not is lost. STATUS tells which. The port's registers are cleared at the
       third ``axi_clk`` edge after ``axi_rst_n`` falls. A transfer that a master still presents after ``axi_rst_n`` falls,
       which AXI forbids, is lost. A window read that had reached the core finishes there and its data is dropped.
   * - any access in the first ``axi_clk`` cycle after either reset
     - Served as above: the readies are still low after ``axi_rst_n``, and a request that needs the core is refused until
       CORE_READY is set after ``rst_n``.
