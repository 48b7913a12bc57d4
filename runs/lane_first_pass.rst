Lane first pass: placement to GDS and sign-off
==============================================

We took the lane (``ROT_ITERATIONS`` = 12) from a fresh synthesis through clock tree, global and detailed routing, fill and
GDS, and ran the full sign-off on it. The flow ran on 8 threads. It took three builds of ``build/lane``. Each fix below
followed from the reports of the build before it.

Build 1: platform wire parasitics
---------------------------------

The first tree came out with one buffer driving 16 leaves, against the Liberty fanout limit of 8. The H-tree of a compact
group of 62 flops had four levels, all shorter than the 100 um buffer distance, so no level got a buffer::

    [INFO CTS-0027] Generating H-Tree topology for net _32082_.
    [INFO CTS-0028]  Total number of sinks: 62.
    clkbuf_0__32082_/X    8     16     -8 (VIOLATED)

Branching-point buffers every 30 um (``-branching_point_buffers_distance``, through ``CTS_ARGS``) cleared it, and every tree
net has held within 8 since. Global routing then showed no overflow (17% of the derated resources used) and +0.010 ns of
setup slack, and detailed routing ended with no violation. Sign-off failed on hold, port skew and the scan outputs:

.. code-block:: text

    fail hold/func/fast_1p32V_m40C: -0.24866 ns (at least 0), u_autospectrum.asp_rd_data[7]$_DFFE_PN0P_/Q
         to u_framing.sts_period$_DFF_PN0_/SCD; 43 of 3671 endpoints miss, by 1.551 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.74159 ns (at most 0.5), u_framing.start$_DFF_PN0_/CLK at 3.488, mean 2.746
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The hold misses were clock skew that no estimate before extraction showed. The mean register clock arrival at the slow corner
was 3.42 ns by the global-route estimate and 2.81 ns once extracted, and the spread grew from 0.67 ns to 1.04 ns. The
platform's layer values put 1.5 to 1.7 times the extracted wire capacitance on the same routes, and three to six times the
extracted wire resistance (2.5 ohm/um on Metal2 against 0.44 in the extraction rules). The tree builder had balanced the gated
branches, which are mostly long wires, against the free-running registers, which it had padded with up to 33 delay buffers.
Extraction shortened the wires and left the buffers as they were.

The scan outputs are tied low in the RTL, so they had no port buffer, and the stitch put the last flop of each chain straight
on the port while that flop also fed logic.

Build 2: fitted wire parasitics
-------------------------------

We fitted layer resistance and capacitance to the extraction rules on the routed lane (net capacitance and resistance
against the global route's layer lengths, 29,600 nets), with the kit's 20 ohm cuts, and set them as the flow's
``LAYER_PARASITICS_FILE`` (``flow/common/layer_rc.tcl``). On the build 1 database the new estimate gave every clock group
within 0.16 ns of its extracted arrival, and hold at -0.209 ns against -0.219 ns extracted. The scan stitch now puts a buffer
in front of a scan output that has none.

Hold, setup and port skew then passed. Six SRAM address pins broke the slew limit at the slow corner. Each address net runs
to both accumulator SRAMs, along their pin edges, where the extracted capacitance was 1.8 times the estimate::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_period_acc.u_sum_low.u_macro/A_ADDR[8] 0.8178 ns (at most 0.5952)

Build 3: slew margin
--------------------

Repair now aims 40% inside the slew limit and 20% inside the capacitance limit. It split the address nets, one buffer for
each SRAM, and every sign-off check passed. The full run (both modes, every check, DRC included) ended::

    PASS  drc          3 of 3 items passed, 3857 s
    SIGNOFF PASS mda_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The record check had no earlier figures to compare with, so this run wrote the lane's rows of ``runs/signoff.csv``.

Results
-------

Timing is from fresh sessions with one corner loaded: placement or global-route estimates up to global route, and sign-off's
extraction for the routed layout. Setup is at the slow corner; hold is given at the fast corner and, where it was worse,
at the slow one.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - build 1
     - build 3
   * - clock tree
     - setup WNS, TNS (ns)
     - +0.041, 0
     - +0.813, 0
   * - clock tree
     - hold, fast / slow (ns)
     - +0.052 / +0.115
     - +0.053 / +0.195
   * - global route
     - overflow
     - 0
     - 0
   * - global route
     - setup WNS, TNS (ns)
     - +0.010, 0
     - +0.275, 0
   * - global route
     - hold, fast / slow (ns)
     - +0.051 / +0.068
     - +0.051 / +0.194
   * - detailed route
     - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off
     - setup WNS (ns)
     - +0.057
     - +0.178
   * - sign-off
     - hold, worst corner (ns)
     - -0.339 (slow)
     - +0.032 (fast)
   * - sign-off
     - port skew, slow corner (ns)
     - 0.742
     - 0.277
   * - sign-off
     - placed cells, cell area (um2)
     - 29,621, 394,409
     - 29,528, 392,204
   * - sign-off
     - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - sign-off
     - static IR drop, power (typical corner)
     - 0.09%, 8.93 mW
     - 0.09%, 8.63 mW
   * - flow
     - synthesis to GDS, 8 threads
     - 20 min
     - 15 min

Build 3's routing: 7.0 minutes of detailed route, global route 1.7 minutes, clock tree 0.7 minutes. The die stays at
1,840.32 x 782.46 um.

Notes
-----

- 151 antenna diodes stand beside the first gate of every input port (``flow/common/edge_diodes.tcl``), because the lane's
  abstract carries no antenna areas. The gates that the lane's outputs drive are in the top, which places their diodes.
- The flow's GDS has its pins on datatype 2 with labels on datatype 25. DRC and LVS passed on it as streamed, so no copy of
  the pin shapes was needed.
- The flow's own slack reads the scan enable's path to the root gate (+0.004 ns at global route), because it leaves
  ``scan_en`` free. Sign-off holds ``scan_en`` at 0 in the functional mode, so that path is not timed there.
- Not checked: the stricter antenna deck of the kit, which counts only diodes, and the wires that the top adds to the lane's
  pins. Sign-off's antenna check covers the lane's own wiring.

.. image:: lane_routed.png

The routed lane: the SRAM row along the top edge (accumulator low, accumulator high, autospectrum from the outer edge), the
half-filled band under it with the SRAMs' hold cells, and the logic band below.
