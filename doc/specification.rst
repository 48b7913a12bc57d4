Peregrine-MDA specification
===========================

Peregrine-MDA is the modulation distortion analyzer of a four-receiver vector network analyzer, built in IHP SG13G2 at 115 MHz.
The instrument drives the device under test with a periodic modulated stimulus, and FFT engines beside the block deliver each
receiver's spectrum at one complex bin per cycle. Four copies of one hardened lane partition (``mda_lane``) line the receivers up,
average their spectra over many periods and form cross and auto spectra. The top (``mda_top``) accumulates the cross spectra in
eight single-port banks over many records and then fits each bin's linear gain, giving the in-band error vector magnitude (EVM)
and noise power ratio (NPR) totals. A record sequencer and an AXI4-Lite register port sit beside it.

Ports and registers are in the interface note. This document gives the function bit for bit, the pipeline, the clocking, the
resets and the physical plan. The Python reference model in ``model/`` follows it exactly.

Measurement
-----------

A bin is a complex value with 16-bit two's complement parts. A period is N bins (N even, 8 to 512) on consecutive cycles, bin N-1
marked by ``tlast``. Gaps of any length may come between periods. The four streams are cycle aligned.

A measurement is R records (1 to 256) of P periods (1 to 256). Software writes the settings and then START. The core copies every
setting into its own registers on ``clk`` and runs the measurement and the later result pass from that copy. Each lane is armed by
START and begins with the first valid bin after the next ``tlast``. That bin is bin 0 of period 0 of record 0.

When the last period of the last record has been taken, each lane reads out its averaged spectrum once more, the last record end
is processed, and the measurement finishes with DONE and an interrupt. Software then writes RESULT, and the result unit computes
the gains and the sums.

Lane function
-------------

The lane is one pipeline that takes one bin per cycle and never stalls. Its steps, in order, are given below with their exact
arithmetic. ``>>>`` is an arithmetic right shift (rounding toward minus infinity). ``sat(v)`` clamps v to [-32767, 32767], so
every saturated value is symmetric and -32768 never appears.

Framing
~~~~~~~

The stream is captured by the port register on the free-running clock. A bin counter k counts the bins of a period. While the
lane runs, these are framing errors:

- ``tvalid`` low after bin 0 and before bin N-1 of a period.
- A valid bin whose ``tlast`` differs from (k == N-1). This covers ``tlast`` too early and ``tlast`` missing on bin N-1.

A framing error stops the lane (it takes no further bins and starts no final readout) and raises ``sts_frame_err``. No check is
made while the lane is armed and waits for ``tlast``.

Angle generator
~~~~~~~~~~~~~~~

The rotation of bin k is ``angle(k) = (cfg_phase + k * cfg_slope) mod 65536``, in turns / 65536, with the lane's own phase and
slope. It restarts at ``cfg_phase`` on bin 0 of every period.

Rotator
~~~~~~~

The rotator multiplies the bin by exp(j 2 pi angle / 65536), a counter-clockwise turn, with a CORDIC of ``ROT_ITERATIONS``
iterations (parameter of the package, 12 to 18).

Quadrant pre-rotation. With a = angle(k), the quadrant is ``q = ((a + 8192) mod 65536) >> 14`` and the residual is
``r = ((a + 8192) mod 16384) - 8192`` (-8192 to 8191, at most 45 degrees). With the bin (x, y) the pre-rotated value is:

.. list-table::
   :header-rows: 1

   * - q
     - (x0, y0) before scaling
   * - 0
     - (x, y)
   * - 1
     - (-y, x)
   * - 2
     - (-x, -y)
   * - 3
     - (y, -x)

Iterations. The datapath carries x and y as 22-bit signed values with 4 fraction bits, ``X0 = x0 * 16``, ``Y0 = y0 * 16``, and
the residual angle in turns / 2^20, ``Z0 = r * 16``. For i = 0 to ``ROT_ITERATIONS`` - 1:

- if ``Z >= 0``: ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - A(i)``
- else: ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + A(i)``

with ``A(i) = round(atan(2^-i) / (2 pi) * 2^20)``: 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10, 5, 3, 1 for i = 0 to 17. The largest magnitude reached is below 1.23 * 2^20, so 22 bits never overflow.

Gain correction. ``KQ = round(2^16 * prod(1 / sqrt(1 + 2^-2i)))`` over the iterations (39797 for every count from 12 to 18).
The output is ``xr = sat((X * KQ + 2^19) >>> 20)`` and ``yr = sat((Y * KQ + 2^19) >>> 20)``.

Period accumulator
~~~~~~~~~~~~~~~~~~

The accumulator keeps one 48-bit word per bin: a 24-bit signed real sum and a 24-bit signed imaginary sum. It is a read-modify-
write over two two-port SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x16_c2_bm_bist``), port A reading and
port B writing. For bin k of period p of a record:

- p = 0: the word is written with (xr, yr) alone. The word read at k is the finished sum of the previous record, and goes to the
  record end. In record 0 the word read is not used.
- p > 0: the word becomes the word read plus (xr, yr).

256 periods of at most 32767 sum to at most 8,388,352, so 24 bits never overflow. The read and the write of one bin are at most
4 cycles apart, and N is at least 8, so a read never meets a write of the same address.

Final readout. After bin N-1 of the last period of the last record, the lane reads all N words once more from its own bin
counter, one per cycle, and sends them to the record end as the sums of record R-1. Every lane does this in the same cycles.

Record end
~~~~~~~~~~

Each part s of a finished sum is scaled by the averaging shift ``sh = cfg_shift``: ``w = s`` for sh = 0, else
``w = (s + 2^(sh-1)) >>> sh``, and the record-end value is ``sat(w)``. Every lane puts its value on ``ref_out``. The top
broadcasts the reference lane's value, which reaches every lane's ``ref_in`` register 4 cycles after it left ``ref_out``, so
every lane delays its own value by 4 cycles to meet the reference value of the same bin.

Cross and auto products
~~~~~~~~~~~~~~~~~~~~~~~

With the lane's value (a, b) and the reference value (c, d):

- ``cr = a*c + b*d``, ``ci = b*c - a*d`` (X times the conjugate of Xref)
- ``au = a*a + b*b``
- each is scaled by ``f(v) = (v + 128) >>> 8``

``f(cr)`` and ``f(ci)`` form the 48-bit update (24-bit signed parts). ``f(au)`` is the auto product (24 bits, 0 to 8,388,096).
Both use the same shift, so the result unit sees them on one scale. With inputs limited to +/-32767 a part is at most 8,388,096.

Six 16 x 16 multipliers in two pipeline stages form the products.

Autospectrum
~~~~~~~~~~~~

The autospectrum is a 512 x 32 two-port SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``) with one unsigned word per bin. The auto
product of record 0 is loaded, and those of later records are added. 256 records sum to at most 2,147,352,576, below 2^31. The
top reads it through ``asp_rd`` while the lane is idle.

Update slot and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctl_parity`` toggles every cycle. In every cycle in which ``upd_valid`` is high at the lane's port, ``upd_bin[0]`` equals
``ctl_parity`` at the lane's port in the same cycle. A one-entry holding register delays the stream by one cycle where a gap
changed the parity and gives the cycle back at the next gap, so the delay is always zero or one cycle. ``upd_first`` is high for
the updates of record 0. Every lane output leaves a port register.

Lane status
~~~~~~~~~~~

``sts_period`` pulses once for bin 0 of every period, at the same pipeline depth in every lane. ``sts_done`` rises when the
last update of the final readout leaves the port register. ``ctl_abort`` returns the lane to idle at once: it takes no further
bins and starts no readout, and what is already in its pipeline drains normally.

Top function
------------

Crossbar and banks
~~~~~~~~~~~~~~~~~~

Eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks hold the cross-spectrum sums, a 32-bit signed real part in [31:0] and a 32-bit
signed imaginary part in [63:32] a word. The update of lane L for bin k goes to bank ``(k + 2L) mod 8``, row ``{L, k[8:3]}``.
Updates with ``upd_first`` load the sign-extended update, later ones add it. 256 records sum to at most 2,147,352,576, so 32 bits
never overflow. The pipeline is the same for every lane and bank:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - 0
     - update leaves the lane's port register
   * - 1
     - top input register at the lane's edge
   * - 2
     - bank request register in the bank's strip (4:1 select per bank)
   * - 3
     - bank samples the read
   * - 4
     - bank output register
   * - 5
     - sum register (first record loads, later records add)
   * - 6
     - bank samples the write, which commits the update

An update therefore commits in every bank exactly 6 cycles after it leaves the lane. Reads happen at edge 3 and writes at edge 6.
All updates that leave in one cycle have the bin parity that ``ctl_parity`` has in that cycle, so every read of one cycle falls in
banks of one parity and every write in banks of the other, and the four lanes fall in four distinct banks. A bank therefore never
sees two requests in one cycle while the streams keep their contract.

Reference broadcast
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - reference lane's ``ref_out`` register
   * - 1
     - capture register at that lane's edge
   * - 2
     - select register in the spine centre (4:1 by REF_LANE)
   * - 3
     - distribution register near each lane
   * - 4
     - the lane's ``ref_in`` register

The latency is 4 cycles for every lane.

Error detection
~~~~~~~~~~~~~~~

A stream that breaks its contract is detected and never silently absorbed. While a measurement is armed or running, the top
checks in every cycle, on its input registers:

- every lane's framing error (FRAME_ERR);
- that the four ``sts_period`` strobes are equal, so a lane that is late by any number of cycles, or misses a period, is seen
  (ALIGN_ERR);
- that the four ``upd_valid`` are equal and, where valid, the four ``upd_bin`` are equal (ALIGN_ERR);
- that no bank select sees two requests in one cycle (BANK_ERR).

Any of these aborts the lanes, and the measurement ends with ERROR and the ERROR interrupt once the pipelines have drained.

Sequencer
~~~~~~~~~

The sequencer arms the lanes with ``ctl_start``, reports ARMED until the lanes see the ``tlast`` that precedes the first
period and RUNNING from that ``tlast`` on, and counts finished records (every P ``sts_period`` strobes of lane 0). The
measurement is finished when every lane is idle (not armed, running or busy) and the bank pipeline is empty. It then ends
with DONE if every lane raised ``sts_done``, with ERROR after an error, or with ABORTED after ABORT. ABORTED raises no
interrupt. For 12 to 18 rotator iterations, DONE follows the last bin of the last period by at most N + 42 ``clk`` cycles,
ERROR follows a breach of the stream contract by at most 49 cycles, and ABORTED follows the last ABORT taken by at most 42
cycles (N + 39, 46 and 39 at 12 iterations; run seq-bounds, run record "Sequencer bounds"). The figures are counted from the
cycle of the bin, the breach or the ABORT to the first cycle in which STATUS shows the bit. The cycle of a breach is the
first with a bin whose ``tlast`` is wrong, with ``tvalid`` low inside a period, or with the four streams not at the same bin
of the same period. Every ABORT taken restarts the sequencer's count of idle cycles before the finish. After an ABORT taken
later than the breach, ERROR therefore comes within the ERROR figure of the breach or within the ABORTED figure of the last
ABORT, whichever ends later.

Result unit
~~~~~~~~~~~

RESULT starts one pass, lane by lane from L = 0 to 3, each over bins k = 0 to N-1 in order. The result registers are cleared when RESULT is taken and
hold running values during the pass. For each lane and bin, with S_yx = (Sr, Si) the bank word, S_yy the lane's autospectrum
and S_xx the reference lane's autospectrum at k:

- Floor: if ``S_xx == 0`` or ``S_xx < FLOOR`` (unsigned), then G = (0, 0), C = 0, E = S_yy, and FLOOR_COUNT counts the bin.
- Gain: otherwise ``Gr = sign(Sr) * min(floor(|Sr| * 65536 / S_xx), 2^31 - 1)`` and Gi likewise from Si. G is signed Q16.16 and
  saturates symmetrically. The quotient needs up to 48 bits before saturation.
- Coherent power: ``C = (Gr*Sr + Gi*Si) >>> 16``. Both products are at least 0.
- Residual: ``E = S_yy - C``. A negative E is clamped to 0 and CLAMP_COUNT counts the bin.
- The bank word is replaced by (Gr, Gi).

A bin is in band when BAND[8:0] <= k <= BAND[24:16]. An in-band bin that lies in an enabled notch range (first <= k <= last) is
a notch bin, and the others are in-band bins. In-band bins add E to RES_SUM, C to COH_SUM and S_yy to INBAND_SUM. Notch bins add
S_yy to NOTCH_SUM. The sums are 48-bit two's complement and wrap modulo 2^48. Both counts cover every bin below N.

For the reference lane S_yx equals S_xx bit for bit, so its gain is exactly 1.0 (65536) and its residual is 0 wherever S_xx is
above the floor. EVM and NPR follow in software as sqrt(RES_SUM / COH_SUM) and NOTCH_SUM / INBAND_SUM with the bin counts.

The unit uses one sequential divider and one sequential multiplier, and its run time is not a target.

Register port and core handshake
--------------------------------

The AXI4-Lite slave and the settings registers run on ``axi_clk``. Every request that needs the core (commands, IRQ_STATUS
writes, window reads) crosses to ``clk`` as a request toggle with its payload held stable, and the core answers with an
acknowledge toggle and a held response. Because the clocks are synchronous, both sides sample each other's levels directly on
timed paths. No one-cycle pulse crosses, because a core pulse can fall between two register-clock edges and a register pulse is
seen on two core edges. The slave holds one request at a time, and so the core takes commands and window accesses strictly in
order and decides every refusal itself. An accepted window access finishes before a command is taken. The settings registers
cannot change while a request is outstanding, so START copies a stable set.

Resets
------

Both resets are released through a two-stage synchronizer behind a wrapper, in the top and again in each lane. In ``test_mode``
the synchronizers are bypassed.

No asynchronous reset assertion may reach the data, enable or clock of a register that it does not clear, because such a
register can then take a mix of old and new values. Two rules follow:

- The top's core synchronizer asserts its reset on ``clk`` as well, at the second edge after ``rst_n`` falls. The registers
  of the core and of the lanes that it clears, directly or through the lanes' synchronizers, therefore change only just after
  a ``clk`` edge, and ``clk`` must run while ``rst_n`` is low.
- The register-domain synchronizer asserts with ``axi_rst_n`` and only holds the register port's ready and response valid
  outputs low. Every register of the port, the settings registers and IRQ_ENABLE take the register-ready level, which is
  asserted and released on ``axi_clk``.

So the handshake and settings registers on both sides take a reset that is asserted and released on their own clock, and an
asynchronous assertion can never make one side see a request or an acknowledge that was not sent. Each handshake end is held
in reset while either domain is in reset, so both ends restart equal. ``make reset-crossing`` checks on the RTL that no
asynchronous assertion reaches such a register. What the cleared registers feed must settle by the next edge: the paths from
the core synchronizer through the clear pins into the register port's registers, the outputs and the core's handshake end
with its clock gates are timed as one-cycle paths at every corner in function mode. The other registers that they feed are
cleared themselves or loaded again before their values are used, which ``make fourstate`` checks from unknown register
starts, and those paths are false paths.

The register side sees a "core in reset" level, taken from the core's synchronizer and every lane's ``sts_ready``, which stays set
until the top and every lane are out of reset. The core sees a "register domain in reset" level from the register side's
synchronizer. It blocks new requests on that level in the same cycle in which the register ends clear, and drops any response
that it still owes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Two synchronizer stages in the top, two more in each lane, and one ``axi_clk`` edge (two ``clk`` cycles) for the register
       side to see the core in reset, with one cycle of margin a stage.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - The synchronously asserted register reset needs two ``axi_clk`` edges to assert, and the core must see it for at least one
       more.

What a reset of one domain alone does is in the interface note ("Resets of one domain"). While ``axi_rst_n`` is low the ready
and response valid outputs of the register port are held low directly from the pin, and while the core or a lane is in reset
its stream inputs are ignored.

Clocks and power saving
-----------------------

One tree from ``clk`` feeds the four lane clock pins, the banks and the spine registers. ``axi_clk`` has its own small tree,
balanced to ``clk`` at the registers that exchange data.

Standard-cell power with the streams stopped, the clocks running and the registers programmed must be at most 15% of its value
under the sustained workload. Clock gates therefore sit near the root:

- Each lane has one root gate at its clock pin. The stream port register and the armed, period and record state run on the free
  clock. The gate opens from the first valid bin in the port register and closes once the pipeline has drained after the last
  one. It also opens for the final readout and for an ``asp_rd`` read. An armed lane waiting for ``tlast``, and a lane in a gap
  between periods, has its gate closed.
- The top gates the crossbar and bank pipeline from the lanes' ``upd_valid``, and the result unit and window logic from their own
  requests.
- Registers with an enable get gates from synthesis.
- Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, and open while ``scan_en`` is high.
- SRAMs are disabled (no memory enable) when idle.

Top clock tree
~~~~~~~~~~~~~~

The banks block every vertical layer below TopMetal1, so a clock net whose pins stand on both sides of a bank is routed round
it, while the tree builder's estimate draws it straight across. In the first full pass such nets, driven by single-strength
gate outputs, clocked the top's registers up to 3.6 ns later than estimated. The top's tree is therefore laid out for the
floorplan, in groups that no bank divides: each half of a pair's strip, each column segment beside a pair, and the control
area below the banks.

- ``clk`` enters under the spine and goes through one ``sg13g2_buf_16`` beside the port. A root buffer above it drives a tap
  for the control area and a chain of buffers, 150 um apart, up each column. Each tap of a column segment (one a pair) or of
  a strip's half hangs on the chain buffer nearest to it, so every trunk net is short and lies inside one column or the
  control area, and its route is the line that it is timed on.
- Registers stay where the timing-driven global placement puts them. Each clock gate gets a copy in every group that holds
  some of its registers, with the same enable and test inputs, and each copy clocks only its own group's registers from
  their centroid. The gate itself keeps the largest group. No gated net therefore crosses a bank.
- Each gate, copy and ungated register hangs on its own group's tap. The tree builder builds each tap's subtree inside its
  group, and its latency balancer levels the taps and the gated subtrees with delay buffers inside the groups.
- The four lane clock pins are fed from the port buffer through a chain of repeaters every 300 um, out along the bottom and
  up the column, to one ``sg13g2_buf_16`` a side between its two lanes' pins.
- The lanes' registers are clocked their view's clock-tree-path delay (2.4 to 2.6 ns at the slow corner) after their pins,
  more than the top's tree takes. A chain of buffers between the port buffer and the trunk's root, behind the lanes'
  branches, brings the mean of the top's ``clk`` registers level with the mean of the lanes' registers.
- ``axi_clk`` enters beside ``clk`` and goes through one ``sg13g2_buf_16`` beside its port, which drives the roots of its
  tree. Delay cells between the port and that buffer (about 0.59 ns each at the slow corner, then ``sg13g2_buf_2`` of about
  0.1 ns) bring the mean of its registers level with ``clk``'s. The delay cells drive only each other, since a delay cell
  driving the roots' net slewed 1.4 ns once that net was routed.
- Each bank's clock pin joins the nearest leaf net of its own gate's subtree or of one of the gate's copies.

An earlier form of this plan moved each unit's registers after global placement into the region that its pins face. It
met the clock aims at global route, but the logic between the moved registers stayed where it had been placed, and setup
after the global route's repair was -1.94 ns. Copying the gates keeps the placer's data paths.

The insertion-delay budget at the slow corner is then set by the lanes. The lane pin is reached about 0.9 ns after the port
through the repeaters, and the lanes' registers 2.4 to 2.6 ns later, so the top's registers are aimed at about 3.4 ns. Their
spread, over the top's ``clk`` registers and the lanes' port registers, is held to 0.5 ns at global route, and the register
clock-pin slew to the sign-off limit of 150 ps at the typical corner.

Scan
----

Full scan with muxed scan flops. Scan ports stand in the RTL of both levels with their outputs tied low, and the flow stitches the
chains by location. No chain crosses the lane boundary, mixes ``clk`` and ``axi_clk`` registers or ends on a synchronizer's first
stage. Each lane has four chains, brought out to its own top ports. The shift mode runs both clocks at 40 ns.

Floorplan
---------

The lanes sit two by two, mirrored about a central spine that holds the crossbar and banks. Bin streams enter on the left and
right edges, AXI4-Lite and the interrupt on the bottom.

Lane (drawn as lane 0, upper left):

- One SRAM row along the edge away from the die's horizontal centre line, in data-flow order from the outer edge: accumulator
  low, accumulator high, autospectrum (685 + 403 + 685 um, 220 um tall). Pins face the logic band below.
- The logic band runs from the outer edge (stream input, framing, rotator) to the inner edge (products, update slot, port
  registers).
- About 1,840 um wide, the height following from 52% utilization (instance area of cells and macros over the core area).
- Stream input on the outer edge, every other port on the inner edge, ``clk`` and ``rst_n`` at the corner nearest the die
  centre.
- Signals on Metal1 to Metal5. The grid is on TopMetal1, with Metal5 straps over the SRAMs to reach their Metal4 supply pins. The
  supply pins are the TopMetal1 straps.

Top:

- Lane 0 upper left (R0), lane 1 lower left (MX), lane 2 upper right (MY), lane 3 lower right (R180). The channel between upper
  and lower lanes is at most 60 um.
- The spine holds the banks as four face-to-face pairs (R0 over MX) with each pair's logic strip between them. The logic
  (crossbar, reference select, result unit, register file, core control and sequencer) is placed by the timing-driven
  global placer in the strips, the columns beside the banks and the rows below them, next to the register port pins.
- Signals up to TopMetal1, power on TopMetal1 (vertical) and TopMetal2 (horizontal). TopMetal2 joins the lanes' TopMetal1 pins.

The static IR-drop limit of 3% a rail is shared as 1.5% in the lane and 1.5% in the top.

Sizes and margins
~~~~~~~~~~~~~~~~~

The lane's outline is derived from its synthesized netlist at 12 rotator iterations (run record "Lane trial synthesis and
placement"). Scan flops are counted at their scan area, synthesis buffers are left out, and the utilization is instance area
of cells and macros over the core area:

- cells 345,727 um2, SRAMs 389,782 um2 (685.49 x 219.77 twice and 402.61 x 219.77)
- core area at 52%: (345,727 + 389,782) / 0.52 = 1,414,441 um2
- core width 1,830.72 um (1,840.32 less two 4.80 um margins), so the core is 774.90 um tall (205 rows of 3.78 um)
- die 1,840.32 x 782.46 um

The SRAM row is 1,773.6 um of macros with equal gaps. A 10 um halo at the sides and 8 um below keeps cells off the macros,
and a band of 30 um under the row is held to 50% fill for the SRAM input hold delay cells (about 1 ns each at the slow
corner).

The die is set by the lanes. Every figure is a whole number of 0.48 um sites or 3.78 um rows:

- width: 2 x (20.16 edge strip + 1,840.32 lane) + 1,248.00 spine = 4,968.96 um
- height: 2 x (22.68 edge strip + 782.46 lane) + 56.70 channel = 1,666.98 um

The channel of 56.70 um (15 rows) carries the lanes' stream-side wiring and stays under the 60 um limit. The spine holds the
banks (784.48 um wide) with 232 um columns on each side for the vertical update buses, four pairs of 119 um banks around
121 um strips, and the control logic below them. The banks block Metal1 to Metal4, so some 1,100 signals that cross the middle
of the spine (lane settings and updates, bank reads for the result unit, the reference broadcast) climb through the columns
or over the banks on TopMetal1. With the plan's 1,000 um spine the columns were 108 um wide and global routing did not
converge, so the spine is 1,248 um.

Measured size
^^^^^^^^^^^^^

The statement of work estimates about 17,000 placed cells a lane and 16,000 in the top. The builds of the frozen RTL, with
``ROT_ITERATIONS`` at 12, the lowest accepted count, come to about 29,000 placed cells a lane and 30,000 routed (run
lane-build-8, the same routed netlist as release 1.0), and to about 28,000 placed cells in the top (run top-build-2, flow
variant edge) and 32,475 routed (release 1.0). Each level is about 1.75 times
its estimate. The counts below are standard cells, macros aside, in the netlist named in each row. Fill and decap cells are
never counted. The flow's routed Verilog leaves out antenna diodes, so they are given where a netlist carries them.

.. list-table::
   :header-rows: 1

   * - netlist
     - lane, run lane-build-8
     - top, run top-build-2, variant edge
   * - synthesized, ``1_2_yosys.v`` (synthesis buffers included)
     - 35,439
     - 25,523
   * - placed, written from ``3_place.odb``
     - 29,026
     - 27,738
   * - after the clock tree, written from ``4_cts.odb``
     - 29,985
     - 31,645
   * - global route, written from ``5_1_grt.odb``
     - 30,163, of which 156 antenna diodes
     - 37,453, of which 1,704 antenna diodes
   * - routed, ``6_final.v``
     - 30,007, and 157 antenna diodes in the layout
     - not routed yet

The database netlists were written with OpenROAD's ``write_verilog``. Four routed lanes and the top at global route hold
157,481 cells against the 84,000 of the statement of work, and most of the top's growth after placement is hold buffers.

The tables give the cells by unit. The lane's logic is the same at placement and after routing, and the top's changes by a few
cells in repair.

.. list-table:: Lane, run lane-build-8 (release 1.0 routes the same netlist)
   :header-rows: 1

   * - unit or kind
     - placed (``3_place.odb``)
     - routed (``6_final.v``)
   * - rotator
     - 13,148
     - 13,148
   * - multipliers (six 16 x 16, ``u_products``)
     - 11,356
     - 11,356
   * - period accumulator
     - 585
     - 585
   * - record end
     - 1,038
     - 1,038
   * - autospectrum
     - 426
     - 426
   * - update slot
     - 186
     - 186
   * - framing and control
     - 433
     - 433
   * - clock tree
     - --
     - 577
   * - clock gates
     - 12
     - 12
   * - scan output buffers
     - 4
     - 4
   * - hold buffers
     - --
     - 391
   * - repair buffers
     - 1,464
     - 1,477
   * - port buffers
     - 275
     - 275
   * - ties
     - 99
     - 99
   * - total
     - 29,026
     - 30,007

.. list-table:: Top, runs top-build-2 (variant edge), top-build-4 (variant clone_eco) and release 1.0
   :header-rows: 1

   * - unit or kind
     - placed (``3_place.odb``)
     - global route (``5_1_grt.odb``)
     - routed, after the ECO round (top-build-4, ``6_final.v``)
     - routed, release 1.0 (``6_final.v``)
   * - crossbar
     - 2,181
     - 2,184
     - 2,191
     - 2,194
   * - banks' logic
     - 8,106
     - 8,102
     - 8,077
     - 8,077
   * - result unit
     - 7,851
     - 7,852
     - 7,839
     - 7,848
   * - register port
     - 3,731
     - 3,735
     - 3,731
     - 3,731
   * - sequencer and core control
     - 1,117
     - 1,113
     - 1,117
     - 1,117
   * - reference broadcast
     - 470
     - 470
     - 467
     - 468
   * - reset synchronizers
     - 10
     - 10
     - 105
     - 90
   * - clock tree
     - --
     - 2,170
     - 2,344
     - 2,361
   * - clock gates
     - 70
     - 70
     - 145
     - 140
   * - hold buffers
     - --
     - 5,492
     - 1,383
     - 1,301
   * - repair buffers
     - 3,020
     - 3,363
     - 3,478
     - 3,973
   * - port buffers
     - 280
     - 286
     - 286
     - 286
   * - ties
     - 902
     - 902
     - 880
     - 889
   * - antenna diodes
     - --
     - 1,704
     - --
     - --
   * - total
     - 27,738
     - 37,453
     - 32,043
     - 32,475

What the tables show:

- The rotator and the multipliers are 82% of the lane. The plan put them at 6,000 (16 iterations) and 5,500 logic cells, but
  the kit has no full-adder cell. A Yosys synthesis of the frozen lane RTL outside the flow, with the hierarchy kept and the
  kit's cells mapped for area, gives 7,098 cells for the rotator and 10,139 for the products. The flow's mapping for timing
  therefore adds most to the rotator, whose stages each hold two dependent 22-bit additions.
- Of the lane's 391 hold buffers, 235 drive the accumulator and the autospectrum, mostly at the SRAMs' data and address pins,
  and most others sit on the lane's inputs (the stream, the settings and ``ref_in_data``).
- In the top at global route, 2,586 of the 5,492 hold buffers drive the banks' logic, 1,338 of them reaching a bank's
  ``A_DIN``. Another 1,683 drive the sequencer and core control, mostly the settings copy, which is loaded from ``axi_clk``
  registers.
- Of the register port's 3,735 cells, 2,161 form the read data path (a multiplexer over the sixteen 48-bit sums, the counts
  and the settings) and 1,296 the settings registers and their write logic.
- Of the top's 902 ties, 282 hold the banks' test and mask pins, and the others the reset pins of registers without a reset.

``make size-breakdown`` runs ``scripts/size_breakdown.py`` on the netlists in ``SIZE_LANE_NETLIST`` and ``SIZE_TOP_NETLIST``
(the routed ones by default) and fails when a netlist is missing or cannot be parsed. Synthesis flattens the design, but
register and macro names keep the hierarchy (``u_bank_array.g_pair[0].u_pair...``), so every cell is classed by this rule:

- A register or macro counts for the unit of its instance name. The lane's units are its submodules. At the top, the bank
  pairs (``u_bank_array.g_pair``) are the banks' logic, and the rest of ``u_bank_array`` (lane input and delay registers,
  access port and checks) is the crossbar.
- A cell that the flow inserted is classed by its master or its name prefix: clock tree (``clkbuf``, ``clkload``,
  ``delaybuf``, and the top's lane clock buffers and ``axi_clk`` delay cells), clock gates (``sg13g2_slgcp_1``), hold buffers
  (``hold``), repair buffers (``place``, ``rebuffer``, ``wire``, ``fanout``, ``load_slew``, ``max_cap``, ``split``, and the
  lane's ``root_enable_buffer``), port buffers (``input``, ``output``, ``port_buffer``), scan output buffers
  (``scan_out_buffer``), ties (``sg13g2_tie*``), antenna diodes (``sg13g2_antennanp``), and tap and fill cells.
- Any other cell is anonymous logic (``_12345_``). It counts wholly for the unit with the largest share of its fanout cone, in
  which every load pin counts equally, a register or macro pin wholly for its own unit and a logic cell with its own shares.
  A cell whose fanout reaches no unit, such as one that only drives a lane's input at the top, takes the shares of its
  drivers.

The same rule gives the unit that each hold, repair and port buffer drives. We checked it on that hierarchical synthesis of
the lane (19,776 cells), flattened and with every logic cell renamed anonymously. The rule put 92 cells (0.5%) in another
unit than their own, and each unit came within 4% of its true count except framing and control (533 against 590).

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port except the stream is registered on both sides, and the top's register sits at the lane edge. The top takes
60% of the period for its register, wire and repeaters, and the lane keeps 40% for its pin-to-register path.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - lane budget
   * - ``cfg_*``, ``ctl_*``, ``ref_in_*``, ``asp_rd_en``, ``asp_rd_addr``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - func
     - input delay 5.217 ns (60% of 8.695 ns) max, 0 min
   * - ``upd_*``, ``ref_out_*``, ``sts_*``, ``asp_rd_data``, ``scan_out``
     - func
     - output delay 5.217 ns max, 0 min
   * - ``s_bin_*``
     - func
     - input delay 4.4 ns max (the top's 3.9 ns plus 0.5 ns for its port buffer and the wire from the die edge), 0 min
   * - every port
     - shift
     - 24 ns (60% of 40 ns)

``rst_n`` of the lane is the top's synchronized reset and is timed as a synchronous input.

RTL freeze
----------

The RTL was first frozen at commit 6faf488, where ``ROT_ITERATIONS`` was set to 12, and is frozen again at commit 0155d55
after the four changes below. The lane's outline is fixed at 1,840.32 x 782.46 um (core 1,830.72 x 774.90 um, 51.86% at the
frozen netlist) and the die at 4,968.96 x 1,666.98 um. After freeze an RTL change needs a reason from a report, a review or a
failing test, and is recorded with that reason.

The changes after the first freeze:

- Each clock gate with reset registers behind it opens while its reset is asserted (``mda_lane``, ``mda_bank`` and
  ``mda_result_unit``), so that simulation with random register starts resets them as the silicon does (design review R-6,
  commit 4b54c88).
- The ready outputs of the register port are held low by the synchronized register-domain reset instead of the
  ``axi_rst_n`` pin, so that no raw reset reaches the handshake registers and their clock gates (the top's crossings
  check, commit 4b54c88).
- The lane's last-bin test compares the bin count with N - 1 held in a register instead of incrementing the count, because
  it feeds the root clock gate's enable, which missed setup by 0.449 ns at the lane's sign-off after the first change
  (commit 7ff5fb4). The module's outputs and registers are unchanged: ``make prove-last-bin`` proves the module before and
  after the change equivalent.
- Every register of the register port takes the register-ready level, asserted and released on ``axi_clk``, and the core's
  reset synchronizer asserts on ``clk`` as well as releasing on it (commit 0155d55). The asynchronous assertion of either
  reset had reached the data and enable of registers that it does not clear: the request registers through the port's
  transfer state, and the acknowledge registers and ``s_axi_rdata`` through the core's window state, STATUS and the result
  registers (design review R-2, ``make reset-crossing``). The lanes are unchanged.
