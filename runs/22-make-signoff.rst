Run 22: all five releases again from an empty build folder, at the release's last commit
========================================================================================

Run 22 is one ``make signoff SIGNOFF_FLAGS=--record`` at f1fa289, in a clean clone with an empty build folder, at ``nice -n 5`` on all 15 cores, from 15:58:02 to 20:30:17 (4 h 32 min). Since run 21 (5a5cab4) the build's inputs changed in the spare reach check alone, which now writes every register beyond the reach to a list (``SPARE_BEYOND``); the rest are records and documents. Beside it ran only the scratch readings of the spares' reach below, single OpenROAD sessions on two threads. After it, CI of f142366, which carries this record, passed with an empty HOME (20:32 to 20:46).

Results
-------

========================= ================================== =============================================
level                     verdict                            checks
========================= ================================== =============================================
release 1.0               SIGNOFF OPEN                       bench and coverage open on ``test=bist``, its
                                                             two rows; 26 passed
release 1.1               SIGNOFF PASS                       29 passed
release 1.1 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.2               SIGNOFF PASS                       29 passed
release 1.2 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.3               SIGNOFF PASS                       29 passed
release 1.3, release bars SIGNOFF PASS                       30 passed
release 1.3 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
release 1.4               SIGNOFF PASS                       29 passed
release 1.4, release bars SIGNOFF PASS                       30 passed
release 1.4 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =============================================

Each density run's failing rules are its pending rows, and none is failing without one (read from each run's ``report.json``). The clean clone has no locked limits beside it, so the lock check was not applicable, as in runs 19 to 21.

The final DEFs and netlists of all five releases are run 21's byte for byte, and the sign-off's parasitics of release 1.4 at slow equal run 21's after their header. ``--record`` rewrote ``runs/signoff.csv`` with the same figures to the last digit, so the file is unchanged.

Own scripts: those of releases 1.0 to 1.3 passed. Release 1.4's step ended with exit 2 on its two listed misses, with run 21's figures:

* ``make spare-reach``: 210 of the 3,048 registers, latches and clock gates beyond 130 um of the 80 complete clusters, the farthest ``u_trim_table.trim_written`` at 305.5 um. The list that it wrote, ``build/checks/eco4/spare_reach_beyond.txt``, equals ``runs/21-spare-reach-beyond.txt`` below its header.
* ``make eco4-fill-timing``: with the fill joined to VSS, setup +0.096 ns at slow (+0.335 ns without fill by the same extraction), hold +0.046 ns at fast, clk_core insertion 2.309 ns and skew 0.315 ns at slow, all passing; the spares' reach under fill is 0.0 um against 305.5 um, which fails.
* Passed: scan shift (3,005 of 3,005 scan flops on the eight chains), the clock tree, idle power (4.6% of full load against 15%), the Liberty views against the sign-off's timing (largest difference 0.032 ns) and against the timing with fill, view-sta, and the stricter antenna deck (only the port net ``bist_b_addr[0]`` at 201.3), which failed on release 1.3's GDS as it must.

The ``tool:`` row on the fill's extraction was tried again with signoff 1.6d: the sign-off's parasitics of releases 1.2 and 1.3 in this run are equal at slow and at fast once the header lines (date, version, program, vendor) are left out, so the sign-off's timing still leaves the fill out, and the row stays.

The reach against each register's own margin
--------------------------------------------

The reach of 130 um rests on the macro's tightest setup margin (physical plan, section Spare cells). A scratch script outside make read, on release 1.4's final database of runs 21 and 22, each of the 210 listed registers' worst setup slack at slow over its data inputs in the functional mode, and set it against the delay t(d) that one spare gate adds at the register's distance d to its nearest complete cluster:

* with the sign-off's parasitics, 209 of the 210 keep a positive margin; ``u_apb_if.core_rdata[12]`` does not (+0.485 ns against t = 0.540 ns at 232.6 um). The same figures came from both runs' databases.
* with the fill timing's parasitics (run 21), 206 keep one; ``core_rdata[12]`` (+0.096 against 0.540 ns), ``core_rdata[13]`` (+0.426 against 0.537 ns at 231.1 um), lane 1's flag ``spare_channel_upper_trim_02_reg`` (+0.516 against 0.623 ns at 278.9 um) and ``u_ramp.g_lane[3].ramp[19]`` (+0.496 against 0.519 ns at 220.8 um) do not.

This reading is not a check of the project and changes no limit: ``make spare-reach`` still holds every register to 130 um, and the integration notes and release notes give these figures beside the miss.

Time
----

=================================== ============== ============== ==============
step reached                        run 20         run 21         run 22
=================================== ============== ============== ==============
release 1.0 final database          1 h 14 min     1 h 15 min     1 h 10 min
release 1.1 final database          1 h 21 min     1 h 23 min     1 h 17 min
release 1.2 final database          1 h 43 min     1 h 43 min     1 h 40 min
release 1.3 GDS                     1 h 51 min     1 h 52 min     1 h 50 min
release 1.4 GDS, end of the chain   2 h 08 min     2 h 12 min     2 h 12 min
release 1.4 release-bar run ended   3 h 43 min     4 h 04 min     4 h 02 min
last step ended                     3 h 53 min     4 h 15 min     4 h 32 min
=================================== ============== ============== ==============

Each slotted run from the time it took its slot (``slot.sh`` lines in the log), and the own scripts from their start:

===================== ========= ========= ===== ===================== ========= ========= =====
step                  start     end       slot  step                  start     end       slot
===================== ========= ========= ===== ===================== ========= ========= =====
full-signoff          17:07:53  17:48:31  early eco4-signoff          18:09:40  18:51:40  late
eco1-signoff          17:15:32  17:56:56  early eco4-density          18:51:40  19:35:17  late
density               17:48:33  18:28:36  early eco4-release          19:35:19  20:00:15  late
eco3-density          17:57:01  18:38:20  early own-scripts           18:09:40  19:54:04
eco2-density          18:28:39  19:11:53  early eco1-own-scripts      18:09:40  19:48:06
eco2-signoff          18:38:24  19:31:08  early eco2-own-scripts      18:09:40  19:18:49
eco3-signoff          19:12:04  20:06:28  early eco3-own-scripts      18:09:40  19:26:12
eco3-release          20:06:28  20:30:17  early eco4-own-scripts      18:14:48  19:50:40
===================== ========= ========= ===== ===================== ========= ========= =====

The chain ran as in run 21, but the run ended 17 minutes later. The two early slots go to whichever waiting run looks first, every 15 s, and in this run release 1.3's sign-off took one only at 19:12, after three density runs and release 1.2's sign-off; its release-bar run, which waits for it, then ran alone at the end (20:06 to 20:30). In run 21 release 1.3's sign-off took its slot at 09:50 and the last step ended with release 1.4's own scripts. The order in the early pool is not set by make, so the run's length moves by about a quarter of an hour from run to run; giving release 1.3's sign-off the first free slot after release 1.1's would end the run earlier, and is not done.

Memory
------

``build/signoff/status/load.txt`` sampled the memory in use every 20 s. The peak was 30.6 GB of the 47 at 19:24:33, against 34.0 GB in run 21, and three samples were above 30 GB (19:24:13 to 19:25:13), when the sign-off runs of releases 1.2 and 1.3, release 1.4's density run and the own scripts of releases 1.0, 1.1, 1.3 and 1.4 ran together. Which processes made the peak is read from the step times above, not measured.

Still open
----------

* ``eco4-spare-reach`` and ``eco4-fill-timing`` in ``signoff/pending``, as in run 21: any fix that uses a spare takes its cluster out of the count, so the reach of 130 um cannot hold for every register after one fix.
* The early pool's order (above).
* The fill-timing's ``tool:`` row stays (above).
