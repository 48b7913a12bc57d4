Interface
=========

Peregrine-MDA is seen from outside through four bin streams, one AXI4-Lite register port, one interrupt and the scan ports.
This note gives every port of both levels, the register map and the outcome wherever two requests can meet on one address or
resource. Numeric formats and the processing itself are in the specification.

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

The block never stalls a stream. The stream contract (bins of one period on consecutive cycles, ``tlast`` exactly on bin N-1, the
four streams cycle aligned) is checked, and a breach ends the measurement with an error (see the specification, "Error
detection").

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

Address bits [1:0] are ignored. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). The slave handles one transaction at a time.
A write address and its data may arrive in either order or together. When a read and a write are both presented, the write is
served first, so a read of the same register returns the written value.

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
     - Level, high while any enabled bit of IRQ_STATUS is set. Driven by a ``clk`` register.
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
     - One-cycle pulse. Arms the lane for a measurement.
   * - ``ctl_abort``
     - in
     - 1
     - One-cycle pulse. Ends an armed or running measurement.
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
     - Autospectrum read request. Served only while the lane is idle.
   * - ``asp_rd_data``
     - out
     - 32
     - Autospectrum word. For a request sampled at edge t it holds from edge t+3 until the next read's data arrives.
   * - ``sts_ready``
     - out
     - 1
     - The lane is out of reset.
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
     - The last update of the final readout has left the port register. Cleared by ``ctl_start``.
   * - ``sts_frame_err``
     - out
     - 1
     - A framing error stopped the lane. Cleared by ``ctl_start``.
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

Pin sides are given in the specification ("Floorplan"). The lane's port budgets are derived there as well.

Registers
---------

All registers are 32 bits wide. Reads of unused bits return 0. Bytes whose ``wstrb`` bit is low are not written. An address that
is not listed gives SLVERR for both reads and writes, and so does a write to a read-only register. The register-domain registers
(RW below) are reset by ``axi_rst_n``. The core registers (status, interrupt status, results) are reset by ``rst_n``.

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
     - Bank word of lane L, bin k: h = 0 real part, h = 1 imaginary part, 32 bits signed. Holds S_yx after a measurement
       and G after a result pass.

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
     - START was taken, the lanes wait for the first period.
   * - [2]
     - RUNNING
     - The lanes take periods or the final readout drains.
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
     - Records whose last period has started, in the current or last measurement.

Commands and windows
--------------------

START, RESULT, ABORT, IRQ_STATUS writes and window reads are carried to the core one at a time. The core decides there, on
``clk``, whether to take or refuse each one, in the order in which the register port accepted them. An access is finished,
including its response, before the next one is carried over.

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
     - Always, when the core is ready. An armed or running measurement ends with ABORTED once the pipelines have drained.
       With nothing running it has no effect.
     - SLVERR while the core is in reset.
   * - IRQ_STATUS write
     - The core is ready.
     - SLVERR while the core is in reset.
   * - window read
     - The core is ready, no measurement is armed or running and no result pass runs.
     - SLVERR, read data 0.
   * - window write
     - never
     - SLVERR.

More than one command bit in one CMD write gives SLVERR and no command is taken. A CMD write with no command bit set is
answered OKAY and has no effect. Writes to the settings registers are always taken. They change only the next START's copy,
so a measurement or result pass in progress is never affected.

Results after a refused or aborted measurement: the bank and autospectrum words and the result registers are left as they are.
Their contents are then undefined for the bins of the aborted measurement.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core, the lanes and the core ends of every handshake are reset. A measurement or result pass in progress is lost and
       STATUS reads 0 (CORE_READY low) until the top and every lane are out of reset. A register-port access that was waiting
       for the core ends with SLVERR. Settings registers keep their values. SRAM contents are kept but undefined.
   * - ``axi_rst_n`` alone
     - The register port, the settings registers and IRQ_ENABLE are reset (``irq`` falls). The register ends of every handshake
       are reset, and the core drops any response it still owes. A running measurement or result pass continues from the
       core's copy of the settings, and its results are intact.
   * - both
     - Everything above.

While ``axi_rst_n`` is asserted the register port accepts no transfer (``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low). While ``rst_n`` is asserted, and until the top and every lane are out of reset, the lanes ignore their
streams and the register port answers every request that needs the core (commands, IRQ_STATUS writes, window reads) with
SLVERR. Settings registers, IRQ_ENABLE and ID stay accessible, and STATUS reads 0.
