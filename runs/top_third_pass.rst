Top third pass: a clock tree laid out for the spine
=====================================================

The second pass traced the top's clock spread to nets that the tree builder draws straight across a bank, where no
vertical layer below TopMetal1 is free, and that the router then takes round the banks on weak gate outputs. In this pass
the top's registers are kept in the regions that their pins face, and ``clk`` reaches each region through a trunk of our
own in the columns beside the banks (the specification, section Top clock tree). The design review of that plan gave CT-1
to CT-3 before the first trial. Every trial starts from the frozen RTL (top-build-2's synthesis and the lane of
lane-build-8), runs at 6 threads in a flow variant of its own in ``build/top``, and is judged at global route.

Placement with regions
----------------------

``flow/top/regions.tcl`` moves each unit's registers into its region after global placement and puts every clock gate at
the centroid of its registers. Three ways of placing the logic around the moved registers were tried:

- Registers held (FIRM) and the rest of the logic taken out and placed again by an incremental global placement: the
  placer diverged (GPL-0305) with its overflow stuck at 0.34.
- Registers moved and held before the main, timing-driven global placement, after a first placement without timing: the
  overflow rose from 1.47 to 1.48 and the wire length grew tenfold in 800 iterations, and the run was stopped.
- Registers moved after global placement with the logic left where the placer put it, and the detailed placer legalizing
  the moved cells. This is kept. Moved registers are spread over a 40 um band along their region's edge, since clamped to
  the edge they piled up and left the detailed placer no room.

Trials
------

``region``
  Registers moved to the region edge, control logic below the banks only, one trunk buffer a column. The tree estimate
  spread the ``clk`` registers from 3.06 to 3.87 ns (slow). Global route stopped when the detailed placer could not place
  31 hold and input buffers of the right-hand stream ports (DPL-0036): the side strips open only 20 um above and below
  the stream pins. The windows are 120 um since.

``region3``
  Spread moves, the control region widened into the columns beside the lowest pair (CT-1), regions for the window port and
  the reference select (CT-2), the stream windows at 120 um, and repair margins of 40% on slew and 20% on capacitance as
  in the lane. The tree estimate spread the ``clk`` registers from 2.87 to 3.49 ns. A global route of that tree without
  repair spread them from 3.08 to 4.63 ns, with the lanes' pins at 1.62 to 1.69 ns (slow)::

      clk (in)                               0.48 pF  slew 1.67 at the lanes' buffer   0.92 ns
      delaybuf_143_clk/X (sg13g2_buf_16)     0.38 pF  slew 0.58 at the strip 2 tap     0.27 ns of wire

  Three causes were read off the clock paths. The control region, three boxes in a U, gave the core control's gated tree a
  centroid in the lowest strip, so its root net climbed across a bank from the control area. The port itself drove the
  lanes' branch buffers 1.5 mm away. And the column trunks were long tree nets (0.38 pF), slower routed than estimated.
  The first route also read -5.29 ns of setup at the result unit's gate enable, through the reset net's weak drivers
  (``sg13g2_nand2b_1`` into 0.30 pF with 2.8 ns of slew), which the stage's repair took to -0.61 ns. The run was stopped in
  the route's congestion iterations.

``region4``
  Each control group in one rectangle (the result unit below the banks, the core control and sequencer up the left column
  beside the lowest pair, the register port up the right one), the rows between pairs blocked, a buffer at the ``clk``
  port ahead of the lanes' branches, and each column trunk a chain of buffers 150 um apart with every tap on the chain
  buffer nearest to it. A first try of its tree took the port buffer's own output into the root delay's chain, which left
  the lanes unclocked, and was stopped; the chain now skips the net's driver. The tree estimate (slow)::

      lane 0 pin  0.576  registers  2.983 to  3.201 ns
      banks                      8  min  3.071  mean  3.107  max  3.171 ns
      flops on axi_clk         425  min  2.845  mean  2.903  max  3.040 ns
      flops on clk            4385  min  2.916  mean  3.107  max  3.332 ns
