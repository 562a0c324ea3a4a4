Run 16: release 1.3, fill on release 1.2's layout, and all four releases from an empty build folder
===================================================================================================

Release 1.3 adds fill to release 1.2's routed layout, so that the macro's GDS meets the kit's density rules by itself. Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder, which builds all four releases and runs every sign-off run, density run and own script. Before it, the fill stage was worked out in trials on run 14's build of release 1.2.

Where the fill lives
--------------------

The kit's decks read fill from the GDS, while the sign-off's extraction, routing trace and frozen check read the database. To see whether the extraction counts fill in the database, OpenROAD's ``density_fill`` put 137,584 fill shapes into a copy of release 1.2's final database, and both copies were extracted with the sign-off's own commands (``extract_parasitics`` with the kit's rule file). The two SPEF files were equal byte for byte apart from the date. Later the sign-off's parasitics check itself ran on release 1.3's database with its 454,816 fill shapes, and its three SPEF files equal release 1.2's sign-off SPEF files apart from the date line. The extraction reads no fill from a database.

A database with no change at all cannot be signed off as a release of its own: with the fill in the GDS alone, the frozen check stopped with::

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself

The metal fill is therefore in the database too, as fill shapes, which the routing check traces for shorts and which the DEF hands on. The active fill stays in the GDS alone, since the database has no Activ layer. The frozen check of a database with fill passes all 13 items, but it counts the fill as one rerouted net::

   PASS  frozen       13 of 13 items passed, 269 s
   FAIL  goals        4 of 7 items passed, 0 s
           fail nets_rerouted: 1 (at most 0)

The frozen check's own DEFs of the start and the final database have equal NETS and SPECIALNETS sections and differ only by the FILLS section, so no net was rerouted. The goal stays at the derived 0, its miss stands in ``signoff/pending`` with a ``tool:`` reason, and ``make fill-nets`` compares the two DEFs' nets and supply nets line for line in its place. ``make fill-nets-bad`` moves one Metal2 route by one coordinate and requires it to fail.

Trials
------

Each trial filled every metal layer from release 1.2's GDS, joined the fill to VSS in a copy of the database and timed it with the flow's extraction at slow (``make fill-timing`` does the same at every corner). Densities are the stage's estimates. Slacks are setup at slow, against 0.363 ns without fill.

================================================ ======== ============ ===================================
fill                                             Metal2   setup slack  finding
================================================ ======== ============ ===================================
1.0 um keep-off, 2 um tiles, no guard            25.7%    not timed    too sparse on Metal1 to Metal3
0.5 um keep-off, 2 and 1 um tiles, no guard      31.4%    0.233 ns     B_MEN paths lose 0.28 ns, reach
                                                                       lost
guard 3 um on paths under 0.8 ns and the clock   29.7%    0.358 ns     Metal2 to Metal4 under 35%
nets, own and neighbouring layers
guard 3 um on every layer under 0.6 ns,          36.0%    0.347 ns     sine and cosine table paths (0.73
5 um tiles first, half-pitch second pass                               ns) lose 0.38 ns
guard 1.5 um under 0.8 ns, every layer           34.97%   0.357 ns     Metal2 just short
guard 1.5 um under 0.8 ns, neighbouring layers   35.5%    0.353 ns     buffer SRAM read loses 10 ps
the same, and 5 um on every layer under 0.5 ns   35.3%    0.362 ns     kept
================================================ ======== ============ ===================================

The first trial's GDS also failed the kit's TM1Fil.b at 1,676 places, because the TopMetal1 tiles of the second size kept only 0.5 um from those of the first. Each layer now has its own space between sizes, 3.0 um on TopMetal1. On the kept fill the sign-off's drc, routing, antenna and frozen checks passed in a trial run on run 14's build.

The guard took the tightest slack from 0.347 to 0.362 ns, which keeps the spares' reach at 131.4 um against the farthest register's 125.2 um. A metal-only fix must take the fill out within 10 um of its own new wires. With the fill taken out within 10 um of the 149 guarded nets that run mostly on Metal3, the extraction shows no capacitance added to them.

Run 16
------

Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder, on all 15 cores, started at 04:13 from commit b0f6740. At 05:00, while release 1.0 was in its post-route ECO rounds, the checkout was fast-forwarded to 87eecbc, which changes only release 1.3's fill scripts and settings, its two rows of ``signoff/pending`` and ``eco/eco3.mk`` (``git diff --stat b0f6740 87eecbc``). No input of releases 1.0 to 1.2 changed, and no release 1.3 step had started. The trials above ran on the same machine until 06:00 and took up to seven cores beside it.

Results
-------

========================= ================================== =======================================
level                     verdict                            checks
========================= ================================== =======================================
release 1.0               SIGNOFF OPEN                       26 pass; bench and coverage open on
                                                             ``test=bist``, the two rows of
                                                             ``signoff/pending``
release 1.1               SIGNOFF PASS                       29 pass
release 1.1 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.2               SIGNOFF PASS                       29 pass
release 1.2 density       SIGNOFF PARTIAL (``--only drc``)   drc open on its twelve rows
release 1.3               SIGNOFF OPEN                       28 pass; goals open on
                                                             ``nets_rerouted``, 1 against 0, the
                                                             ``tool:`` row
release 1.3 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =======================================

The clean checkout has no locked limits beside it, so the lock and record checks were not applicable there, and ``--record`` wrote the figures of every level to the checkout's ``runs/signoff.csv``. The rows of releases 1.0 to 1.2 came out unchanged, and release 1.3's 20 rows are new. Its slacks are release 1.2's (setup +0.363 ns at slow, hold +0.050 ns at fast), because its parasitics are. Release 1.3's frozen check passed all 13 items, its drc (2,634 s) and lvs (1,237 s) passed with the fill in the GDS, and its routing check traced the fill with no short::

   SIGNOFF OPEN kestrel_dbf_eco3 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Release 1.3's views equal release 1.2's, the SPEF files apart from their date line, so the chip swaps the GDS alone.

Every own script passed on its release, and every bad input failed as it must. On release 1.3:

* ``make fill-timing``: pass, the figures of the physical plan's section Fill (tightest setup slack 0.362 ns at slow, hold 0.044 ns at fast, reach 131.4 um); ``make fill-timing-bad`` failed with the tightest slack 0.152 ns and the reach 7.3 um.
* ``make fill-nets``: pass, 38,554 nets and supply nets as in release 1.2; ``make fill-nets-bad`` failed.
* ``make scan-shift``: 3,005 of 3,005 scan flops on the chains and the 101 spares on none; ``make idle-power``: 4.6% of full load; the clock tree, Liberty, view-sta, spare reach and LEF antenna checks passed as on release 1.2.

Release 1.3's density run ended OPEN on TM2.c alone, with the same figures as a trial on the same fill::

   OPEN  drc          3 of 4 items passed, 2497 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (870.72, 672.84) in kestrel_dbf [open: ...]

=========== ================= ================= =============
layer       release 1.2       release 1.3       rule
=========== ================= ================= =============
Activ       32.61%            37.43%            35% to 55%
GatPoly     20.00%            20.00%            at least 15%
Metal1      27.45%            37.31%            35% to 60%
Metal2      19.44%            35.33%            35% to 60%
Metal3      23.28%            38.17%            35% to 60%
Metal4      20.28%            42.13%            35% to 60%
Metal5      12.59%            53.06%            35% to 60%
TopMetal1   13.09%            32.19%            25% to 70%
TopMetal2   0%                0%                25% to 70%
=========== ================= ================= =============

The figures are the deck's global densities (release 1.2's from run 15). Every 800 um window passes on Activ and Metal2 to Metal5.

``make signoff`` listed every step with exit 0 and ended with exit 0.

Release 1.3's fill in run 16 equals the kept trial's, file for file (the guard list, the guard's wires, and every layer's fill), since release 1.2's database came out of the chain as in run 14, and run 16's ``make fill-timing`` gave the trial's figures again.

Time
----

The chain reached release 1.0's final database at 05:45 (1 h 32 min), release 1.1's at 05:57, release 1.2's at 06:28 and release 1.3's fill at 06:56, and release 1.3's GDS was written at 07:21. Release 1.3's sign-off run took 42 minutes and ended at 08:06, and its own scripts, which follow it, ended at 08:54. The whole run took 4 h 41 min, over the four hours that were aimed at.

Two things stretched it. The trials took up to seven cores beside it until 06:00. And make hands a free job to any step that is ready: while release 1.3's fill was found, the own scripts of releases 1.0 and 1.1 had taken the jobs that the chain's last two stages and release 1.3's sign-off run needed, so the GDS was written 25 minutes after the fill and the sign-off run started 3 minutes after that. The Makefile now holds the earlier releases' own scripts until the chain has ended. That change came after run 16 and has not been run.

A picture of one region with its fill, made by ``make eco3-pictures`` (Metal2 blue and Metal3 red, their fill in light shades, cell outlines grey):

.. image:: 16-fill.png

Release bars and what was not run
---------------------------------

``signoff run signoff/kestrel_dbf_eco3.toml --release`` ran on run 16's build after the run, in its checkout, which has no locked limits beside it. It failed on the open row alone, since nothing may be open under the release bars, and every other check passed, the record of release 1.3's figures included::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1 (at most 0) [open: tool: 1 against the derived 0; ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kestrel_dbf_eco3 (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

The fill's capacitance is bounded with the fill joined to VSS, and no extraction of floating fill was run. No chip-level run reads release 1.3's views.
