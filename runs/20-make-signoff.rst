Run 20: fill kept off the long port nets, and all five releases in one make signoff
=====================================================================================

Run 20 is one ``make signoff SIGNOFF_FLAGS=--record`` at c141f5e, in a clean clone with an empty build folder, on all 15 cores, from 01:14:52 to 05:07:48 (3 h 53 min). It built releases 1.0 to 1.4 as one chain and ran every sign-off, density, release-bar and own-script step beside it, as in run 19. Beside it ran one CI run of the same commit at nice 10 (01:15 to 01:29, passed). Before it, the fill change below was tried on a copy of run 19's build folder (releases 1.0 to 1.2 copied, releases 1.3 and 1.4 built again); those builds gave the same release 1.3 and 1.4 databases, DEFs, netlists and fill files as run 20, byte for byte, and their figures below are run 20's.

What changed: the port guard
----------------------------

In run 19 the Liberty views of releases 1.3 and 1.4 missed the timing with the fill joined to VSS on 13 and 11 of 622 arcs, by up to 0.362 ns at ``scan_out[0]`` against the bound of 0.167 ns. Each of those ports reaches its register by one unbuffered net of 451 to 1,164 um, driven by a register of the smallest size, which no guard kept fill off: the fill guard took only the nets of paths under 0.8 ns of setup slack, and these paths have more. On ``net15156`` (``scan_out[0]`` and ``m_axis_tdata[12]``, 1,165 um routed, 1,059 um of it on Metal4) the fill took the slow capacitance from 0.140 to 0.192 pF, while on ``beat_user[5]`` (``scan_out[2]``, 1,283 um), which the wide guard already covered, it added 2%.

Commit c141f5e adds ``eco/fill_guard_ports.py``. It follows every signal port through its buffers to the first other cell and guards each net on that way routed 200 um or longer, 131 nets. They get the wide guard (1.5 um on the wire's own layer and the layers beside it) on their wires on Metal4 and above, a tier called ``upper``. The length and the layers are derived in the Kestrel-DBF physical plan, section Fill. A first trial guarded their wires on every layer: Metal2 fell from 35.33% to 34.71%, below its 35% minimum, so the lower wires stay unguarded (two thirds of these nets' length runs on Metal4 and Metal5). With the ``upper`` tier Metal2 stays at 35.33%, Metal3 goes from 38.17% to 37.13%, Metal4 from 44.06% to 43.07%, Metal5 from 53.06% to 50.69% and TopMetal1 from 32.19% to 31.53%.

The first trial of ``make fill-timing`` with the new fill failed on the spares' reach (121.2 um against the farthest register's 125.2 um). The reach is measured on guarded nets that run mostly on Metal3, with the fill within 10 um of their guard shapes taken out, and the ``upper`` nets had joined that set with no guard shapes on Metal3 (``net15193`` gained 0.0155 fF/um). ``eco/fill_timing.py`` now leaves them out of that measure, which gives 130.8 um with the same 149 nets as before.

.. image:: 20-port-guard.png

``runs/20-port-guard.png`` (``make eco3-pictures``) shows ``net15156`` in black on Metal4 between the SRAM column and the east edge, with release 1.3's fill: Metal4 fill in light green, Metal3 in pink, Metal2 in light blue. The same window of run 19's GDS had Metal4 tiles against the wire on both sides.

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

As in run 19, the clean clone has no locked limits beside it, so the lock check was not applicable. ``--record`` rewrote the rows of all five releases and left ``runs/signoff.csv`` unchanged: the sign-off's extraction reads no fill, so no recorded figure moves with it. The final databases of releases 1.0 to 1.2 are run 19's byte for byte. Release 1.4's netlist, changed-net list and routed patch are run 19's byte for byte, and its final DEF has run 19's NETS and SPECIALNETS sections; the DEFs and GDS of releases 1.3 and 1.4 differ from run 19's in the fill alone.

Own scripts
-----------

The own scripts of releases 1.0 to 1.3 passed, release 1.3's among them with its timing with fill (setup +0.361 ns at slow, hold +0.045 ns at fast, clk_core insertion 2.312 ns and skew 0.315 ns at slow, reach 130.8 um against 125.2 um; 7.3 um with no guard, as it must fail) and the Liberty views against that timing (0 of 622 arcs beyond 0.167 ns, the largest 0.158 ns at ``scan_out[1]`` at slow, the clock insertion 0.039 ns).

Release 1.4's step ended with exit 2, on two of its three listed misses of run 19. The Liberty views against its timing with fill now pass (0 of 622 beyond, the largest 0.153 ns at ``scan_out[1]``). The spares' reach fails as before (569 registers beyond 130 um, the farthest at 341.9 um), and so does the timing with fill, on the reach alone: every timing, slew and clock tree check passes with the fill joined to VSS, the tightest setup slack at slow is +0.079 ns (+0.057 ns in run 19), from ``u_apb_if.core_address[3]`` to ``core_rdata[12]`` through the fix's read mux, which leaves no reach. Without fill that path has +0.486 ns (read on run 19's build, whose database without fill is run 20's), so the fill takes 0.41 ns from it, on release 1.3's nets of the register read mux before the fix's mux, which had more than 0.8 ns of slack in release 1.2 and so no guard. Both misses stand in ``signoff/pending``. The stricter antenna deck passed on release 1.4's GDS (only the port net ``bist_b_addr[0]`` at 201.3) and failed on release 1.3's as it must.

Time
----

=================================== ============== ==============
step reached                        run 19         run 20
=================================== ============== ==============
release 1.0 final database          1 h 15 min     1 h 14 min
release 1.1 final database          1 h 21 min     1 h 21 min
release 1.2 final database          1 h 45 min     1 h 43 min
release 1.3 GDS                     1 h 53 min     1 h 51 min
release 1.4 GDS, end of the chain   2 h 15 min     2 h 08 min
release 1.4 release-bar run ended   3 h 26 min     3 h 43 min
last step ended                     4 h 31 min     3 h 53 min
=================================== ============== ==============

Each slotted run from the time it took its slot, and the own scripts from their start:

===================== ========= ========= ===== ===================== ========= ========= =====
step                  start     end       slot  step                  start     end       slot
===================== ========= ========= ===== ===================== ========= ========= =====
full-signoff          02:29:11  03:05:24  early eco4-signoff          03:23:01  03:59:51  late
eco1-signoff          02:36:11  03:11:18  early eco4-density          03:59:52  04:33:54  late
density               03:05:27  03:45:38  early eco4-release          04:34:08  04:57:47  late
eco3-signoff          03:11:18  04:02:38  early own-scripts           03:23:01  04:22:32
eco3-density          03:45:49  04:29:14  early eco1-own-scripts      03:23:01  04:24:19
eco3-release          04:02:38  04:29:16  early eco2-own-scripts      03:23:01  04:23:13
eco2-density          04:29:22  05:04:30  early eco3-own-scripts      03:23:01  04:24:20
eco2-signoff          04:29:22  05:06:39  early eco4-own-scripts      03:27:45  04:26:36
===================== ========= ========= ===== ===================== ========= ========= =====

The eight runs of releases 1.0 to 1.3 took 5 h 04 min of slot time on their two slots (6 h 00 min in run 19); the density runs of releases 1.1 and 1.2 took 40 and 35 minutes, where they took 69 and 58 in run 19 beside four slotted runs. Release 1.2's two runs got their slots last, at 04:29, and set the end of the run. Release 1.4's one slot ran its three runs one after another and was free from 04:57 on; its release-bar run ended 17 minutes later than in run 19, when it had two slots.

Memory
------

``build/signoff/status/load.txt`` sampled the memory in use every 20 s. The peak was 42.9 GB of the 47 at 03:42:19 (41.8 GB in run 19), above 40 GB for 17 samples (03:37 to 03:45) and above 38 GB for 34 (about 11 minutes, 03:34 to 03:47; 19 minutes in run 19). Then three slotted runs overlapped (release 1.1's density run and the sign-off runs of releases 1.3 and 1.4) with the own scripts of all five releases, which had started together at 03:23. At 03:44 the largest processes were the two sign-off runs' main processes (6.1 and 6.0 GB), four KLayout lanes of 1.6 to 2.3 GB and five Verilator builds of about 1.5 GB each (four at nice 10, of releases 1.0 to 1.3, and one of release 1.4), with their compilers. So the one slot of release 1.4 took its density run out of the peak, as meant, but the peak moved to the own scripts' builds. Nothing was ended for want of memory.

After the run, make signoff puts the own scripts' Verilator builds (scan shift and idle power) in a pool of two slots of their own (``SIGNOFF_BUILD_SLOTS``, ``BUILD_POOL`` in ``scripts/scan_shift.sh`` and ``scripts/idle_power.sh``). This has not been run in a make signoff. ``make scan-shift`` on release 1.0's database of the copy, with a pool of one slot, took its slot, built and passed; CI of 8d2a864, which carries the change, passed (05:14 to 05:27), though CI runs neither script.

Still open
----------

* ``eco4-spare-reach`` and ``eco4-fill-timing`` in ``signoff/pending``: release 1.4 leaves 569 registers beyond 130 um of a complete cluster, and its setup margin under fill leaves no reach. A cluster with one spare in use no longer counts as complete, and 13 of the 25 clusters that the fix uses give it a single spare each (its list of spares used); a stage that took those from clusters already in use would leave fewer registers beyond the reach, but no such stage was built or measured.
* The memory peak of 42.9 GB is over the 40 GB aimed at.
* The fill-timing's ``tool:`` row stays: the sign-off's parasitics of releases 1.3 and 1.4 leave the fill out, as its recorded figures, equal to run 19's, show.
