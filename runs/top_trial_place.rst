Top trial placement
===================

The first placement of ``mda_top`` (flow of commit c89157d, 8 threads) used an abstract of the lane written from the lane's
placed trial database at 16 iterations (no clock tree), with one Liberty view per corner, each from a session of its own.

Floorplan
---------

The die follows from the lane abstract, with every figure a whole number of 0.48 um sites or 3.78 um rows:

- width 2 x (20.16 edge strip + 1,840.32 lane) + 1,000.32 spine = 4,721.28 um
- height 2 x (22.68 edge strip + 824.04 lane) + 56.70 channel = 1,750.14 um

The channel of 56.70 um (15 rows) is under the specification's 60 um. The eight banks stand centred in the spine as four
face-to-face pairs, the upper bank R0 over the lower bank MX with their pins facing a 120.96 um strip between them. Each pair is
the pair of banks that shares an adder in the RTL (banks 2p and 2p+1). Below the last pair 281.9 um of spine is left for the
result unit, the sequencer and the register port, beside the bottom-edge pins.

Global placement first pushed overflow from the spine into the channel and the outer strips, and detailed placement then failed
(DPL-0036). Hard blockages now cover everything outside the spine except a window beside each lane's stream pins.

Results
-------

From ``reports/.../place_report.txt`` after detailed placement::

    setup slow  wns    0.183 ns  tns      0.000 ns
    setup fast  wns    3.614 ns  tns      0.000 ns
    hold  slow  wns   -0.699 ns
    hold  fast  wns   -0.290 ns
    cells standard        28164
    cells flops            4810
    cells clock_gates        70
    cells buffers          3985
    cells ties              879
    cells area             504802 um2

All hold misses are on the banks' ``A_DIN`` inputs, the SRAM input hold that the delay cells beside the bank pins will carry
after the clock tree. The shared tie script brought the ties from 4,648 to 879. The spine fills to between 0.35 and 0.64 per
50 um band before the clock tree and hold cells.

.. image:: top_placed_trial.png

Not done in this run: the lane abstract predates the change to 12 iterations and has no clock tree, so the top's hold figures
say nothing yet. No clock tree, routing or sign-off check was run.
