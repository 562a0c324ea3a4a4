Kestrel-DBF verification
========================

We verify the block at three levels. A bit-exact reference model in Python is written from the specification. The self-checking top-level testbench carries its own model of the specification and plays the reference model's vectors, so the two models are held to each other. Own scripts then cover what the sign-off command does not measure.

Reference model
---------------

``model/kestrel_dbf.py`` models the block beat by beat: registers, commits, slots, trims, the table and the rotator. ``tests/cases/gen_vectors.py`` plays a fixed 25-frame scenario through it and writes ``tests/cases/vectors_stim.mem`` and ``vectors_expect.mem`` (3,592 stimulus records, 3,202 output beats, 1,294 output samples at full scale). ``tests/test_model.py`` holds the model to the specification's worked examples and table properties (58 checks). It was seen to fail on a copy of the model that truncates instead of rounding (4 failures) and on one that flips the trims at every commit (1 failure).

Testbench runs
--------------

``tb/kestrel_dbf_tb.sv`` checks every output beat exactly 8 cycles after its input, bit for bit, and that tdata and tuser hold while tvalid is low. It checks pslverr and read data of every APB access, STATUS where the stream is steady, and BIST read data in cycle m+4. The SRAM wrappers assert that the two ports of an SRAM never share an address on one edge and that MEN and BIST_MEN are low at the edges around a BIST_EN change. A failed assertion fails the run.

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
                                 the stream stopped (R2, R3, R6, S1, S2)
``test=apb``                     reset values, read-back, reserved bits, unmapped addresses, enables
``test=resets``                  each reset alone and both together in traffic and in each pclk cycle
                                 of a transfer, minimum length, access right after release (R5, R7)
``test=bist``                    BIST entry, access to all eight memories, exit in traffic, slots and
                                 trims after BIST, trim access during BIST (R5, R11, R12, S3)
``test=malformed``               missing, repeated and out-of-order beats, sof in odd places, input
                                 before the first sof, mid-frame restart (R5)
``test=bursts``                  bursts after idle gaps of 8 to 100 cycles, frame_sync in idle, long
                                 drift run, one output beat per input beat (R4, S4)
``test=vectors``                 the reference model's scenario, compared beat for beat
``test=random +seed=1``, ``2``   random traffic, settings and commits
================================ =====================================================================

The sign-off command's function group on the RTL at commit 4022bfe gave:

=========== ======================================================================
check       result
=========== ======================================================================
design      pass, 14 of 14 items
bench       pass, 12 runs in 15 s including the build, 480.19 Msamples/s
coverage    pass, 100% of lines (596) and of branches (408)
mutants     pass, 29 of 30 over all modules and 19 of 20 in control logic
=========== ======================================================================

Two mutants survive and no specified behaviour shows them, so they stand as known weaknesses of the bench:

* ``u_apb_reset.stage1`` stuck at 1 releases the APB front end one pclk edge early. The specification only says what happens from the second edge after ``presetn`` rises, and transfer lengths are not fixed, so no test can see the early edge.
* ``u_apb_if.u_request_sync.stage1`` without reset. The request is always low for longer than the synchronizer's depth before a core reset ends, because each reset lasts at least 4 pclk cycles. Only a reset shorter than the specified minimum would show it.

The bench was also seen to fail on planted faults in copies of the RTL (an output register that does not hold, pready not cleared by presetn, a core reset not seen by the APB side), on a one-bit change of the expected vectors and on missing vector files.

Not covered by the bench on the RTL: gate-level runs (the sign-off runs the bench on both netlists), shift mode (``scan_en`` stays 0, since the chains exist only in the netlist), the release cycle with ``test_mode`` high, STATUS inside the BIST window, and a ``frame_sync`` in the cycles right after a commit clears SYNC_READY.

Own scripts
-----------

============================== ========================================================================
script                         checks
============================== ========================================================================
``make four-state``            Icarus from an unknown start: no control output (m_axis_tvalid,
                               apb_pready, apb_pslverr, scan_out) is unknown after reset. Fails when
                               reset is skipped.
``make array-sim``             four instances with staggered resets, pclk phases and sofs and a shared
                               frame_sync: every instance gives each beat 8 cycles after its input,
                               and all commit in one frame (R13). Fails when frame_sync falls inside
                               the sof spread.
``make model-test``            the reference model against the specification's examples
``make vectors-check``,        the committed vectors and sine table equal their generators' output
``make rom-check``
``make scan-shift``            shift mode on the netlist: a distinct pattern through each of the eight
                               chains, every bit at scan_out after exactly the chain's length. Fails on
                               two crossed chains and on a cut one.
``make clock-tree``            clk_core insertion delay (at most 2.7 ns at slow) and skew (at most
                               0.6 ns, SRAM clock pins included) per mode and corner. Fails at a 0.1 ns
                               limit and on a database without a tree.
``make idle-power``            standard-cell power of the idle window over the workload window, from the
                               bench's runs on the netlist (at most 15%). SRAM power is left out. Fails
                               when the workload's activity is read as idle.
``make liberty-check``         each hand-off Liberty view's port arcs against the macro's own STA at that
                               corner, within 2% of the period. Fails on a view with one setup arc
                               moved by 3% of the period.
============================== ========================================================================

``make own-signoff`` runs the last four on the final database and its SPEF, and ``make own-signoff-bad`` shows each of them failing on its bad input. Their figures for the released layout are in the README and in the record of the run that made them. Flat timing across a hierarchy does not apply, because the macro is one level.

The testbench drives two groups of pins with care for the simulators. APB select and enable reach the design through module-level copies 1 ns after each pclk edge, because the sign-off's optimized Verilator build of a netlist never evaluated the gates behind them again after the class wrote them. And every reset-pin edge wakes the simulation 1 ps later, because a build with every signal public (as the idle-power script builds it) otherwise applied the reset only at the next clock edge. Both cases are in the record of run 05.
