Run 23: releases 1.0 to 1.4 under make signoff, and release 1.5 in a second build folder
=========================================================================================

Run 23 has two parts.

* ``make signoff SIGNOFF_FLAGS=--record`` at 03c7cbc, in a clean clone with an empty build folder, at ``nice -n 5`` on all 15 cores, from 07:22:50 to 09:43:01 (2 h 20 min). At that commit the sign-off configurations of releases 1.0 to 1.4 carry the new reason of the read data crossing's waiver, and ``make signoff`` has no release 1.5 steps, so it built and judged releases 1.0 to 1.4.
* Release 1.5 in a second build folder: the chain to release 1.4's final database at 6b2e5b8 (07:11 to 08:18), release 1.5's sources, synthesis and stage at b5153a3 (to 08:28), its sign-off run (08:28:37 to 08:46:29), release-bar run (to 08:58:37), density run (to 09:03:11) and own scripts (08:59 to 09:26). ``make eco5-view-sta`` ran later on the same database and sign-off report. The build inputs of b5153a3 equal those of the later commits that carry release 1.5's make steps in ``make signoff``; those commits change only comments of the Makefile and the pending list.

Release 1.4's final DEF and netlist in the second build folder equal those of the ``make signoff`` part byte for byte. Its GDS differs in 1,328 bytes, all in the time stamps of the library and its cells.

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

Releases 1.0 to 1.4 pass on their own benches, whose ``test=resets`` cuts only writes with a core reset. ``--record`` left ``runs/signoff.csv`` unchanged for releases 1.0 to 1.4, so every recorded figure equals run 22's. Release 1.5's sign-off run with ``--record`` in the second build folder wrote its rows.

Release 1.5's stage on release 1.4's final database:

* 21 registers on the core reset (``u_apb_if.core_rdata[19:0]`` and ``core_error``), each moved to the nearest of 2,525 tie-high nets outside the spares, the farthest 21.7 um away. One buffer of the core reset's tree (its output net ``net10910``) fed only these registers and is left with no load.
* Round 1 routed 18 nets with 38,582 held and ended with 2 router violations against the held nets ``net14841`` and ``net14858``. Round 2 freed both and routed 20 nets with no violation; the splice joined 25 pairs of wires end to end.
* The fill was made again within 15 um of the changed wires: 717 shapes removed, 588 added, 435,813 as in release 1.4, the active fill unchanged, Metal2 at 35.29% by the stage's estimate.

Before run 23, the same stage was tried on release 1.0's final database, whose routing differs, and its first round also left two Metal2 spacing violations against held nets, which a second round cleared. That trial gave the stage its three rounds.

Release 1.5's sign-off: setup +0.333 ns at slow, hold +0.049 ns at fast, 21 rerouted nets against the derived 21, frozen check 8 of 8 items, 3,009 registers and 203 outputs proved equal to the patched RTL's synthesis, 24 of 24 netlist simulation runs with the core reset sweep in ``test=resets``, VDD drop 0.066% and VSS 0.071% at 85.42 mW.

Own scripts
-----------

Those of releases 1.0 to 1.3 passed. Release 1.4's ended with exit 2 on its two listed misses, with run 21's figures. Release 1.5's ended with exit 2 on the same two:

* ``make spare-reach``: 210 of the 3,048 registers, latches and clock gates beyond 130 um of the 80 complete clusters, the farthest ``u_trim_table.trim_written`` at 305.5 um, as for release 1.4.
* ``make eco5-fill-timing``: with the fill joined to VSS, setup +0.100 ns at slow (+0.333 ns without fill by the same extraction), hold +0.046 ns at fast, clk_core insertion 2.309 ns and skew 0.315 ns at slow, all passing; the spares' reach under fill is 0.0 um against 305.5 um, which fails.
* Passed: scan shift (3,009 flops on the eight chains, 97 spare flops outside them), the clock tree (clk_core insertion 2.273 ns and skew 0.306 ns at slow, skew 0.131 ns at fast), idle power (2.085 mW against 45.053 mW, 4.6%), the Liberty views against the sign-off's timing (largest difference 0.032 ns, 622 arcs at each corner) and against the timing with fill (largest 0.157 ns at ``scan_out[1]`` at slow), the stricter antenna deck (only the port net ``bist_b_addr[0]`` at 201.3), and ``make eco5-view-sta`` (within 1 ps of the sign-off at every corner).

The ``tool:`` row on the fill's extraction was tried again with signoff 1.6d: the sign-off's parasitics of releases 1.2 and 1.3 in this run are equal at slow, typical and fast once the header lines are left out, so the sign-off's timing still leaves the fill out, and the row stays.

Time and memory
---------------

=================================== ============== ==============
step reached                        run 22         run 23
=================================== ============== ==============
release 1.0 final database          1 h 10 min     38 min
release 1.1 final database          1 h 17 min     42 min
release 1.2 final database          1 h 40 min     53 min
release 1.3 final database          1 h 50 min     58 min
release 1.4 final database          2 h 12 min     1 h 06 min
last step ended                     4 h 32 min     2 h 20 min
=================================== ============== ==============

Run 23's steps took about half as long as run 22's, on a machine with the same 15 cores and 47 GB; the cause was not looked into. The second build folder ran beside it. Memory used on the machine peaked at 45.8 GB at 08:42 (the ``make signoff`` sampler), while three of run 23's slotted runs, its own scripts and release 1.5's sign-off run overlapped. A first start of release 1.5's own scripts, whose simulation builds do not share the slots of run 23, was stopped at 08:37 when free memory fell to about 4 GB, and started again at 08:59. No run failed for memory.
