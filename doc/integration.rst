Integration notes
=================

Peregrine-MDA is handed to the chip as one hard block, ``mda_top``, 4,968.96 x 1,666.98 um. It holds four placements of one
hardened lane, ``mda_lane`` (1,840.32 x 782.46 um), two on each side of a spine with the crossbar, the eight banks, the result
unit, the sequencer and the AXI4-Lite register port. Both levels are signed off: ``make signoff`` from a
fresh clone of 0203497 (run clean_0203497) gave SIGNOFF PASS for the lane (29 checks, on the frozen RTL, with the netlist
of lane-build-8) and for the top (31 checks), with every own check of the project passing and the views below written. The
remaining weaknesses are listed at the end of these notes.

Run names are those of the table of runs.

Lane (``mda_lane``)
-------------------

Placement in the top
~~~~~~~~~~~~~~~~~~~~

The lane is drawn as lane 0, with its stream pins on the left (outer) edge and every other pin on the right (inner) edge. The
other three copies are mirrored about the spine and the channel, so every stream edge faces a die edge and every inner edge
faces the spine. Origins are given in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - origin (x, y)
     - place
   * - ``u_lane0``
     - R0
     - 20.16, 861.84
     - upper left
   * - ``u_lane1``
     - MX
     - 20.16, 22.68
     - lower left
   * - ``u_lane2``
     - MY
     - 3,108.48, 861.84
     - upper right
   * - ``u_lane3``
     - R180
     - 3,108.48, 22.68
     - lower right

Every origin is a whole number of 0.48 um sites across and 3.78 um rows up, so the lane's pins stay on the top's Metal3 tracks
in all four orientations. In the MX and R180 copies the pin order along each edge runs from the top down.

Port budgets
~~~~~~~~~~~~

The lane's port budgets are derived in the specification (section Lane port budgets), and lane-build-8 is signed off against
them in both modes. Every budget there is counted from the lane's mean register clock arrival, not from its ``clk`` pin. The
constraints take as reference the register nearest that mean, so at integration a lane budget is read against the insertion
delay below. The top's register at the lane edge, its wire and its repeaters must reach a lane input within the top's share of
the period, counted from that mean arrival, and must capture a lane output within the same share.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the lane's clock with ``make lane-clock-insertion`` (``scripts/lane_clock_insertion.tcl``, one OpenROAD session a
corner) on the signed-off database of lane-build-8, with parasitics extracted for each corner as the lane's views are. The
delay of a clock pin is taken midway between its early and late arrival, which with the symmetric 5% derates of the
constraints is the delay without derates, and which is how sign-off measures clock arrival. The register means below match
sign-off's figures of lane-build-8 to the picosecond. Delays run from the clock edge at the input of the cell that drives the
``clk`` pin, which the constraints give as ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - corner
     - registers (1,769 pins), min / mean / max (ns)
     - SRAM clock pins (6), min / max (ns)
     - skew, all pins (ns)
     - mean with ``sg13g2_buf_16`` at the pin (ns)
   * - slow
     - 2.682 / 2.826 / 2.900
     - 2.762 / 2.872
     - 0.218
     - 2.613
   * - typical
     - 1.698 / 1.793 / 1.877
     - 1.746 / 1.820
     - 0.178
     - 1.681
   * - fast
     - 1.153 / 1.221 / 1.310
     - 1.187 / 1.240
     - 0.157
     - 1.161

The ``clk`` pin's net runs to the tree's root buffer near the middle of the lane and carries 173 fF at the slow corner
(148 fF at fast), so the delay depends on the cell that drives the pin. The top drives the two lanes of a side from one
``sg13g2_buf_16`` placed between their pins. A ``sg13g2_buf_16`` driving one lane's pin alone brings every clock pin 0.21 ns
earlier at the slow corner, as the last column shows, and the top's shared buffer and wire will fall between the two. The
skew is the same with either driver. The latest register is ``u_framing.in_data[7]`` at every corner.

The lane's Liberty view, written from the same database and read by the top's tree, gives a clock-tree path of 2.407 to
2.626 ns at the slow corner, 1.554 to 1.732 ns at typical and 1.074 to 1.231 ns at fast, from an ideal edge at the pin. These
are estimates from the abstract. They lie 0.06 ns below the measurement with a ``sg13g2_buf_16`` at the pin at the slow
corner, and 0.02 ns below it at fast.

Pins
~~~~

Every signal pin is a 0.6 x 0.2 um rectangle on Metal3, on the Metal3 track grid of 0.42 um. The full order, with the
position of each pin, is the generated note "Lane pin order" (``make lane-pin-order``).

.. list-table::
   :header-rows: 1

   * - edge (as lane 0)
     - pins
     - span from the lane's bottom edge (um)
     - pitch (um)
     - order from the bottom
   * - left, outer
     - 34
     - 237.30 to 317.52
     - 2.10 to 2.52
     - ``s_bin_tvalid``, ``s_bin_tlast``, ``s_bin_tdata[0]`` to ``[31]``
   * - right, inner
     - 2
     - 7.98 and 11.76
     - 3.78
     - ``clk``, ``rst_n``
   * - right, inner
     - 249
     - 23.94 to 540.96
     - 1.68 to 2.10
     - ``ref_in``, ``ref_out``, ``ctl``, ``upd``, ``asp_rd``, ``cfg``, ``sts``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, each bus from bit 0

The stream pins sit at the height of the logic band's middle, and the top places its stream ports on the die edge at the same
height, so each stream bit runs straight in on Metal3. ``clk`` and ``rst_n`` sit at the inner edge's end nearest the die
centre, and the top's lane clock buffer stands between the two lanes of a side.

Supply pins and the top's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's supply pins are its TopMetal1 straps, which run upright over the core's full height (3.15 or 3.56 to 778.9 um).

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - first and last centre (um)
     - pitch (um)
   * - VDD
     - 24
     - 2.2
     - 56.20, 1,795.00
     - 75.6
   * - VSS
     - 25
     - 2.2
     - 18.40, 1,832.80
     - 75.6

VDD and VSS straps alternate every 37.8 um. Inside the lane they feed the Metal1 rails, and Metal5 straps every 20 um over the
SRAMs reach the SRAMs' Metal4 supply pins.

The top's TopMetal2 straps run across the whole die, 4.0 um wide, in VDD and VSS pairs 5.0 um apart every 50.4 um. Over a lane
they cross its TopMetal1 straps at right angles, and the top's grid puts a TopVia2 array at every crossing of a strap with a
TopMetal2 line of its own net. A lane is 782.46 um tall, so 15 or 16 lines of each net cross it and each lane strap is joined
15 or 16 times. The top's own TopMetal1 straps run in the spine and the edge strips and stop at the lanes. The TopMetal2 lines
stay under 5 um wide, so the kit's TM2.bR spacing rule does not apply to them.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

- The lane's abstract blocks Metal1 to TopMetal1 over its whole width from 3.15 to 778.9 um, so the top routes no signal over
  a lane. Only the top's TopMetal2 supply lines cross it.
- The top's rows stop 2.88 um (6 sites) short of each side of a lane and 0.5 um short of its top and bottom edges.
- Outside the spine the top's rows are blocked, except for a window of the edge strip from 120 um below the lowest to
  120 um above the highest of each lane's stream pins, which holds the stream ports' buffers. The edge strips are 20.16 um
  wide at the sides and 22.68 um at the top and bottom, and the channel between upper and lower lanes is 56.70 um.
- Inside the lane, the SRAM row keeps a halo of 10 um at the sides and 8 um below, and a 30 um band under each SRAM is held
  to 50% placement density for the delay cells of the SRAM inputs. None of this reaches the lane's edge.

Hold at the lane's ports
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's inputs have a minimum input delay of 0 from the budget reference. The same script reads the hold slack of each
input group there, which is how much earlier than the reference register's clock an input may change. The reference is the
register nearest the mean arrival in the table above.

.. list-table::
   :header-rows: 1

   * - inputs
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - worst path at fast
   * - ``s_bin_*``
     - 0.324
     - 0.192
     - 0.091
     - ``s_bin_tlast`` to ``u_framing.in_last``
   * - ``cfg_*``, ``ctl_*``
     - 0.582
     - 0.338
     - 0.193
     - ``cfg_periods[2]`` to ``u_framing.periods[2]``
   * - ``ref_in_*``
     - 0.254
     - 0.115
     - 0.043
     - ``ref_in_valid`` to ``u_products.reference_valid``
   * - ``asp_rd_en``, ``asp_rd_addr``
     - 0.658
     - 0.375
     - 0.204
     - ``asp_rd_addr[2]`` to ``u_autospectrum.request_bin[2]``
   * - ``rst_n`` (removal)
     - 0.970
     - 0.568
     - 0.327
     - ``rst_n`` to ``u_reset_sync.stages[1]``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0.512
     - 0.291
     - 0.159
     - ``scan_in[3]`` to ``u_framing.slope[13]`` (scan data)

Every lane input must therefore hold its value for at least 1.18 ns after the clock edge reaches the driver of the lane's
``clk`` pin at the fast corner, and 2.57 ns at slow (the mean arrival less the worst slack, with the constraints' driver). The
top's registers at the lane edge are balanced to the lanes' registers, so their clock-to-output delay and wire make the hold
margin, and any skew that clocks a top register earlier than the lane's mean is taken off it. The stream inputs carry hold
delay cells in the top (top-build-2), because their minimum input delay is 0 and the lanes' registers take the clock about
3.2 ns after the top's port.

The lane's outputs change no earlier than the lane's mean register arrival plus 0.118 ns at the fast corner (0.209 ns at
typical, 0.360 ns at slow), the output hold slack at a minimum output delay of 0 in lane-build-8's sign-off. A top register
that captures a lane output must be clocked no later than that, less its hold time.

Share of the IR-drop limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification shares the static IR-drop limit of 3% a rail as 1.5% in the lane and 1.5% in the top (section Floorplan).
Sign-off of lane-build-8 read 0.075% on VDD and 0.076% on VSS, static, with ideal supplies at the lane's 24 VDD and 25 VSS
TopMetal1 pin shapes. The worst points are clock-tree delay buffers in the middle of the lane.

Antennas
~~~~~~~~

The lane's abstract carries no antenna figures on any pin, so the top's router sees neither the gates behind a lane input nor
the diffusion that drives a lane output. Both levels therefore place diodes (``sg13g2_antennanp``) at the boundary:

- The lane puts a diode beside every gate on a net from one of its input ports (151 diodes in lane-build-8).
- The top puts a diode at every lane input pin and beside every gate that a lane output drives.

The lane's own antenna check passes with no net over the rules (lane-build-8). A stricter copy of the kit's deck, run once on
the top's GDS of top-build-1, found two gates inside each lane's SRAM ``u_period_acc.u_sum_high`` at a ratio of 242.8 on
Metal3, while the lane's own GDS had none over 200. The sign-off command's antenna check is the rule, and that copy is no
longer run.

Subsystem (``mda_top``)
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - function mode
     - shift mode
     - source
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - the chip's core clock
   * - ``axi_clk``
     - 17.39 ns (57.5 MHz)
     - 40 ns (25 MHz)
     - ``clk`` divided by two outside the block

The block assumes that the rising edges of ``clk`` and ``axi_clk`` arrive at its two ports at the same time. The constraints
create both clocks on their ports with no source latency, and every path between the two domains is timed as a synchronous
path, with 260 ps of setup and 50 ps of hold uncertainty. An offset between the two ports is not budgeted and comes straight
off those paths, so the chip must take ``axi_clk`` from a divider clocked by ``clk`` and balance both to the block's pins. In
shift mode the tester drives both pins at 40 ns with their rising edges aligned.

Inside the block one tree from ``clk`` feeds the four lane clock pins, the banks and the spine's registers, and ``axi_clk``'s
own tree is balanced to ``clk`` at the registers that exchange data. Every port budget of the top is counted from the mean
register clock arrival of its clock, so the chip's registers that talk to the block must be clocked in balance with that mean.
At sign-off of run clean_0203497 (extracted) the ``clk`` registers are clocked at a mean of 3.447 ns after the port at
the slow corner, 2.176 ns at typical and 1.480 ns at fast, and the ``axi_clk`` registers at 3.695, 2.352 and 1.615 ns.
In functional mode every port register lies within 0.22 ns of its clock's mean at slow (0.214 ns on ``clk``, 0.166 ns
on ``axi_clk``); in shift mode, where the scan ports count as well, within 0.243 ns (0.242 ns on ``clk``).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum length
     - timing at the port
   * - ``rst_n``
     - ``clk``, the top and all four lanes
     - 8 ``clk`` cycles
     - asserted and released through synchronizers on ``clk``, 8.695 ns from the port to the top's synchronizer
   * - ``axi_rst_n``
     - ``axi_clk``, the register port and the settings
     - 4 ``axi_clk`` cycles
     - asserted asynchronously, released through a synchronizer, 17.39 ns from the port to that synchronizer

Both resets are active low and may be asserted and released at any time in function mode. ``rst_n`` takes effect at the
second ``clk`` edge after it falls, so ``clk`` must run while it is low. ``axi_rst_n`` holds the register port's readies and
response valids low at once and clears its registers at the third ``axi_clk`` edge. The lengths are derived in the
specification (section Resets), and what a reset of one domain alone does is in the interface note (section Resets of one
domain). Each lane takes the top's synchronized reset on its own ``rst_n`` and synchronizes it again, and STATUS shows
CORE_READY once the top and every lane are out of reset. In shift mode ``test_mode`` bypasses the synchronizers, and both
resets are timed as inputs of their clocks.

Scan and test ports
~~~~~~~~~~~~~~~~~~~

The block has full scan with muxed scan flops and 21 chains. No chain crosses a lane's edge or mixes ``clk`` and ``axi_clk``
registers. Each lane's four chains are brought out to ports of their own.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops a chain
   * - [4L+3:4L], lane L
     - 4 a lane
     - ``clk``
     - 442, 442, 442 and 443
   * - [19:16]
     - 4
     - ``clk``
     - 1,096, 1,096, 1,096 and 1,097 (top-build-4)
   * - [20]
     - 1
     - ``axi_clk``
     - 425 (top-build-4)

The lane's chain lengths come from the scan shift simulation (``scripts/sim_scan.py``) on the netlist of lane-build-8, in
which every chain shifted its pattern through in exactly its length. The top's come from the same check on the final netlist
of top-build-4 after its ECO round. The RTL ties ``scan_out`` low and the flow stitches the chains after placement, so only the
netlists shift.

``scan_en`` high selects the scan inputs and opens every clock gate. ``test_mode`` high bypasses both reset synchronizers.
The chip must hold both low in operation.

Top port budgets
~~~~~~~~~~~~~~~~

Every delay below is counted from the mean register clock arrival of its clock in the block. Inputs are driven by a
``sg13g2_buf_4`` and outputs load 10 fF. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function mode, maximum delay outside the block
     - shift mode
   * - ``s_bin0_*`` to ``s_bin3_*``
     - ``clk``
     - input 3.9 ns
     - 12 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 8.7 ns
     - 12 ns
   * - ``irq``
     - ``clk``
     - output 3.5 ns
     - 12 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 2.609 ns (30% of the period)
     - 12 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``axi_clk``
     - 5.217 ns (30% of the period)
     - 12 ns
   * - ``rst_n``, ``axi_rst_n``
     - ``clk``, ``axi_clk``
     - see Resets
     - 12 ns

The bin streams, the register port and the interrupt carry the specification's budgets. The test ports carry the project's
own 30% of the period, because the specification gives them none.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer and placing
   * - left
     - ``s_bin0_*``, ``s_bin1_*`` (68 pins)
     - Metal3, 1.2 x 0.2 um, each at the height of its lane's own pin
   * - right
     - ``s_bin2_*``, ``s_bin3_*`` (68 pins)
     - as on the left
   * - bottom
     - every other port (163 pins)
     - Metal2, 0.2 x 1.2 um, 4.8 um apart with 24 um between groups, 873.6 um in all, centred under the spine

The top edge has no pins. From left to right the bottom groups are lanes 0 and 1's chains, the AXI4-Lite write channels,
``clk``, ``axi_clk``, ``rst_n`` and ``axi_rst_n``, then ``scan_en``, ``test_mode``, the top's five chains and ``irq``, then
the read channels, and lanes 2 and 3's chains. Streams 0 and 2 enter between 1,099 and 1,180 um from the die's bottom
edge, and streams 1 and 3 between 487 and 568 um.

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

The block has one supply pair, VDD and VSS (1.2 V nominal, 1.08 V at the slow corner). Its supply pins are its TopMetal2
straps, horizontal lines 4.0 um wide in VDD and VSS pairs 5.0 um apart every 50.4 um over the whole die, with one pair
centred in the channel between the lanes. Beneath them the top's TopMetal1 runs upright in pairs of 3.2 um lines, about every
50 um, through the spine and the two side strips.

The top's share of the 3% IR-drop limit is 1.5% a rail. The sign-off of run clean_0203497 read 0.035% on VDD
and 0.042% on VSS, and ``make ir-total`` added the lane's drop to 0.110% and 0.118%. These figures are
static and take the supplies as ideal at every TopMetal2 pin shape. The limit covers the block from
its TopMetal2 pins down, and the drop of the chip's grid up to those pins is not in it.

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk`` at 115 MHz and ``axi_clk`` divided from it by two, with rising edges aligned at the block's pins, and both at 25 MHz
  with aligned edges in shift mode.
- Its own registers that talk to the block clocked in balance with the block's mean register arrival, as the port budgets are
  counted from it.
- The four bin streams from the FFT engines, cycle aligned, with the stream contract of the interface note (section Bin
  streams).
- An AXI4-Lite master on ``axi_clk`` and a receiver for the level interrupt ``irq``.
- ``rst_n`` and ``axi_rst_n`` for at least their minimum lengths, and ``scan_en`` and ``test_mode`` held low in operation.
- VDD and VSS on every TopMetal2 strap. Where the chip adds TopMetal2 wider than 5 um beside the block's straps over more than
  50 um, it must keep 5 um between them (TM2.bR).
- No signal routing of its own over the block. The block's signals use every layer up to TopMetal1, and its grid TopMetal2.

Known weaknesses
~~~~~~~~~~~~~~~~

Both levels pass sign-off, and the project's pending list is empty. In short:

- The top's setup margin at the slow corner is +0.064 ns (run clean_0203497), on the path from a bank's
  ``update_ready`` to its neighbour's sum; hold is +0.050 ns at fast in the top and +0.002 ns inside a lane in flat timing.
- ``net13684``, on paths of that kind in sign-off's setup report (399 fF at slow), runs from a driver below one bank to
  loads beside and above the next, round the banks; its placement is not fixed, and its wire changed between routings.
- The lane's timing rests on the flow platform's standard-cell Liberty (revision 0.1.3). With the kit's revision 0.1.4,
  lane-build-3 read -0.153 ns of setup at the slow corner, and the frozen lane was not timed with it.
- The lane's hold at the fast corner passes by 1.6 ps (release 1.0).
- The SRAM antenna ratio of 242.8 found by the stricter deck in top-build-1 (see Antennas) was not traced.
- The IR figures are static with ideal supplies at the TopMetal2 pins, and no bump or pad plan exists yet.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/mda_lane`` and ``build/handoff/mda_top`` from the
routed databases of a run (``HANDOFF_LANE_RESULTS`` and ``HANDOFF_TOP_RESULTS``, stage ``6_final``), and ``make signoff``
builds them last. A view that cannot be written fails the target. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - built from
     - leaves out
   * - GDS
     - the flow's ``6_final.gds``; the top's holds the lanes' and the SRAMs' layouts
     - nothing
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers``: the pins, every routing layer blocked over the outline, and the
       supply pins (the lane's on its TopMetal1 straps, the top's on TopMetal2)
     - antenna areas of the pins
   * - Verilog and power-pin netlists
     - the routed database, as sign-off exports it
     - fill cells (antenna diodes are kept)
   * - SPEF, one a corner
     - the kit's extraction rules and cut resistances, with the capacitance scaled 1.12 (slow), 1.0 (typical) and 0.88
       (fast)
     - at the top, the lanes' wiring, so coupling between top wires and the lanes' own wiring is not in it
   * - Liberty, one a corner
     - a session of its own for each corner, with that corner's SPEF and the functional constraints without
       ``set_driving_cell``; ``scan_en`` is left free and ``test_mode`` held at 0
     - any timing inside the block (the models give pin-to-register setup and hold, register-to-pin delays and the clock
       pin's clock-tree path), the shift mode's reset bypass, and the 5% OCV derate, which ``write_timing_model`` ignores
   * - SDC, one a mode
     - the project's constraints read on the layout at the slow corner and written by ``write_sdc``
     - the written reasons of the exceptions, which stay in the project's constraints

The port budgets in the written SDC refer to the register nearest the mean clock arrival at the slow corner. Sign-off
chooses that register again at each corner, so at the fast corner it can differ by a few picoseconds. The fast corner
pairs the standard cells at 1.32 V and -40 C with the SRAMs' views at -55 C, the kit's only fast SRAM corner. Every SRAM
has all three corners, so no figure rests on a typical-only model.

The lane's views were built and checked from lane-build-8: the GDS, the LEF and the netlists equal the flow's and
sign-off's, the Liberty has the LEF's 287 pins and every fast clock-to-output arc is shorter than its slow one, and every
connected net has parasitics in each SPEF. Run clean_0203497 built the views of both levels from its routed databases (the top's
after its ECO rounds), both of which passed sign-off.
