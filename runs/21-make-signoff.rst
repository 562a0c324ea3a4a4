Run 21: release 1.4's spares chosen for reach, and all five releases in one make signoff
=========================================================================================

Run 21 is one ``make signoff SIGNOFF_FLAGS=--record`` at 5a5cab4, in a clean clone with an empty build folder, on all 15 cores, from 07:12:25 to 11:27:44 (4 h 15 min). It built releases 1.0 to 1.4 as one chain and ran every sign-off, density, release-bar and own-script step beside it, as in runs 19 and 20. Beside it ran the last trial of the change below (release 1.4's stage, own scripts and sign-off on a copy of run 20's build, 07:20 to 08:15) and one CI run of 5a5cab4 (08:33 to 08:53, passed). After it, CI of 9915dc4, which carries this record and the reach list below, passed (14:54 to 15:07). An earlier start at c69ce86 (06:33) was stopped at 07:12, before its chain had finished release 1.0, for the wire fault found below.

What changed: the spares that release 1.4 takes
-----------------------------------------------

Until run 20, release 1.4's stage took the nearest free buffer for each repeater and a second cluster's mux for each lane's imaginary low term. It used 72 spares in 25 clusters, and since a cluster with one spare in use no longer counts as complete, 569 of the 3,048 registers, latches and clock gates were left beyond 130 um of a complete cluster, the farthest at 341.9 um. 13 of the 25 clusters gave the fix a single spare.

Commit c69ce86 changes the choice in ``eco/release_1_4.tcl``:

* Each lane's imaginary low term is made by the inverter and the and4 of the lane's own cluster (the and4's other inputs joined high), so the whole clip term comes from one cluster.
* The repeaters between a lane's cluster and its flag follow a path over the clusters (``repeater_path``), hops at most 300 um long with at least a quarter of that as progress, a buffer where the cluster has one free and else an and2 or or2 with its inputs joined. Of the paths whose estimated delay lies within 0.25 ns of the fastest, the stage takes the one that leaves the fewest registers beyond 130 um of a complete cluster, the damage of a cluster being the registers that lose their last complete cluster within reach when it is broken. The hop delay is estimated from the driver and the wire (``repeater_delay``, ``repeater_wire_cap`` and ``repeater_pin_cap`` in ``eco/config_1_4.tcl``, with their derivation there).

A first trial took each repeater greedily, the free spare whose use left the fewest registers beyond. It used 79 spares in 19 clusters and left 358 registers beyond, but lane 1's flag came to +0.268 ns of setup at slow by the flow's extraction, so the delay allowance and the path search replaced it. With them the stage uses 77 spares in 21 clusters and, by its own estimate over the 3,044 registers it knows, leaves 207 beyond; ``make spare-reach``, which counts the four flags too, finds 210. The flags' D pins have +0.66 to +1.00 ns of setup at slow by the sign-off's parasitics.

The goal on rerouted nets was derived again before the run, from the stage on run 20's release 1.3: 185 nets that the stage changes (77 new nets of the fix, 50 spare tie nets that give up inputs, 13 of them all, 48 nets that the fix joins, 7 other held nets that the router moved, which with one freed tie net are the 8 freed in the second round, and the 3 antenna nets) and one for the fill, 186 in ``signoff/kestrel_dbf_eco4.toml``.

The wire fault
--------------

The sign-off of the trial of c69ce86 failed its parasitics at all three corners on one net, ``spare_channel_upper_east_03_low0``, which its extraction found in pieces. Its LVS and DRC failed too, but on a GDS older than the database (``make eco4-views`` in the trial did not write the GDS again), which the run below does not repeat. The net is a spare tie net that gives up inputs to the fix. Where four of its wires met at one point (1327.2, 950.88 um), the database's wire ordering of the net as read back from DEF left the tie's branch unjoined. A scratch script that orders every net's wires as the database does found exactly that net in two pieces. Commit 5a5cab4 makes ``eco/hold_nets.py`` join each pair of a routed net's collinear wires on one layer that meet end to end when it splices the routed nets back; in run 21 it joined 149 pairs. The same script found no net in pieces on the last trial's database, whose DEF run 21's equals byte for byte, and the sign-off's parasitics of run 21 found every loaded net whole. The layout stamp of the stage now includes ``eco/hold_nets.py``.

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

The clean clone has no locked limits beside it, so the lock check was not applicable, as in runs 19 and 20. The final databases and DEFs of releases 1.0 to 1.3 are run 20's byte for byte. Release 1.4's final DEF and netlist are the last trial's byte for byte. ``--record`` changed release 1.4's rows of ``runs/signoff.csv`` alone: setup slack 0.336591 to 0.334764 ns, hold slack 0.049868 to 0.049571 ns, power 85.4191 to 85.4199 mW and wire length 2.16896 to 2.1688 m. The release-bar run of release 1.4 began after its sign-off run had written those rows, and its record check passed on them.

.. image:: 21-patch.png

``runs/21-patch.png`` (``make eco4-pictures``) shows the flag registers' row beside the APB registers, 160 by 120 um, with the fix's wires in black over Metal2 to Metal4 and the fill made again around them.

Release 1.4 in run 21:

* frozen: no cell added, removed, resized or moved, 186 rerouted nets against the goal of 186, the clock tree but for the four flags held, 9 items;
* setup +0.335 ns at slow, from ``u_apb_if.ack_flag`` into a clock gate's enable; hold +0.050 ns at fast;
* the flags' D pins at slow by the sign-off's parasitics: lanes 3, 2, 1 and 0 at +0.848, +0.745, +0.655 and +1.004 ns (run 20: +0.796, +0.752, +1.009 and +1.278); ``core_rdata[15:12]`` D pins at +1.106, +0.873, +0.790 and +0.485 ns; hold at fast, the same in the functional and the shift mode: the flags' D pins +0.364 to +0.429 ns, the read data registers +0.310 to +0.411 ns and the eight scan links into and out of the flags +0.210 to +0.356 ns; setup at slow in shift mode +32.1 ns and more on all of them, and on the scan links in the functional mode +6.60 ns and more (read with the flow's STA on the sign-off's parasitics by a scratch script, outside make);
* clk_core insertion 2.272 ns and skew 0.305 ns at slow (``make clock-tree``);
* equivalence: 3,009 registers and 203 outputs proved; IR drop 0.066% on VDD and 0.071% on VSS, 85.42 mW; clock-pin slew 49.0 ps; port skew 0.160 ns;
* fill: 436,530 metal shapes made again within 15 um of the fix's wires, Metal2 at 35.30% by the stage's estimate, the active fill equal to release 1.3's;
* spares: 77 used in 21 clusters, 1,438 free, 80 clusters complete.

The ``tool:`` row on the fill's extraction was tried again: the sign-off's parasitics of releases 1.2 and 1.3 in this run are equal byte for byte after their header at slow and at fast, so the sign-off's extraction still leaves the fill out (signoff 1.6d), and the row stays.

Own scripts
-----------

The own scripts of releases 1.0 to 1.3 passed, release 1.3's timing with fill among them (setup +0.361 ns at slow, hold +0.045 ns at fast, clk_core insertion 2.312 ns and skew 0.315 ns at slow, spare reach 130.8 um against 125.2 um; 7.3 um with no guard, as it must fail) and its Liberty views against that timing (0 of 622 arcs beyond 0.167 ns, the largest 0.158 ns at ``scan_out[1]`` at slow).

Release 1.4's step ended with exit 2, on its two listed misses:

* Passed: scan shift (chain 5 with 424 flops, every chain shifts), the clock tree, idle power (2.084 mW against 45.053 mW, 4.6%), the Liberty views against the sign-off's timing (largest difference 0.032 ns) and against the timing with fill (0 of 622 beyond, the largest 0.157 ns at ``scan_out[1]`` at slow), view-sta, and the stricter antenna deck (only the port net ``bist_b_addr[0]`` at 201.3), which failed on release 1.3's GDS as it must.
* ``make spare-reach`` failed: 210 of the 3,048 registers, latches and clock gates lie beyond 130 um of the 80 complete clusters, the farthest ``u_trim_table.trim_written`` at 305.5 um. 34 lie beyond 250 um, 51 from 200 to 250 um, 66 from 150 to 200 um and 59 from 130 to 150 um; by unit, 45 in ``u_out_stage``, 43 in ``u_apb_if``, 36 in ``u_ramp``, 35 in ``u_trim_table``, 26 in the rotators, 19 in ``u_beam_regs``, and the rest are clock gates, one input register and three of the flags. The check printed the first ten alone; after the run it was given ``SPARE_BEYOND``, which lists every register beyond with its distance and nearest complete cluster, and ``make spare-reach`` with it on run 21's database wrote ``runs/21-spare-reach-beyond.txt``.
* ``make eco4-fill-timing`` failed on the reach alone. With the fill joined to VSS every timing, slew and clock tree check passes: setup +0.096 ns at slow (+0.335 ns without fill by the same extraction), hold +0.046 ns at fast, clk_core insertion 2.309 ns and skew 0.315 ns at slow. The tightest setup path runs from ``u_apb_if.core_address[3]`` to ``core_rdata[12]``, through release 1.3's register read mux and the fix's mux2 before the data register: +0.485 ns without fill, +0.096 ns with, the fill's 0.39 ns spread over its 14 cells, the most on ``_29454_`` (a nand3 of the smallest size driving 0.124 pF without fill and 0.132 pF with, +0.089 ns). Release 1.3's guard took the nets of paths under 0.8 ns of setup slack in release 1.2, and this path had more until the fix's mux was put in it; the fix's fill regeneration keeps its changes within 15 um of the fix's wires, so these nets keep release 1.3's fill. With +0.096 ns a fix's new wire has no reach (0.0 um against 305.5).

Time
----

=================================== ============== ============== ==============
step reached                        run 19         run 20         run 21
=================================== ============== ============== ==============
release 1.0 final database          1 h 15 min     1 h 14 min     1 h 15 min
release 1.1 final database          1 h 21 min     1 h 21 min     1 h 23 min
release 1.2 final database          1 h 45 min     1 h 43 min     1 h 43 min
release 1.3 GDS                     1 h 53 min     1 h 51 min     1 h 52 min
release 1.4 GDS, end of the chain   2 h 15 min     2 h 08 min     2 h 12 min
release 1.4 release-bar run ended   3 h 26 min     3 h 43 min     4 h 04 min
last step ended                     4 h 31 min     3 h 53 min     4 h 15 min
=================================== ============== ============== ==============

Each slotted run from the time it took its slot, and the own scripts from their start:

===================== ========= ========= ===== ===================== ========= ========= =====
step                  start     end       slot  step                  start     end       slot
===================== ========= ========= ===== ===================== ========= ========= =====
full-signoff          08:28:08  09:05:27  early eco4-signoff          09:24:55  10:07:03  late
eco1-signoff          08:35:31  09:12:33  early eco4-density          10:07:06  10:46:16  late
eco3-density          09:05:28  09:43:45  early eco4-release          10:46:24  11:16:43  late
density               09:12:33  09:50:18  early own-scripts           09:24:55  11:12:36
eco2-density          09:43:47  10:21:43  early eco1-own-scripts      09:24:55  11:04:35
eco3-signoff          09:50:29  10:39:01  early eco2-own-scripts      09:24:55  10:55:12
eco2-signoff          10:21:49  11:19:45  early eco3-own-scripts      09:24:55  10:59:39
eco3-release          10:39:01  11:16:56  early eco4-own-scripts      09:32:27  11:27:44
===================== ========= ========= ===== ===================== ========= ========= =====

The own scripts took 1 h 30 min to 1 h 55 min, where they took about an hour in run 20: their Verilator builds of scan shift and idle power now wait for one of two build slots, and release 1.4's, which started last, got theirs last (its scan-shift simulation was built at 11:01 and its idle-power simulation at 11:09). Its step then ran its timing with fill, which ends with the spares' reach, and ended 8 minutes after the last slotted run. Release 1.2's sign-off run took 58 minutes (37 in run 20) with three slotted runs and the own scripts' simulations beside it. The trial and the CI run beside the chain until 08:53 add to the times of its first half.

Memory
------

``build/signoff/status/load.txt`` sampled the memory in use every 20 s. The peak was 34.0 GB of the 47 at 11:03:38, against 42.9 GB in run 20 and 41.8 GB in run 19; no sample was above 38 GB, and 23 were above 30 GB (10:54 to 11:08), when release 1.2's sign-off run and the release-bar runs of releases 1.3 and 1.4 ran with release 1.4's own scripts and the last simulation builds. The trial and the CI run beside the chain had ended by 08:53. The samples hold the total alone, so which processes made the peak is read from the step times above, not measured. This is the first make signoff with the own scripts' builds in their pool of two slots.

Still open
----------

* ``eco4-spare-reach`` and ``eco4-fill-timing`` in ``signoff/pending``, with the figures above. Any fix that uses a spare takes its cluster out of the count, so the reach of 130 um cannot hold for every register after one fix; the stage now leaves 210 registers beyond it, not 569.
* The own scripts' build pool lengthens the run's tail: release 1.4's own scripts ended 8 minutes after the last slotted run.
* The fill-timing's ``tool:`` row stays (above).
