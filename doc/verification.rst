Kestrel-DBF verification
========================

We verify ``kestrel_dbf`` against a bit-exact reference model in Python and a self-checking top-level testbench, both written from the specification. The testbench carries its own model of the specification and also plays the reference model's vectors, so the two models are held to each other. The sign-off command runs the testbench on the RTL and on both netlists, and our own scripts cover what the command does not measure. Figures below name the run that made them (see Kestrel-DBF runs).

Reference model
---------------

``model/kestrel_dbf.py`` models the block beat by beat, with its registers, commits, slots, trims, the table and the rotator. ``tests/cases/gen_vectors.py`` plays a fixed 25-frame scenario through it and writes ``tests/cases/vectors_stim.mem`` and ``vectors_expect.mem`` (3,592 stimulus records, 3,202 output beats and 1,294 output samples at full scale). ``tests/test_model.py`` holds the model to the specification's worked examples and table properties (58 checks). It was seen to fail on a copy of the model that truncates instead of rounding (4 failures) and on one that flips the trims at every commit (1 failure).

Testbench
---------

``tb/kestrel_dbf_tb.sv`` checks every output beat exactly 8 cycles after its input, bit for bit, and that tdata and tuser hold while tvalid is low. It checks pslverr and the read data of every APB access, STATUS where the stream is steady, and BIST read data in cycle m + 4. The SRAM wrappers assert that the two ports of an SRAM never share an address on one edge outside BIST, and that MEN and BIST_MEN are low at the edges around a BIST_EN change. A failed assertion fails the run.

================================ =====================================================================
run                              what it covers
================================ =====================================================================
``test=workload``                full-rate traffic on all beams, mixed delays, trims, throughput and
                                 the power window
``test=idle``                    no input with pclk running, the idle window for power
``test=delays``                  every delay on every beam, latency, a beam and group repeated across
                                 a frame boundary at delays 0 and 3 (R1)
``test=commits``                 ARM and frame_sync commits, SYNC_READY, trim flips, beam-only commits,
                                 drift on sof beats, one-beam commits under drift, trims written with
                                 the stream stopped, frame_sync after a commit, a sof beat moved across
                                 CTRL, BEAM_ENABLE and trim accesses and across ARM with no commit
                                 pending (R2, R3, R6, S1, S2)
``test=apb``                     reset values, read-back, reserved bits, unmapped addresses, enables
``test=resets``                  each reset alone and both together in traffic and in each pclk cycle
                                 of a transfer, minimum length, access right after release, frame_sync
                                 in reset, release of either reset with test_mode low and high, presetn
                                 across the clk_core edge at which the core sees a write (R5, R7)
``test=bist``                    BIST entry, access to all eight memories, exit in traffic, slots and
                                 trims after BIST, trim access during BIST, frame_sync and STATUS in
                                 the window, port A write and port B read of one word, core reset in
                                 BIST with bist_en falling and held high, TRIM_HALF across BIST (R5,
                                 R11, R12, S3)
``test=malformed``               missing, repeated and out-of-order beats, sof in odd places, input
                                 before the first sof, mid-frame restart (R5)
``test=bursts``                  bursts after idle gaps of 8 to 100 cycles, frame_sync in idle, long
                                 drift run, one output beat per input beat (R4, S4)
``test=vectors``                 the reference model's scenario, compared beat for beat
``test=random +seed=1``, ``2``   random traffic, settings, commits, BIST and resets
================================ =====================================================================

The bench was also seen to fail on planted faults in copies of the RTL (an output register that does not hold, pready not cleared by presetn, a core reset not seen by the APB side), on a one-bit change of the expected vectors and on missing vector files.

The bench cannot see the clk_core edge at which an APB access executes, so ``test=commits`` moves a sof beat one cycle at a time across the access instead. With a commit pending, a CTRL write of ARM and SYNC_READY leaves SYNC_READY set and no commit pending only when it executes on the commit edge, and that offset is taken as the commit edge for the BEAM_ENABLE, trim and ARM sweeps that follow. This assumes that every register and trim access executes at the same point of its transfer. Where the order is free, the bench keeps a second copy of its model with the access ahead of the sof beat and requires every output beat to fit one copy. Each sweep must see both orders, and none may go back to the earlier order as the sof beat comes later. These checks were seen to fail on planted faults in copies of the RTL: a commit that clears SYNC_READY over a CTRL write, a BEAM_ENABLE write forwarded into the commit on its edge, a trim access addressed by the old half (the trim SRAM wrapper assertion fires), a frame_sync armed in the cycle after a commit, frame_sync ignored during BIST, a STATUS that shows SLOT_VALID inside the window, a port A write dropped when port B reads the same word, SYNC_READY kept through a core reset and reset synchronizers that ignore ``test_mode``.

Four more cases have sections in existing runs, each with a count on its run's ``collisions:`` line. ``test=commits`` sweeps a sof beat across a write of ARM alone with no commit pending, and the write on the commit edge must leave the commit to the next sof beat. ``test=bist`` resets the core while ``bist_en`` stays high, with a sof beat in every cycle around the reset, and checks STATUS, three BIST writes from the new window's first cycle on and a read of every word written before the reset. It also compares TRIM_HALF before and after each BIST window of the frame_sync cases and requires both halves among them. ``test=resets`` releases ``presetn`` with ``test_mode`` low and then high while the core is held in reset, so the transfer ends with pslverr at the pclk edge that takes its access phase (the third edge after release, or the second with ``test_mode`` high), and then releases the core under a transfer. These sections were seen to fail on planted faults in copies of the RTL: an ARM write forwarded into the commit of its own edge, a BIST window that opens only when ``bist_en`` rises, BIST enable registers that the core reset does not clear, BIST clearing TRIM_HALF while SYNC_READY is set, an APB reset synchronizer that ignores ``test_mode`` or whose first stage is stuck at 1 (the sign-off's mutant 0), and a front end that takes ``core_rst_n`` without its synchronizer. BIST clearing TRIM_HALF in every window is caught earlier, by the STATUS reads inside and after the first window.

``test=resets`` also cuts 31 writes of a beam's SLOPE with ``presetn``, each started with the front end idle, no beat in the core and no commit pending, so that the access alone opens the bank clock gate. ``presetn`` falls at about each nanosecond from 3 ns before to 28 ns after the pclk edge that takes the access phase. With the front end idle the request rises at that pclk edge, and the core has seen it at the next clk_core rising edge (the interface notes, section Ordering and collisions), so a cut more than 0.4 ns after that clk_core edge must leave the new value and one more than 0.4 ns before it the old value. Where that clk_core edge comes within 0.4 ns of the pclk edge, the next one decides. The run fails unless some cuts fall before the edge and some in the clk_core cycle after it, and it reads every register afterwards. The section fails on ``tests/cases/core_busy_and.patch``, a bank clock gate whose enable joins the synchronized request and the captured access by AND: the bank clock then stays closed in the cycle that executes a write whose request ``presetn`` has already dropped, and every cut in the clk_core cycle after the edge leaves the old value. The sign-off's faults check plants that patch in a copy of each release, remakes the release's patched sources, and requires ``test=resets`` to fail on it.

``test=bist`` fails at its last step on the frozen RTL. A core reset comes 0.5 ns after the clk_core edge at which a BIST write reaches buffer lane 2 (130,452.465 ns, clk_core cycle 15661). The BIST_EN pins fall with the reset, and at the next edge the SRAM wrapper assertion finds BIST_MEN high at the last edge before the change, which the SRAM datasheet does not allow. Everything before that step passes.

Results
-------

Every result in this table is on the frozen RTL (commit 065f2e2), which is release 1.0. Release 1.1 follows below.

=============================== ============================================================ ===================
check                           result                                                       run
=============================== ============================================================ ===================
bench on the RTL                12 of 12 runs pass; 11 of 12 with the directed cases,        04, 05, 07, 08, 09,
                                where ``test=bist`` fails (see above)                        10
throughput on ``test=workload`` 480.19 Msamples/s                                            07, 08, 09
latency                         8 cycles for every beat                                      07, 08, 09
coverage                        100% of 613 lines and of 439 branches; not measured in run   04, 07, 08, 09
                                10, since a run fails
mutants, all modules            29 of 30 caught (28 of 30 in run 08, see below); 30 of 30    04, 07, 08, 09; 12
                                in run 12
mutants, control logic          19 of 20 caught                                              04, 07, 08, 09
netlist simulation              12 runs on each netlist pass from four start states          05, 07, 08, 09, 10
equivalence                     3,005 registers, 203 outputs and 1,968 macro inputs equal    08, 09
                                to the synthesized netlist (scan_en = 0)
crossings                       every crossing listed with its scheme                        08, 09
power on ``test=workload``      85.29 mW at typical, 40.5 mW of it in SRAMs (estimate)       09
static IR drop                  0.066% on VDD, 0.076% on VSS (estimate)                      07, 08, 09
sign-off verdict                SIGNOFF PASS, 29 checks; SIGNOFF OPEN on bench and coverage  08, 09; 10
                                in run 10
=============================== ============================================================ ===================

Run 05's netlist simulation used run 04's netlists with the testbench's later APB copies. Run 07 failed the sign-off on one setup endpoint and one SRAM output load, and run 08 is one more ECO round on its database. Run 09 is one ``make signoff`` from an empty build folder with the current scripts. Run 12 is another, with both releases and the testbench's new reset section. It gave every figure of runs 09 and 11 again, and only the mutant counts changed.

Release 1.1
~~~~~~~~~~~

Release 1.1 is tested as a patched copy of the sources (``eco/release_1_1.patch``). The patch gives the reference model, ``tests/test_model.py`` (with the saturation edges on both sides), the vectors and the testbench's own model the new rule, and ends ``test=delays`` with a directed section. That section drives sample pairs at ``a = 128`` and ``a = 640``, where the rounded sums fall below -2048, on -2048, on -2047, on 2047 and above 2047, on I and Q of every lane, fails unless all 40 of those cases are reached, and checks the specification's example (``I = Q = -2048`` at ``a = 128`` gives ``Q' = -2047`` in every lane). The patched bench fails on release 1.0's RTL in ``test=delays``, ``test=vectors`` and ``test=workload``.

=============================== ============================================================ =====
check (release 1.1)             result                                                       run
=============================== ============================================================ =====
bench on the patched RTL        12 of 12 runs pass, ``test=bist`` included                   11
``tests/test_model.py``         78 checks pass; 8 of them fail on release 1.0's model         11
coverage                        100% of lines and branches                                   11
mutants, all modules            29 of 30 caught, 3 more proved equivalent; 30 of 30 in run   11, 12
                                12
mutants, control logic          19 of 20 caught                                              11
netlist simulation              12 runs on each netlist pass from four start states          11
equivalence                     3,005 registers and 203 outputs of the ECO's netlist equal   11
                                to the patched RTL's synthesis (scan_en = 0)
sign-off verdict                SIGNOFF PASS with the release bars, 31 checks                11
=============================== ============================================================ =====

The mutants that survive are those of release 1.0 (see Known weaknesses), since the patch does not touch that logic. Two survived in run 11 and one in run 12, after the new section of ``test=resets``.

Release 1.4
~~~~~~~~~~~

Release 1.4's patch (``eco/release_1_4.patch``, on release 1.1's patched copy) gives the reference model and the testbench's own model the four SATURATED flags, and grows ``tests/test_model.py`` from 78 to 195 checks: each lane alone for each of the four clip directions, the neighbouring values that reach exactly 2047 or -2047 without clipping, a set and a clear on one edge, disabled beams, beats before the first sof beat, BIST and the reset. The testbench's model sets a flag at the output register's edge, eight cycles after its beat enters.

The directed saturation cases run after ``test=apb``, from a fresh reset, so that the bench keeps its twelve runs (the sign-off allows at most twelve). They clip each lane alone in I and Q, high and low, and require that only that lane's flag sets and that a STATUS read shows it. They clear each flag by writing one, check that a written 0 leaves a flag and that the write changes no other state, and work through the collision rows of the interface notes: a STATUS write moved cycle by cycle across a clipped beat's E8 edge (the flag must stay set when both fall on one edge), a STATUS write on a commit edge, a STATUS write during BIST with a clipped beat accepted before the window that leaves inside it, and a write while the core is in reset. The random runs fill the trims by BIST first, pick random lanes that never clip, clear flags at random during traffic and in idle, and fail unless some flag was compared both set and clear. A flag whose value is uncertain, because a clear's transfer spans a set or a lane uses an unknown trim, is not compared until a later set, clear or read settles it.

================================ ============================================================ =====
check (release 1.4)              result                                                       run
================================ ============================================================ =====
bench on the patched RTL         12 of 12 runs pass                                           18
``tests/test_model.py``          195 checks pass                                              18
coverage                         100% of lines (618) and branches (441)                       18
mutants, all modules             30 of 30 caught                                              18
mutants, control logic           19 of 20 caught                                              18
bench on release 1.1's RTL       fails in the saturation cases ("SATURATED reads 0000,        18
                                 expected 0001"), ``test=workload`` and ``test=random``
================================ ============================================================ =====

The one mutant that survives is release 1.0's (see Known weaknesses). Six further mutant draws (seeds 2 to 7) caught every mutant in the flag logic, and their survivors all lie in release 1.0 and 1.1 logic.

Release 1.5
~~~~~~~~~~~

Release 1.5's patch (``eco/release_1_5.patch``, on release 1.4's patched copy) takes the core reset off the bridge's read data and error registers and adds a sweep of core resets across an APB transfer to the testbench. The sweep runs at the end of ``test=resets``, so that the bench keeps its twelve runs, and alone as ``test=resetcut``. It starts a read of CTRL with SYNC_READY set, a read of the unmapped address 0x00C and a trim write inside a BIST window, and drops ``core_rst_n`` for 80 ns at each sixth of a pclk period from the edge that samples the setup phase to ten pclk periods later, 60 trials of each kind. A read of CTRL must end with pslverr and zero data or without pslverr and 0x00000002, and the other two with pslverr. Each kind must have trials that the reset cuts and trials that end before it, and the run streams two frames and reads every register afterwards.

================================ ============================================================ =====
check (release 1.5)              result                                                       run
================================ ============================================================ =====
bench on the patched RTL         12 of 12 runs pass (16 of 16 items)                          23
the sweep in ``test=resets``     34 CTRL reads cut by the reset, 21 with pslverr and 13 with  23
                                 the register's value; 30 unmapped reads and 30 trim writes
                                 cut, all with pslverr; the same on both netlists from each
                                 of the four start states
``tests/test_model.py``          195 checks pass, as for release 1.4                          23
coverage                         100% of lines (615) and branches (440)                       23
mutants, all modules             30 of 30 caught, 3 more proved equivalent                    23
mutants, control logic           19 of 20 caught, release 1.0's survivor                      23
netlist simulation               12 runs on each netlist pass from four start states          23
four-state simulation            passes on the patched RTL, fails with reset skipped          23
                                 (``make eco5-four-state``)
the sweep on release 1.4's RTL   fails 12 of 60 trials of each kind, every one ending         23
                                 without pslverr and with zero data (``make
                                 eco5-resetcut-bad``)
================================ ============================================================ =====

The power and drop figures are estimates. The SRAM power comes from the kit's typical Liberty only, whose SRAM power tables are scalar and give no leakage, and the activity comes from a simulation without cell delays, so glitch power is left out. The drop is fed at the assumed TopMetal2 crossings that the integration notes give.

Own scripts
-----------

============================== ========================================================================
script                         checks
============================== ========================================================================
``make four-state``            Icarus from an unknown start. No control output (m_axis_tvalid,
                               apb_pready, apb_pslverr, scan_out) may be unknown after reset. Fails
                               when reset is skipped.
``make array-sim``             four instances with staggered resets, pclk phases and sofs and a shared
                               frame_sync. Every instance must give each beat 8 cycles after its
                               input, and all must commit in one frame (R13). Fails when frame_sync
                               falls inside the sof spread.
``make model-test``            the reference model against the specification's examples
``make vectors-check``,        the committed vectors and sine table equal their generators' output
``make rom-check``
``make scan-shift``            shift mode on the netlist, with a distinct pattern through each of the
                               eight chains and every bit at scan_out after exactly the chain's length.
                               Fails on two crossed chains and on a cut one. Spare registers (release
                               1.2, named by ``CHECK_SPARES``) are counted apart and must be on no
                               chain. Fails on release 1.2's database with the spares not named
                               (``make scan-shift-spares-bad``); a spare on a chain has not been
                               tried.
``make clock-tree``            clk_core insertion delay and skew per mode and corner, SRAM clock pins
                               included. Fails at a 0.1 ns limit and on a database without a tree.
``make idle-power``            standard-cell power of the idle window over the workload window, from the
                               bench's runs on the netlist. SRAM power is left out. Fails when the
                               workload's activity is read as idle.
``make liberty-check``         each hand-off Liberty view's port arcs and min and max clock tree paths
                               against the macro's own STA at that corner. Fails on a view with one setup
                               arc moved by 3% of the period, on a view whose most loaded output pin has
                               lost its capacitance, and on one whose clk_core max clock tree path is 3%
                               of the period late.
``make view-sta``              the hand-off netlist, SPEF and view SDCs alone in OpenSTA: no message
                               while reading an SDC, and each mode's and corner's worst setup and hold
                               slack within 1 ps of the sign-off's. Fails on an SDC with the east-edge
                               output delay miscomputed, on one naming a missing port, and on a sign-off
                               figure moved by 2 ps.
``make spare-reach``           release 1.2's spares on its final database: every cluster complete, each
                               spare placed and dont_touch, each input on a tie of its own cluster at
                               its level, each output open, and every register within 130 um of every
                               cell of some complete cluster. Fails on the same database with the east
                               column's clusters left out (``make spare-reach-bad``).
``eco/reroutes.py``            the nets that the release 1.2 ECO routed, from the start and final DEF:
                               it fails if a start net is gone, changed pins or a new net is not the
                               ECO's. Fails when the ECO's new nets are not named
                               (``make reroutes-bad``).
``flow/lef_antenna.py``        writes release 1.2's LEF abstract with each signal pin's antenna values
                               and reads it back: it fails if a signal pin of the database is not in
                               the abstract, an input that a cell reads has no gate, an output has
                               no driver, or a value reads back other than written. Fails on the
                               abstract with one output pin taken out (``make lef-antenna-bad``).
``make lef-antenna-top``       release 1.2's abstract in a test top level of one instance and two Metal3
                               nets into macro inputs (``tests/cases/lef_antenna_top.def``):
                               OpenROAD's ``check_antennas`` must find the 400.4 um net alone, and
                               must find neither with the abstract that has no antenna values.
``make fill-timing``           release 1.3's fill joined to VSS: setup and hold at slow, typical and
                               fast against the same database without fill, the clock tree check on
                               those parasitics, the added capacitance by layer, and the spares' reach
                               with a fix's wires kept 10 um from fill. It stands in for the sign-off's
                               timing, whose extraction reads no fill. Fails on the same fill found with
                               no net guarded (``make fill-timing-bad``), whose reach falls short.
``make fill-nets``             release 1.3's DEF holds release 1.2's nets and supply nets line for line.
                               It stands in for the sign-off's count of rerouted nets, which takes the
                               fill for one. Fails on the DEF with one Metal2 route moved
                               (``make fill-nets-bad``).
============================== ========================================================================

The first four rows run in ``make test`` on every landing. ``make own-signoff`` runs the next five on the final database and its hand-off SPEF, and ``make own-signoff-bad`` shows each of them failing on its bad input. ``make eco2-own-signoff`` runs those five, the next two and ``make lef-antenna-top`` on release 1.2, and its views step runs ``flow/lef_antenna.py``. ``make eco3-own-signoff`` runs the same on release 1.3, without the reroute count, the last two rows with their bad inputs, and since run 19 the Liberty views against release 1.3's timing with fill (``make eco3-liberty-fill``). ``make eco4-own-signoff`` runs the first five on release 1.4, the spares' reach, the stricter antenna deck on its GDS (``make antenna-strict``, which ``make antenna-strict-bad`` shows failing on release 1.3's GDS), its timing with fill and the Liberty views against that timing. In runs 18 to 21 the spares' reach and the timing with fill (on the reach alone) missed, and each stands in ``signoff/pending``. In runs 18 and 19 the views against that timing missed too, and in run 19 those of release 1.3 (13 arcs), on long port nets that the fill did not keep off; since run 20 the fill keeps off them, and both pass. Their failure in run 19 is the Liberty check's failure on a bad input, the fill without that guard. ``make signoff`` also runs the stricter antenna deck on the GDS of releases 1.0 to 1.3 (``make antenna-strict-1.0`` to ``make antenna-strict-1.3``), each of which fails on the three SRAM input nets that release 1.4 routes again; their misses stand in ``signoff/pending``. Flat timing across a hierarchy does not apply, because the macro is one level.

============================== ========================================================================= =====
script                         result                                                                    run
============================== ========================================================================= =====
``make scan-shift``            pass, 3,005 scan flops on eight chains (seven of 420 or 421 clk_core      09
                               flops and one of 63 pclk flops)
``make clock-tree``            pass, insertion 2.270 ns at slow, skew 0.301 ns at slow, 0.163 ns at      09
                               typical and 0.131 ns at fast
``make idle-power``            pass, 4.6% of full load (2.051 mW against 44.924 mW at typical)           09
``make liberty-check``         pass, 0 of 614 arcs over at each corner, worst 0.032 ns at slow against   09
                               0.167 ns
``make liberty-check``         pass, 0 of 622 arcs over at each corner, the 8 clock tree paths within    10
                               0.1 ps
``make view-sta``              pass, 12 figures within 0.05 ps of the sign-off                           10
``make scan-shift``,           pass on the ECO's database, as on release 1.0                             11
``make clock-tree``
``make idle-power``            pass, 4.6% of full load (2.051 mW against 44.959 mW)                      11
``make liberty-check``         pass, 0 of 622 arcs over, clock tree paths within 0.1 ps                  11
``make view-sta``              pass, 12 figures within 0.05 ps of the sign-off                           11
``make scan-shift``            pass on release 1.2, 3,005 scan flops on the chains and the 101 spare     13
                               registers on none
``make clock-tree``,           pass on release 1.2, insertion 2.270 ns and skew 0.301 ns at slow;        13
``make idle-power``            4.6% of full load (2.051 mW against 44.968 mW)
``make liberty-check``,        pass on release 1.2, 622 arcs, worst 0.032 ns at slow; every figure       13
``make view-sta``              within 1 ps of the sign-off
``make spare-reach``           pass, farthest register 125.2 um from a complete cluster against 130 um   13
``flow/lef_antenna.py``        pass, 437 signal pins written and read back: 212 inputs with gate area,   15
                               211 outputs with diffusion area, 14 unread inputs with none
``make lef-antenna-top``       pass, the 400.4 um net at a cumulative ratio of 732.78 against 200,       15
                               the 20.4 um net clean; with the bare abstract neither is found
``make fill-timing``           pass on release 1.3, setup 0.362 ns at slow and hold 0.044 ns at fast     16
                               with the fill joined to VSS, reach 131.4 um; 7.3 um with no guard
``make fill-timing``           pass on release 1.3 with the port guard, setup 0.361 ns at slow and hold  20
                               0.045 ns at fast with the fill joined to VSS, reach 130.8 um
``make fill-nets``             pass, 38,554 nets and supply nets as in release 1.2                       16
``make scan-shift``,           pass on release 1.3 with release 1.2's figures                            16
``make clock-tree``,
``make idle-power``
own scripts, 1.0 to 1.3        pass, with the figures of runs 09 to 16, in one ``make signoff``           19
``make eco3-liberty-fill``     fail on release 1.3 (by hand on run 19's build): 13 of 622 arcs beyond    19
                               0.167 ns, the largest 0.362 ns at ``scan_out[0]`` at slow
own scripts, 1.0 to 1.3        pass, with the figures of runs 09 to 16 and release 1.3's timing with     20
                               fill above, in one ``make signoff``
``make eco3-liberty-fill``     pass on release 1.3 with the port guard: 0 of 622 arcs beyond 0.167 ns,   20
                               the largest 0.158 ns at ``scan_out[1]`` at slow
release 1.4's own scripts      scan shift, clock tree, idle power, the Liberty views against the         20
                               sign-off's timing and against the timing with fill (0 of 622 beyond,
                               the largest 0.153 ns; 11 arcs in run 19), view-sta and the stricter
                               antenna deck pass; the spares' reach and the timing with fill (setup
                               +0.079 ns at slow, reach 0 um) fail, both listed
own scripts, 1.0 to 1.3        pass again, with the same figures as in run 20                            21
release 1.4's own scripts      with the spares chosen for reach: scan shift, clock tree, idle power,     21
                               the Liberty views against the sign-off's timing and against the timing
                               with fill (0 of 622 beyond, the largest 0.157 ns), view-sta and the
                               stricter antenna deck pass; the spares' reach (210 registers beyond,
                               the farthest at 305.5 um) and the timing with fill (setup +0.096 ns at
                               slow, reach 0 um) fail, both listed
============================== ========================================================================= =====

What was not run
----------------

Runs 09 and 12 are the only whole runs with the current ECO script, and they gave the same layout, so its margin and its strong drivers on slow stages have been judged on one layout. The own scripts' bad inputs (``make own-signoff-bad``) all failed as they must on run 09's database and views, the Liberty check's new one at ``bist_b_dout[5]`` (0.194 ns apart). Release 1.2's (``make spare-reach-bad``, ``reroutes-bad`` and ``scan-shift-spares-bad``) failed as they must on run 13's database, and ``make lef-antenna-bad`` on run 14's (run 15); the others were not run again on it. No chip-level run places four instances with the hand-off views. The kit's density rules fail on the GDS of releases 1.1 and 1.2, which have no fill (runs 12 and 15), and pass on release 1.3's but for TopMetal2's global minimum (run 16, and the Kestrel-DBF integration notes, section Fill).

The testbench on the RTL does not cover these cases:

* shift mode (``scan_en`` stays 0, since the chains exist only in the netlist), which ``make scan-shift`` covers on the netlist,
* a STATUS read executed in the first two or the last three cycles of the BIST window, where the bench masks the bits that BIST clears, because it cannot place a read's execution cycle,
* the port B read data of a BIST read at the word that port A writes in the same cycle, which the SRAM alone defines, and the SRAM pins themselves in that cycle, since the bench does not reach inside the design,
* a reset shorter than the specified minimum,
* a write cut by ``presetn`` whose request rises after the edge that takes its access phase, because the write follows another transfer within four pclk edges and the front end still waits for that transfer's acknowledge to drop; ``test=resets`` starts each cut write with the front end idle.

Known weaknesses
----------------

One mutant survives in every run, and no specified behaviour shows it. ``u_apb_if.u_request_sync.stage1`` has lost its reset. Its first stage then samples the request at the last clk_core edge of a core reset, so a request that is already high at that edge crosses one cycle earlier. No other difference is possible, since the first stage samples the request at every edge either way, and the specification fixes no crossing latency.

``g_lane[3].u_rotator.sum_imag[5]`` stuck at 0 survives when the sign-off's proof does not finish in its time (run 08, and CI runs on a loaded machine), and is proved equivalent otherwise. Rounding adds 1024 and keeps bits 24 to 11 of the sum, so bits 9 to 0 never reach the output.

Until run 12 a third mutant survived, ``u_apb_reset.stage1`` stuck at 1, which releases the APB front end one pclk edge early. The specification then said only that the front end accepts an access from the second edge after ``presetn`` rises. It now gives the edge that takes the first access phase, and ``test=resets`` checks that edge with the core held in reset, where the answer comes at once.

The sign-off's comparison of the final netlist with the RTL proves 2,777 of 3,157 register next states. The other 380 are the product registers of the four rotators, whose multipliers the proof does not finish, and they rest on 64 random runs of 20,000 cycles with no difference (run 12, and the reports of runs 09 and 11). The final netlist is proved equal to the synthesized one in full, and every bench run, with its bit-exact check of every output sample, passes on both netlists.

The sign-off's antenna check passes on every release, but it does not add the metal that an SRAM's LEF gives behind a pin. A stricter copy of the kit's antenna deck finds three nets into SRAM inputs of releases 1.0 to 1.3 at cumulative ratios of 221.4, 229.7 and 232.7 against 200 (the integration notes, section Antennas; ``make antenna-strict-1.0`` to ``make antenna-strict-1.3``, run 25). These four misses stand in ``signoff/pending``. Release 1.4 mends them, and ``make antenna-strict`` and ``make eco5-antenna-strict`` run that copy on the GDS of releases 1.4 and 1.5. It tells which pin of an SRAM a marked gate belongs to only by the nearest pins, so it names candidates there.

Release 1.4's bench leaves some points open. Its sweep of a STATUS write across the commit edge finds that edge from a CTRL write, so it assumes that STATUS and CTRL writes with the same timing execute on the same clock edge, which holds in the bridge but which the specification does not state. In the random runs a flag goes unchecked for a while after a clear that overlaps traffic, and its first read is taken as its value. A STATUS read now passes when each flag bit fits the value at the start or at the end of the read, where the whole word used to fit one of them. The "no effect" of a STATUS write while the core is in reset cannot be seen, because the reset clears the flags anyway, so only the pslverr is checked.

The core reset sweep of release 1.5 tests the acknowledge's crossing in about two pclk periods of each sweep. The reset comes after pready in its last 24 trials of a kind, and every trial in its first 18 ends with the front end's own pslverr. The clocks are asynchronous, so the transfer's length moves by a clk_core cycle from trial to trial, and a trial's cut point with it. At the port the front end's pslverr and the core's own refusal of an unmapped address or a trim access in BIST look the same, so the sweep shows that pslverr is never lost there, not which side gave it. Releases 1.0 to 1.4 pass their own benches with the fault, since their ``test=resets`` cut only writes.

The SRAM wrappers' own pin checks (``bist_en_seen`` and ``access_seen``) have no reset. From some random start states they fire at 4 ns (run 05). They are simulation checks only and are not in the netlist, and they were left as they are because the RTL is frozen.

Every simulation uses the kit's behavioural SRAM models, so the write-through on port A and the SRAM read timing in simulation are those of the models. At the fast corner the SRAMs are timed with a colder view than the standard cells (see the physical plan, section Budgets).

Simulator notes
---------------

The testbench drives two groups of pins with care for the simulators. APB select and enable reach the design through module-level copies 1 ns after each pclk edge, because the sign-off's optimized Verilator build of a netlist never evaluated the gates behind them again after the class wrote them. Every reset-pin edge also wakes the simulation 1 ps later, because a build with every signal public (as the idle-power script builds it) otherwise applied the reset only at the next clock edge. The record of run 05 gives both cases.
