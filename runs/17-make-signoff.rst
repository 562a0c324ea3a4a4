Run 17: all four releases in one make signoff
=============================================

Run 16 took 4 h 41 min for the four releases. Most of the loss was in scheduling: make hands a free job to any step that is ready, and it handed them to the earlier releases' runs ahead of the chain. The release 1.3 database, a stage of 12 seconds, waited 26 minutes for a job (its fill report was written at 06:52 and the database at 07:18). Release 1.3's own scripts also waited for its sign-off run, although only view-sta reads that run's report.

Commit 539d091 changed ``make signoff`` in three ways:

* make runs 7 jobs rather than 4, more than the steps that can be ready beside the chain, and the CPU is shared by priority. The chain and release 1.3's steps run at normal priority, and the steps of releases 1.0 to 1.2 at nice 10.
* Each release's own scripts start once its views are written. Only view-sta waits for the release's sign-off run, as a step of its own.
* Each step's start and end are kept beside its exit code, and the load and memory in use once a minute.

Run 17 is one ``make signoff SIGNOFF_FLAGS=--record`` at 539d091 in a clean checkout with an empty build folder, on all 15 cores, from 09:39:37 to 13:20:29. Beside it, at nice 10, ran a CI run of the same commit on seven cores (09:39 to 09:52), the antenna probes below (09:57 to 10:35), and from 12:56 the release-bar run of release 1.3 on this run's build.

Time
----

=================================== ============== ==============
step reached                        run 16         run 17
=================================== ============== ==============
release 1.0 final database          1 h 32 min     1 h 29 min
release 1.1 final database          1 h 44 min     1 h 38 min
release 1.2 final database          2 h 15 min     2 h 06 min
release 1.3 GDS, end of the chain   3 h 08 min     2 h 16 min
release 1.3 sign-off run ended      3 h 53 min     2 h 57 min
last step ended                     4 h 41 min     3 h 41 min
=================================== ============== ==============

Each step's start and end, from ``build/signoff/status``:

===================== ========= ========= ===================== ========= =========
step                  start     end       step                  start     end
===================== ========= ========= ===================== ========= =========
eco3-signoff          11:56:00  12:36:42  full-signoff          11:08:11  12:06:45
eco3-density          12:00:59  12:36:34  eco1-signoff          11:18:01  12:26:05
eco3-own-scripts      12:06:45  13:09:08  eco2-signoff          11:45:42  12:46:27
eco3-view-sta         12:43:24  12:44:38  density               11:18:01  12:21:44
own-scripts           12:24:43  13:16:41  eco2-density          11:45:42  12:44:59
view-sta              12:27:47  12:29:15  eco1-own-scripts      12:29:15  13:18:35
eco1-view-sta         12:36:46  12:38:05  eco2-own-scripts      12:41:17  13:20:29
eco2-view-sta         12:46:32  12:47:35
===================== ========= ========= ===================== ========= =========

The chain ran without a wait. The last hour went to the own scripts of releases 1.0 to 1.2, which started once the chain had ended and jobs were free, and run one after another inside each step, most of their time in idle-power's two simulations. The load averaged 5.6 before release 1.0's final database, 16.3 while the rest of the chain ran, 19.1 from 11:56 to 12:50 and 9.5 after that, with a peak of 30.1 at 12:00.

Memory was the closer limit. At 12:00 seven sign-off and density runs overlapped (release 1.0's sign-off run and both runs of each later release), and from 12:11 to 12:13 45 GB of the 47 were in use. The least memory available, sampled every 10 s from 12:21 on, was 3.4 GB. Each run takes about 12 GB in its drc check (four KLayout lanes of 1 to 2 GB and the run itself, up to 6 GB). From 12:15 on, the processes of releases 1.0 to 1.2 had a higher OOM score, so that one of theirs, not release 1.3's, would have been ended first. After the run, each release's density run was made to wait for its sign-off run, which leaves at most four heavy runs at a time. That change has not been run. With run 17's step times, release 1.3's density run would have started at 12:36 and ended at about 13:12, and release 1.2's, the last to start, at 12:46 and, at release 1.3's 36 minutes, at about 13:22, so the run would end at about 3 h 45 min.

Results
-------

Every verdict equals run 16's:

========================= ================================== =======================================
level                     verdict                            checks
========================= ================================== =======================================
release 1.0               SIGNOFF OPEN                       bench and coverage open on
                                                             ``test=bist``, its two rows
release 1.1               SIGNOFF PASS
release 1.1 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.2               SIGNOFF PASS
release 1.2 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.3               SIGNOFF OPEN                       goals open on ``nets_rerouted``, 1
                                                             against 0, the ``tool:`` row
release 1.3 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =======================================

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of the four releases came out as in run 16. Release 1.3's final database is run 16's byte for byte, and so are its guard list and every layer's fill. The GDS differs only in its header's date. Every own script passed on its release, ``make signoff`` listed every step with exit 0, and it ended with exit 0. On release 1.3, ``make fill-timing`` gave the figures of run 16 again (setup +0.362 ns at slow, hold +0.044 ns at fast, insertion 2.342 ns and skew 0.337 ns, the spares' reach 131.4 um) and ``make fill-timing-bad`` failed with a reach of 7.3 um.

``signoff run signoff/kestrel_dbf_eco3.toml --release`` ran on this build from 12:56 to 13:20 and failed on the open row alone::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1 (at most 0) [open: tool: 1 against the derived 0; ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kestrel_dbf_eco3 (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

The tool rows again
-------------------

Both ``tool:`` rows were tried again with the installed signoff 1.6d on run 16's build of release 1.3. The frozen check alone still counts one rerouted net::

   PASS  frozen       13 of 13 items passed, 99 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The parasitics check alone still writes SPEF files that equal release 1.2's sign-off SPEF files apart from the date line, at all three corners, with the same wire capacitance (393.07 pF at slow). Both rows stay in ``signoff/pending``.

Antenna probe
-------------

The sign-off's antenna check reads the routed database. The kit's antenna deck (``antenna.drc``) and the stricter copy that ``signoff help closing`` gives, in which a diffusion protects a gate only where a layer up to the one being etched joins them, were run once on release 1.3's GDS of run 16 (15 and 18 minutes). Neither deck is part of the sign-off, and neither is in the repository.

=================== ================================= ========= ========= ======================================
net                 pin                               kit deck  stricter  gate marked
=================== ================================= ========= ========= ======================================
``bist_b_addr[0]``  the macro's port                  201.3     201.3     hold16175, a delay cell at the north
                                                                          edge
net11202            lane 1 alignment SRAM,            none      221.4     inside the SRAM at (104.8, 365.5)
                    ``A_BIST_DIN[5]``
net15973            lane 1 trim table SRAM,           none      229.7     inside the SRAM at (1057.7, 382.3)
                    ``B_ADDR[0]``
net15928            lane 1 alignment SRAM,            none      232.7     inside the SRAM at (352.0, 404.0)
                    ``A_BIST_ADDR[4]``
=================== ================================= ========= ========= ======================================

The figures are cumulative ratios against the limit of 200. The port net's driver is the chip's, so the macro's GDS alone shows no diffusion on it. On the three SRAM nets the SRAM's metal behind the pin counts, and the stricter copy finds no diffusion up to Metal3 on one and up to Metal4 on two. The kit's SRAM layouts alone pass the stricter copy. OpenROAD's ``check_antennas`` does not add an SRAM pin's own metal: it reports a Metal2 ratio of 26 at lane 1's ``A_ADDR[5]``, while the SRAM's LEF gives that pin 13.27 um2 of Metal2, a ratio of 66 by itself. ``signoff help closing`` lets a ratio of up to 220 stand under the stricter reading, and two of the three SRAM nets exceed that. Each SRAM net was found by tracing the GDS from the marked gate up to Metal4 in KLayout and taking the SRAM pin where its Metal2 leaves the SRAM. Their drivers are the repair buffers place11202, wire15974 and wire15929. None was mended, since a diode changes the base layers.

Not run
-------

The Makefile's density wait came after this run. No chip-level run reads the views, and no extraction of floating fill was run.
