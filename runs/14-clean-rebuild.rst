Run 14: all three releases from an empty build folder
=====================================================

Run 14 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder, pinned to 10 cores with the flow at 8 threads, started at 18:08 from commit 9340f78. It built release 1.0 to GDS and views with its sign-off run and own scripts, applied release 1.1 with its sign-off run, own scripts and the density rules, then added release 1.2's spares with their sign-off run, own scripts and reach check. It ended at 00:04 with exit status 0, after 5 h 55 min. Release 1.2's stage work and run 13's sign-off runs shared the machine's other five cores for most of that time, so the time is no measure of the flow alone.

The checkout was not left at one commit. Release 1.2's stage was still being finished on run 12's build folder (run 13) while run 14 built the first two releases, so the checkout was fast-forwarded three times before any release 1.2 step ran: to c6510e2 at 20:26, while release 1.0's own scripts ran, and to b94d939 at 20:51 and ea12b05 at about 21:05, during release 1.1's sign-off run. The commits in between change release 1.2's stage, reach check, reroute count and sign-off configuration, the test target and documents only (``git diff --stat 9340f78 ea12b05``). No input of release 1.0's or 1.1's stages, sign-off configurations or own scripts changed, so those two releases were built from the sources of commit 9340f78, and release 1.2 from those of ea12b05.

Results
-------

================ ====================================== ======================================
level            verdict                                 checks
================ ====================================== ======================================
release 1.0      SIGNOFF OPEN                            26 pass; bench and coverage open on
                                                         ``test=bist``, the two rows of
                                                         ``signoff/pending``
release 1.1      SIGNOFF PASS                            29 pass
density rules    SIGNOFF PARTIAL (``--only drc``)        drc open on release 1.1's GDS, on the
                                                         twelve rows of ``signoff/pending``
release 1.2      SIGNOFF PASS                            29 pass
================ ====================================== ======================================

The clean checkout has no locked limits beside it, so the lock check was not applicable and the record check only wrote its figures there. The sign-off rewrote ``runs/signoff.csv`` for all three levels: the rows of releases 1.0 and 1.1 came out unchanged, and release 1.2's 20 rows equal those that run 13 wrote, so every recorded figure of runs 09, 11, 12 and 13 was made again.

Release 1.2's stage gave run 13's plan, cells and routing again: 101 clusters, 1,515 cells, 505 new nets and 435 rerouted neighbours with the same 24 clock leaf nets, the same antenna net routed again, and no router marker. Its final DEF equals run 13's, apart from the header, and so does the spare cell file.

``signoff run signoff/kestrel_dbf_eco2.toml --release`` was then run on run 14's build folder from the project checkout (commit ca694d1, whose release 1.2 inputs equal ea12b05's). It compared the lock and the record::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 725 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kestrel_dbf_eco2: 31 passed; not applicable: rebuilt, levels, faults

Own scripts
-----------

Every own script passed on each release's final database and views, and each bad input failed as it must where ``make signoff`` runs it. On release 1.2:

* ``make scan-shift``: 3,005 of 3,005 scan flops on the chains, the 101 spare registers on none; SCAN PASS.
* ``make clock-tree``: insertion 2.270 ns and skew 0.301 ns at slow, 3,011 sinks.
* ``make idle-power``: 4.6% of full load.
* ``make liberty-check``: PASS, worst 0.032 ns at slow (``bist_a_wen``).
* ``make view-sta``: PASS at slow, typical and fast, within 1 ps of the sign-off.
* ``make spare-reach``: PASS, the farthest register 125.2 um from a complete cluster; ``spare-reach-bad`` failed with 1,630 registers beyond the reach, and ``reroutes-bad`` and ``scan-shift-spares-bad`` failed as they must.

Releases 1.0 and 1.1 gave run 12's figures in their own scripts (scan shift 3,005 flops, insertion 2.270 ns, idle power 4.6%, Liberty and view-sta PASS).

``make signoff`` exits 0 although release 1.0's run ends OPEN, since the sign-off command exits 0 on an open item; the verdict of each level is read from its run.

