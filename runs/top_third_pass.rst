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

  Global route of that tree: the first route read -3.78 ns of setup at the result unit's bank read registers
  (``u_result_unit.bank_real``), which the stage's repair took to -1.66 ns, and then overflowed. Its congestion report put
  the overflow in the lowest strip and in the rows between pairs 0 and 1, on the settings bits (``set_*`` to ``cfg_*``)
  between the register port, up the right-hand column, and the core control, up the left one. The route's congestion
  iterations had reached 36 of 60 after 80 minutes when the run was stopped.

``region6``
  As ``region4``, with the register port below the banks beside the result unit and three passes that move every other
  cell halfway to the centroid of the pins it shares a net with (``TOP_REGION_RELAX_PASSES=3``). The tree estimate
  (slow)::

      lane 0 pin  0.576  registers  2.983 to  3.201 ns
      banks                      8  min  3.068  mean  3.104  max  3.161 ns
      flops on axi_clk         425  min  3.091  mean  3.123  max  3.148 ns
      flops on clk            4385  min  2.908  mean  3.105  max  3.363 ns

  The first global route read -6.24 ns of setup at pair 0's sum registers (``u_bank.sum_value``), which the stage's repair
  took to -1.94 ns.

Detailed route of the old tree
------------------------------

To confirm the layout fixes of the second pass (rows clear of the banks, the stream ports' hold cells as their buffers)
on a routed top while the new tree was tried, top-build-2's variant ``edge`` (the stock tree, global route with no
overflow) was taken to detailed routing at 8 threads. The violations fell from 40,968 to 73 in 15 iterations (about two hours),
then to 4 Metal2 shorts at the 35th iteration, where they stayed::

    Viol/Layer      Metal2
    Short                4

The 43rd iteration, on stubborn tiles, had run 20 minutes and reached 60% when the run was stopped after 3 h 44 min
with no database written. The flow now ends the top's detailed route after 40 iterations (``DETAILED_ROUTE_END_ITERATION``)
and leaves what is left to the ECO stage. The row-halo DRC and LVS fix, gate-level simulation and the crossings check are
therefore still unconfirmed on a top from the frozen RTL.

  A global route of that tree without repair (the route of the stage's first step, slow) spread the ``clk`` registers from
  3.00 to 3.74 ns (1 % to 99 %: 3.05 to 3.72 ns), the ``axi_clk`` registers from 3.15 to 3.25 ns and the banks from 3.25 to
  3.73 ns, while the lanes' pins came 0.7 to 0.85 ns later than estimated (1.27 to 1.42 ns). The branch from the port
  buffer to each side's lane buffer was still one net of about 2 mm.

``region7``
  The tree of ``region6`` built again from its placement, with repeaters every 300 um along each lane branch (out along the
  bottom and up the column) and the root delay's chain kept off the whole branch. The tree estimate (slow)::

      lane 0 pin  0.875  registers  3.282 to  3.500 ns
      banks                      8  min  3.364  mean  3.399  max  3.457 ns
      flops on axi_clk         425  min  3.091  mean  3.123  max  3.148 ns
      flops on clk            4385  min  3.204  mean  3.400  max  3.659 ns

  A global route of it without repair (slow)::

      lanes' pins 1.07 to 1.14 ns, registers 3.48 to 3.77 ns
      banks                      min  3.639  max  4.089 ns
      flops on axi_clk         425  min  3.152  mean  3.206  max  3.250 ns
      flops on clk            4385  min  3.380  mean  3.654  max  4.093 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - stock tree (edge)
     - region6
     - region7
   * - ``clk`` register spread at the tree estimate (ns)
     - 0.53
     - 0.46
     - 0.46
   * - ``clk`` register spread at global route, before repair (ns)
     - 3.05 (after repair)
     - 0.74
     - 0.71
   * - spread over ``clk`` registers and lanes' registers at global route (ns)
     - 3.05
     - 1.05
     - 0.71
   * - setup at global route after the stage's repair (ns)
     - -0.32
     - -1.94
     - not run

The trunk and the regions take the top's clock spread at global route from 3.05 ns to 0.71 ns, against the aim of 0.5 ns.
The latest registers are pair 1's upper bank's read and row registers, 0.4 ns after the mean. Their clock path at that
route (early arrivals, slow) shows the time going into the upper nets of the bank gate's subtree, which run along the
784 um strip::

    clk_tap_strip_1_left/X                                     2.15 ns
    ...g_bank[1].u_bank.u_gate.u_gate/GCLK  (sg13g2_slgcp_1)    2.42
    clkbuf_1_1_0_...bank_clk/X              0.18 pF             2.73
    clkbuf_1_1_1_...bank_clk/X              0.14 pF   +0.31     3.04
    clkbuf_2_3_0_...bank_clk/X                        +0.24     3.28
    ...read_data[41]/CLK                                        3.70 The regions cost data timing: the logic stays where global placement put it for the
registers' first places, so paths between moved registers run long (-6.24 ns at the first route of ``region6``, -1.94 ns
after the stage's repair), and three passes that move the logic after its registers did not help. Every cell of a region
needs to be placed in it by the global placer. Since the placer diverged with small held cells, the next try gives each
region an exclusive fence (``odb::dbRegion_create``) with its registers and the logic of their input cones, so that the
placer places both together, and leaves the crossbar and the logic shared between regions outside the fences.

Not done in this pass: detailed routing, GDS and sign-off of a top with the new tree, and the picture of its routed tree.
