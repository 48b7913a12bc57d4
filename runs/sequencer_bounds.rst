Sequencer bounds
================

Run seq-bounds: the figures of the specification's Sequencer section for DONE, ERROR and ABORTED, with ERROR counted
from the stream ports and ABORTED from the last ABORT taken. The RTL of the top and the lanes in the tree at 2fc9f14
(unchanged since 0155d55), with the package's rotator iteration count set to each of 12 to 18, simulated with Icarus
Verilog.

What was run
------------

A probe bench drove the top's AXI4-Lite port and the four stream inputs. It configured a measurement (N = 8, 10, 12, 16,
100 or 512 bins; P and R of 1 to 3 with P x R at most 4), started it, and drove streams that either kept the contract or broke it once: a
``tlast`` early or missing, ``tvalid`` low inside a period, one lane early or late against the others, or a lane that
missed the arming ``tlast``. The breach was placed in the start settle window, in the first period and in later periods,
on lane 0, 2 or 3 or on all four. ABORT was written once, twice (the second 0 to 59 cycles after the first) or after a breach.
The bench took the breach cycle as the first cycle at which the driven streams left a conforming reference, and measured
to the first cycle in which STATUS showed DONE, ERROR or ABORTED. 354,384 cases ran, 17,016 to 134,652 at each iteration
count. The bench is a probe and is not kept in the tree; it asserts nothing, and the figures below are its maxima.

What came out
-------------

Every case with a breach ended with ERROR and every case with an ABORT and no breach with ABORTED.

.. list-table::
   :header-rows: 1

   * - iterations (S = ceil(iterations / 2))
     - DONE after the last bin
     - ERROR after the breach
     - ABORTED after a single ABORT
     - ABORTED after the last of two ABORTs
     - ABORTED after the first of two ABORTs
   * - 12 (6)
     - N + 39
     - 46
     - 39
     - 31
     - 49
   * - 13, 14 (7)
     - N + 40
     - 47
     - 40
     - 32
     - 49
   * - 15, 16 (8)
     - N + 41
     - 48
     - 41
     - 33
     - 51
   * - 17, 18 (9)
     - N + 42
     - 49
     - 42
     - 34
     - 51

ERROR after a breach goes past S + 36 only for a breach two to five cycles after the first stream cycle of the measurement
(the start settle window), up to S + 40 for a ``tlast`` early at bin 1 of the first period; from the sixth cycle on it stays
within S + 36. Counted from the first ABORT, a second ABORT moves ABORTED later
than the single-ABORT figure, because every ABORT taken restarts the sequencer's count of idle cycles before the finish; counted
from the last ABORT it stays within it. With an ABORT taken after a breach (4,056 cases at 12 and 18 iterations), ERROR came
within S + 36 of the breach or within S + 33 of the last ABORT in every case.

Not covered: iteration counts outside 12 to 18, and stream breaches other than the five kinds above.
