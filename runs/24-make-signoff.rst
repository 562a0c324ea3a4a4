Run 24: all six releases from an empty build folder
====================================================

Run 24 is one ``make signoff SIGNOFF_FLAGS=--record`` at 9bd7289, in a clean clone with an empty build folder, at ``nice -n 5`` on all 15 cores, from 15:21:41 to 18:35:03 (3 h 13 min). It is the first run in which ``make signoff`` builds and judges release 1.5 beside releases 1.0 to 1.4. CI of 9bd7289 ran beside it from 15:21:48 to 15:32:44 and passed with an empty HOME. After it, CI of 8ddc8ba, which carries this record, passed with an empty HOME (18:36 to 18:47).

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
release 1.5               SIGNOFF PASS                       29 passed
release 1.5, release bars SIGNOFF PASS                       30 passed
release 1.5 density       SIGNOFF PARTIAL (``--only drc``)   drc open on TM2.c alone, its row
========================= ================================== =============================================

The final DEFs and netlists of releases 1.0 to 1.4 equal those of run 23's ``make signoff``, and release 1.5's those of run 23's second build folder, byte for byte. ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of the six releases equals run 23's.

Own scripts: those of releases 1.0 to 1.3 passed, and those of releases 1.4 and 1.5 ended with exit 2 on their two listed misses each, with run 23's figures: the spares' reach (210 registers beyond 130 um of a complete cluster, the farthest at 305.5 um) and the timing with fill (setup +0.096 ns for release 1.4 and +0.100 ns for release 1.5 at slow, no spare reach under fill). Every other own check passed, view-sta of all six releases among them. The FAIL lines of the log apart from these misses are the bad inputs that the own checks must fail on (the stricter antenna deck on release 1.3's GDS, the LEF antenna step's cut LEF, the fill timing without the port guard).

Time and memory
---------------

=================================== ============== ==============
step reached                        run 23         run 24
=================================== ============== ==============
release 1.0 final database          38 min         44 min
release 1.1 final database          42 min         48 min
release 1.2 final database          53 min         59 min
release 1.3 final database          58 min         1 h 04 min
release 1.4 final database          1 h 06 min     1 h 16 min
release 1.5 final database          n/a            1 h 20 min
last step ended                     2 h 20 min     3 h 13 min
=================================== ============== ==============

The one late slot, which releases 1.4 and 1.5 share, bound the run's end: its six runs followed one another from 16:37:32 to 18:35:03 (sign-off of 1.4 and 1.5, 24 and 22 min; release bars, 14 and 15 min; density, 23 and 20 min). The early slots' last run ended at 17:47:54, and the own scripts at 18:15:31. Memory used peaked at 30.6 GB at 16:54 (the ``make signoff`` sampler).
