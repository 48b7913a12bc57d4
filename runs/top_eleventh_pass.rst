Top eleventh pass: one uninterrupted ``make signoff`` from a clean checkout (run clean_0203497)
=============================================================================================

The tenth pass signed the top off on a build assembled from several commits' rounds. This pass runs the whole recipe
once, at 0203497, as CI would see it: a fresh clone, an empty build folder (a link to a new folder under
``/var/cache``), an empty home, and only the machine's tools::

    git clone <repository> checkout && cd checkout && ln -s <empty folder> build
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> /usr/bin/time -v make signoff

It ran from 17:11 to 21:02 UTC on 2026-12-27 at 8 threads (``NUM_CORES``), with nothing else running beside it, and
ended with exit status 0 after 3 h 50 min 59 s (peak resident memory 6.6 GB). Excerpts of its logs are in
``runs/clean_0203497_excerpt.txt``, and the layout picture of the signed-off top in ``runs/top_routed_clean_0203497.png``.

Result
------

- ``mda_lane``: **SIGNOFF PASS, 29 checks** (lock, frozen, rebuilt, levels and faults not applicable): setup
  +0.470 ns at slow, hold +0.002 ns at fast, DRC and LVS clean, record 24 of 24.
- ``mda_top``: **SIGNOFF PASS, 31 checks** (lock not applicable outside the project's folder, frozen and rebuilt not
  applicable): setup +0.064 ns at slow, hold +0.050 ns at fast, recovery and removal met, electrical 19 of 19 (no pin
  over a slew, capacitance or fanout limit), DRC 0 markers, LVS clean, record 25 of 25. Cell area 652,039 um2, power
  52.62 mW, port skew 0.242 ns, register clock slew 101 ps at typical, static IR drop 0.042%.
- Every own check exited 0 on the final netlists, GDS and sign-off reports: four-state reset (6,970 cycles), both
  latencies (every lane and bank pair, every reference pair), scan shift (21 top chains, 4 lane chains), TopMetal2
  spacing, idle ratio (9.62% after DONE, 9.62% armed, 10.42% in a pause), flat timing (setup +0.064 ns at slow, hold
  +0.002 ns inside lane 3 at fast, update bus +0.161 ns at fast), clock tree, and IR sum (0.110% VDD, 0.118% VSS over
  both levels).
- ``make handoff`` wrote the views of both levels (GDS, LEF, netlists, Liberty and SPEF at each corner, SDC of each
  mode) and exited 0.

The rounds
----------

==========  ======================  ===========================================  =============================
round       kind                    repair                                       detailed routing (elapsed)
==========  ======================  ===========================================  =============================
1           fixed                   7 sized, 10 buffered; 107 instances,          21 min 27 s, then 3 min 5 s
                                    160 nets                                      and 1 min 18 s
2           fixed                   2 sized, 1 buffered; 13 instances, 43 nets    25 min 14 s
3           fixed                   1 sized, 1 buffered; 4 instances, 10 nets     6 min 26 s
4           closing (source setup   18 sized, 3 buffered; 28 instances,           9 min 36 s, then 1 min 22 s
            -0.130 ns)              114 nets
5           closing (source setup   2 buffered; 2 instances, 2 nets               1 min 20 s
            +0.034 ns, one pin)
6           closing (source setup   nothing to repair: round 5's result is        --
            +0.034 ns, none)        variant ``eco``
==========  ======================  ===========================================  =============================

The same as the tenth pass
--------------------------

The run's results were compared, file by file (md5), with the build that the tenth pass signed off (the build folder of
run clean_d15a42a, with round 3 from 936c957, round 4 from a5a856a and rounds 5 and 6 from 7e98470):

- the lane's ``6_final.v``, its three Liberty views and its LEF as the top reads them: equal;
- the top's ``3_place.odb``, ``4_cts.odb`` and global-route guides: equal (``5_1_grt.odb`` differs in bytes only, as
  between earlier builds, with the same guides and the same slack);
- the top's ``5_2_route.odb`` and the finished base ``6_final.odb``: equal;
- each round's ``6_final.odb`` and ``6_final.v``, rounds 1 to 5, and variant ``eco``'s ``6_final.odb``: equal. The GDS
  differs in bytes (the file's header holds the time it was written).

So the signed-off top of the tenth pass is what ``make signoff`` at 0203497 builds from nothing, and its sign-off
figures above are the same as that pass's.

Time
----

=======================================================  ==================  =========
step                                                     from (UTC)          elapsed
=======================================================  ==================  =========
lane to GDS, and its views for the top                   17:11:21            14 min
lane sign-off (beside the top's build)                   17:25               38 min
top from synthesis to its finished base                  17:25:30            74.5 min
of which the base's detailed routing                                         58 min
ECO rounds 1 to 6, with sign-off's extraction before each 18:40:02            107 min
top sign-off                                             20:27:25            28 min
own checks after it, and the hand-off views              20:55:37            7 min
=======================================================  ==================  =========

The tenth pass had estimated about 6 h 40 min from the runs of the ninth and tenth passes, whose base detailed routing
took 1 h 30 min to 1 h 41 min and whose rounds' routing 39 and 56 min in rounds 1 and 2. This run took 3 h 51 min; its
base routing took 58 min and its rounds' routing 25 and 25 min, at the same thread count and with the same results.
The cause of the difference was not established; the earlier figures are kept in the tenth pass's record.

Release bars and the record
---------------------------

After the command had ended, the sign-off command ran three more times on the same build, each with its own ``--out``
(``runs/clean_0203497_release_excerpt.txt``):

- run clean_0203497_release: ``--release`` on both levels: ``mda_lane`` SIGNOFF PASS (29 checks), ``mda_top`` SIGNOFF
  PASS (31 checks). Its DRC of each level notes "the kit's extra rules were not run: this is a release of over 10,000
  cells", and took 771 s on the top against 1,606 s in the full run of ``make signoff``, whose DRC has no such note.
- run clean_0203497_rec: ``--record`` on the top, from a second clone of 0203497 whose build folder is the run's:
  SIGNOFF PASS (30 checks; the record check is not applicable when recording). Its ``runs/signoff.csv`` replaces the
  top's rows that came from variant margin_eco5: setup +0.0638 ns (was +0.1536), hold +0.0505 ns (was +0.0471), cell
  area 652,039 um2 (651,596), power 52.62 mW (52.51), wire length 3,458,080 um (3,442,170), 25,646 timed endpoints
  (25,642). The lane's rows are unchanged.
