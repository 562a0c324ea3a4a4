Run 19: all five releases in one make signoff
=============================================

Run 19 is one ``make signoff SIGNOFF_FLAGS=--record`` at aa805aa, in a clean clone with an empty build folder, on all 15 cores, from 19:19:17 to 23:49:50 (4 h 31 min). It built releases 1.0 to 1.4 as one chain, ran each release's sign-off run, density run and own scripts beside it, and ran releases 1.3 and 1.4 under the release bars as steps of their own. Beside it ran one CI run of the same commit at nice 10 (19:45 to 19:58, passed), and after it one of b0a71c4 (23:51 to 00:05, passed) and, by hand, the Liberty views against the timing with fill of releases 1.3 and 1.4 (below).

What changed in make signoff
----------------------------

Commit aa805aa changed ``make signoff`` in two ways before the run:

* The sign-off, density and release-bar runs wait for a slot (``scripts/slot.sh``, one lock file a slot). Releases 1.0 to 1.3 share two slots, and release 1.4 had two of its own, so that its runs never waited for the earlier releases'. This replaced the change after run 17 that chained the density runs one after another, which with run 17's step times would have ended about 5 h 30 min in.
* ``make eco3-release`` and ``make eco4-release`` run ``signoff run ... --release`` once the release's sign-off run has written its rows of ``runs/signoff.csv``.

Time
----

=================================== ============== ==============
step reached                        run 17         run 19
=================================== ============== ==============
release 1.0 final database          1 h 29 min     1 h 15 min
release 1.1 final database          1 h 38 min     1 h 21 min
release 1.2 final database          2 h 06 min     1 h 45 min
release 1.3 GDS                     2 h 16 min     1 h 53 min
release 1.4 GDS, end of the chain   (none)         2 h 15 min
release 1.4 release-bar run ended   (none)         3 h 26 min
last step ended                     3 h 41 min     4 h 31 min
=================================== ============== ==============

Each slotted run, from the time it took its slot (``slot.sh`` prints it) to its end, and the other steps from their start:

===================== ========= ========= ===================== ========= =========
step                  start     end       step                  start     end
===================== ========= ========= ===================== ========= =========
full-signoff          20:34:03  21:11:36  eco4-signoff          21:33:52  22:21:19
eco1-signoff          20:40:48  21:21:17  eco4-density          21:33:52  22:13:37
eco2-density          21:11:39  22:10:02  eco4-release          22:21:27  22:45:12
density               21:21:19  22:30:08  eco4-own-scripts      21:42:25  22:41:54
eco3-signoff          22:10:03  23:03:17  eco4-view-sta         22:21:29  22:22:58
eco2-signoff          22:30:13  23:13:29  own-scripts           21:33:52  22:54:30
eco3-release          23:03:17  23:25:28  eco1-own-scripts      21:33:52  22:54:51
eco3-density          23:13:35  23:49:50  eco2-own-scripts      21:33:52  22:53:35
view-sta              21:11:36  21:12:32  eco3-own-scripts      21:33:52  22:54:40
===================== ========= ========= ===================== ========= =========

Release 1.4's steps had all ended by 22:45, 3 h 26 min in. ``make signoff`` listed every step with exit 0 but release 1.4's own scripts (exit 2, on their listed misses, below), and so failed. The rest of the run went to the two slots of releases 1.0 to 1.3: their eight runs took 6 h 00 min of slot time between them (from 22 to 69 minutes each), and make gave the first free slots to the density runs of releases 1.1 and 1.2, so release 1.3's sign-off run waited from 21:12 to 22:10 and its release-bar run started at 23:03.

Memory
------

``build/signoff/status/load.txt`` sampled the memory in use every 20 s. The peak was 41.8 GB of the 47 at 21:57, and the memory in use stayed above 38 GB for 57 samples (about 19 minutes) between 21:48 and 22:09. Then four slotted runs overlapped (the density runs of releases 1.1 and 1.2 and both of release 1.4's) with the own scripts of all five releases, which make's job server ran side by side (five Verilator builds of about 1.5 GB each, and the stricter antenna deck on release 1.4's GDS and on release 1.3's). At 22:01 the largest processes were the main process of one of release 1.4's two runs (6.0 GB) and up to 1.8 GB for each KLayout lane. From about 22:03 on, the processes of releases 1.0 to 1.3 had their OOM score raised by hand, so that one of theirs, not one of release 1.4's, would have been ended first. Nothing was ended.

After the run, three changes went in that this run did not exercise:

* The steps of releases 1.0 to 1.3 run with their OOM score raised (``choom -n 500``) from the start.
* Release 1.4 has one slot, and its density run waits for its sign-off run. Its two runs overlapped in the 19 minutes over 38 GB, and release 1.4's last step ended 1 h 05 min before the run did, so one slot would have taken about 6 GB off the peak (the density run's KLayout lanes and the run itself) and, with run 19's step times, added nothing to the run's time.
* Release 1.4's own scripts run in three phases (below).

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
release 1.3, release bars SIGNOFF PASS                       30 passed (goals 7 of 7, record 22 of 22,
                                                             frozen 13 of 13)
release 1.3 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
release 1.4               SIGNOFF PASS                       29 passed
release 1.4, release bars SIGNOFF PASS                       30 passed
release 1.4 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =============================================

Release 1.4's counts are one lower than in run 18, which ran in the working checkout: the clean clone has no locked limits beside it, so the lock check had nothing to compare and was not applicable, as in run 17. ``signoff lock`` in the working checkout gave LOCK PASS (0 of 1 locked files missing or changed).

``--record`` rewrote the rows of all five releases and left ``runs/signoff.csv`` unchanged, so every recorded figure came out as in runs 16 and 18. Release 1.3's and release 1.4's final databases, DEFs and netlists are run 17's and run 18's byte for byte, and so are release 1.4's fill files; their GDS differ from those runs' only in the header dates (KLayout's layout comparison finds them equal).

Own scripts
-----------

The own scripts of releases 1.0 to 1.3 passed, release 1.3's timing with fill with run 16's figures (setup +0.362 ns at slow, hold +0.044 ns at fast, the spares' reach 131.4 um; 7.3 um with no guard, as it must fail). Release 1.4's step ended with exit 2 on its three listed misses, with run 18's figures: the spares' reach (569 registers beyond 130 um, the farthest at 341.9 um), the timing with fill (setup +0.057 ns at slow, hold +0.046 ns at fast, reach 0.0 um) and the Liberty views against it. Its stricter antenna deck passed (only the port net ``bist_b_addr[0]`` at 201.3), and failed on release 1.3's GDS as it must.

The Liberty check against release 1.4's timing with fill ran too early. Under make's job server it started at 22:13:50, while the fill timing was still extracting, compared the slow corner and failed on the typical and fast ones for want of their parasitics. Run by hand once the fill timing had ended (``make eco4-liberty-fill`` on this build), it gave run 18's result: 11 of 622 arcs beyond 2% of the period, 9 at slow and 2 at typical, the largest 0.329 ns at ``scan_out[0]``. Release 1.4's own scripts now run in three phases, the checks that read the views and the GDS, then the fill timing, then the Liberty views against it.

The same comparison on release 1.3, run by hand on this build (the command of ``make eco3-liberty-fill``, which is now among release 1.3's own scripts), finds 13 of 622 arcs beyond 2% of the period, 11 at slow and 2 at typical, the largest 0.362 ns at ``scan_out[0]`` at slow; its clock insertion in the views is 0.067 ns short of the timing with fill at slow. After the run, ``make eco3-liberty-fill`` itself ran on this build at b0a71c4, the fill timing first (passed, with run 16's figures), and failed on the same 13 arcs. The arcs that miss on release 1.4 are the outputs ``scan_out[0]``, ``[1]``, ``[5]`` and ``[6]``, ``m_axis_tdata[12]`` and ``[68]`` and ``bist_a_dout[8]``, and the setup of ``scan_in[1]`` and ``[5]``; release 1.3 adds ``bist_b_dout[27]`` and the hold of ``scan_in[1]``. Read from release 1.4's database, each of these ports is joined to its register by one unbuffered net that spans 451 to 1,164 um (half-perimeter), from the register to the port's buffer (``scan_out[0]`` and ``m_axis_tdata[12]`` share one, chain 0's last register), driven by a register of the smallest size. None of these nets is among the guarded nets, so fill lies as close to them as its keep-off allows. Other ports with nets as long, ``scan_out[2]`` and ``[4]`` (1,294 and 1,095 um), stay within the bound, and no layer-by-layer reading of why was made. Both misses stand in ``signoff/pending``.

The tool row again
------------------

The sign-off's parasitics of release 1.3, which carries fill shapes, equal release 1.2's at all three corners apart from their header lines (compared in this run's sign-off folders), so the ``tool:`` row on the fill's extraction stays as it is.
