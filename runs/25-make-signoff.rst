Run 25: all six releases, with the stricter antenna deck on releases 1.0 to 1.3
===============================================================================

Run 25 is one ``make signoff SIGNOFF_FLAGS=--record`` at 26c790f, in the working checkout at ``nice -n 5`` on all 15 cores, from 04:51:48 to 07:14:53 (2 h 23 min). It is the first ``make signoff`` that runs ``make antenna-strict-1.0`` to ``make antenna-strict-1.3``, the stricter antenna deck on the GDS of releases 1.0 to 1.3, and in which each release's sign-off plants the fault ``tests/cases/core_busy_and.patch``.

Its build folder was empty at 03:39:46, when one ``make -j 3 eco5-final views eco1-views eco2-views eco3-views eco4-views eco5-views`` at 44c8b88 began to build the chain of all six releases and their views. That make ended at 04:49:39 (1 h 10 min), with the final databases of releases 1.0 to 1.5 written at 04:15:42, 04:19:24, 04:29:13, 04:33:44, 04:44:21 and 04:47:26. 26c790f changes the testbench, the sign-off configurations, the make steps of ``make signoff``, a test case and the documents. ``make signoff`` rebuilt no database: every final database is dated before it began, and its first sign-off steps started at 04:51:50. The run therefore is not a build from an empty folder in one command, as runs 20 to 24 were.

CI of 26c790f passed with an empty HOME in a clean clone, from 04:37 to 04:47.

Results
-------

========================= ================================== =============================================
level                     verdict                            checks
========================= ================================== =============================================
release 1.0               SIGNOFF OPEN                       bench and coverage open on ``test=bist``, its
                                                             two rows; 28 passed
release 1.1               SIGNOFF PASS                       31 passed
release 1.1 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.2               SIGNOFF PASS                       31 passed
release 1.2 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.3               SIGNOFF PASS                       31 passed
release 1.3, release bars SIGNOFF PASS                       32 passed
release 1.3 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
release 1.4               SIGNOFF PASS                       31 passed
release 1.4, release bars SIGNOFF PASS                       32 passed
release 1.4 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
release 1.5               SIGNOFF PASS                       31 passed
release 1.5, release bars SIGNOFF PASS                       32 passed
release 1.5 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =============================================

Each run passes two checks more than in run 24. The faults check now has a fault to plant. The lock check compares the project with the locked limits beside the checkout; in a clean clone with none beside it, as in run 24, it is not applicable (seen once more on the CI clone of 26c790f with ``--only lock``). The not-applicable checks are rebuilt, levels and record, and for release 1.0 also frozen; the release-bar runs judge record too. The sign-off command was version 1.6d throughout.

``--record`` wrote the figures of every release to ``runs/signoff.csv``. All 120 rows of the committed file equal the figures of the six reports at the file's six significant digits, so the file stays as it was. The slacks of release 1.5 are +0.333 ns of setup at slow and +0.049 ns of hold at fast, its cell area 568,956 um2 (1,401,639 um2 with the SRAMs), and release 1.0's global route ends with no overflow.

The planted fault
-----------------

In all nine sign-off runs the faults check passed: the patched copy of each release failed ``test=resets`` at the same point.

::

   caught by bench:run/test=resets: BENCH FAIL at 58493.10 ns, cycle 7022: write to 120 cut by presetn
   1.726 ns after the first clk_core edge after its access phase left the old value 00000000

On each release's own bench ``test=resets`` passed and printed the same line:

::

   collisions: 7 writes cut by presetn before the core saw them, 23 after, 8 of those in the clk_core
   cycle after it saw them

The 31st cut fell in the 0.4 ns margins where the bench accepts either value. Each cut write starts with the front end idle; no cut falls on a write that follows another transfer within four pclk edges.

The antenna steps
-----------------

================================ ========================= ====== =====================
step                             GDS                       exit   time
================================ ========================= ====== =====================
``make antenna-strict-1.0``      release 1.0, final.gds    2      04:51:50 to 05:00:14
``make antenna-strict-1.1``      release 1.1, final.gds    2      04:51:50 to 05:00:16
``make antenna-strict-1.2``      release 1.2, final.gds    2      04:51:50 to 05:00:08
``make antenna-strict-1.3``      release 1.3, final.gds    2      04:51:50 to 05:00:04
================================ ========================= ====== =====================

Each step writes the stricter copy of the kit's antenna deck, runs it in KLayout on its release's GDS and reads the markers with ``scripts/antenna_strict.py``. Each fails, as its row in ``signoff/pending`` lists. The script's lines are the same in all four steps, byte for byte; the list of nearest pins is cut here:

::

   antenna-strict: FAIL, gate inside u_align_buffer.g_lane\[1\].u_sram.u_mem at 104.9 365.5 um, ratio 221.4 (Ant.b_Metal4, ...
   antenna-strict: FAIL, gate inside u_align_buffer.g_lane\[1\].u_sram.u_mem at 104.9 367.3 um, ratio 221.4 (Ant.b_Metal4, ...
   antenna-strict: FAIL, gate inside u_align_buffer.g_lane\[1\].u_sram.u_mem at 352.0 403.6 um, ratio 232.7 (Ant.b_Metal4, ...
   antenna-strict: FAIL, gate inside u_align_buffer.g_lane\[1\].u_sram.u_mem at 352.0 405.4 um, ratio 232.7 (Ant.b_Metal4, ...
   antenna-strict: port net bist_b_addr[0] at 783.1 1323.8 um, ratio 201.3 (Ant.b_Metal3, ...), the chip's to protect
   antenna-strict: port net bist_b_addr[0] at 783.1 1325.8 um, ratio 201.3 (Ant.b_Metal3, ...), the chip's to protect
   antenna-strict: FAIL, gate inside u_trim_table.g_lane\[1\].u_sram.u_mem at 1057.8 382.3 um, ratio 229.7 (Ant.b_Metal3, ...
   antenna-strict: FAIL, gate inside u_trim_table.g_lane\[1\].u_sram.u_mem at 1057.8 384.1 um, ratio 229.7 (Ant.b_Metal3, ...
   antenna-strict: FAIL, 6 gates inside the macro over the ratio

Each KLayout report holds 36 markers, one for each marked gate and rule. The six marked gates inside the SRAMs lie within 0.5 um of the places, and at the ratios, that run 17 gave for release 1.3's GDS, where it traced them in KLayout to ``A_BIST_DIN[5]`` (net11202, 221.4) and ``A_BIST_ADDR[4]`` (net15928, 232.7) of lane 1's alignment buffer SRAM and ``B_ADDR[0]`` (net15973, 229.7) of lane 1's trim table SRAM. This run did not trace them again in the GDS of releases 1.0 to 1.2. The same deck on releases 1.4 and 1.5 (``make antenna-strict`` and ``make eco5-antenna-strict``, among their own scripts) marks only the port net ``bist_b_addr[0]`` at 201.3 and passes.

Own scripts and tool rows
-------------------------

The own scripts of releases 1.0 to 1.3 and every view-sta step passed. Those of releases 1.4 and 1.5 ended with exit 2 on their two listed misses each, with run 23's figures: 210 of 3,048 registers beyond 130 um of a complete spare cluster, the farthest ``u_trim_table.trim_written`` at 305.5 um, and with the fill joined to VSS a setup slack at slow of +0.096 ns (release 1.4) and +0.100 ns (release 1.5), which leaves the spares no reach (0.0 um). The other FAIL lines of the log are the bad inputs that the own checks must fail on.

Both ``tool:`` rows were tried again with version 1.6d, and both stay:

* ``antenna-strict``: the sign-off's antenna check passed on releases 1.0 to 1.3, while the stricter deck failed on the three SRAM input nets above.
* ``fill-timing``: the sign-off's SPEF files of release 1.3, which has fill, equal those of release 1.2, which has none, at all three corners but for the date line (compared after the run).

Time and memory
---------------

The sign-off, density and release-bar runs of releases 1.0 to 1.3 took two slots and ended at 06:14:47. The late slot, which releases 1.4 and 1.5 share, bound the run's end: its six runs followed one another from 05:25:21 to 07:14:53 (sign-off of 1.4, 22 min; density of 1.4, 17 min; sign-off of 1.5, 23 min; release bars of 1.5 and 1.4, 13 and 14 min; density of 1.5, 19 min). The own scripts ended at 06:12:14. Memory used peaked at 31,395 MB (``free -m``) at 05:40:51, from the ``make signoff`` sampler.

Not run
-------

The final DEFs and netlists were not compared with those of run 24, whose build folder no longer exists. The kit's unmodified antenna deck was not run on releases 1.0 to 1.2. No chip-level run reads the views.
