Kestrel-DBF design review
=========================

The plan went through two reviews. Each worked concrete cases through the plan and kept only the faults that it could show. The tables give each fault's failing case, its severity, the fix that is now in the specification, and the testbench run, assertion or flow run that covers it. Testbench runs are named by their plusargs (``test=...``) and flow runs by their number in Kestrel-DBF runs. The SRAM wrapper assertions sit in ``dbf_sram_2p_512x32`` and ``dbf_sram_2p_256x16`` and fail any testbench run in which they fire.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beam 0 at delay 3, frame n ends and frame n+1 starts on (beam 0, group 5). Port B read word 389 on the edge at which port A wrote it.
     - serious
     - Both ports act on the beat's own E2 edge. A delay-0 beat uses port A write-through and never reads port B.
     - ``test=delays`` (repeated pair at delays 0 and 3), SRAM wrapper assertion on every edge of every run
   * - R2
     - Every commit flipped the trim tables, so a beam-only commit after a trim commit activated an unwritten half.
     - serious
     - Flip only when a trim was written since the last flip. Zero trims until the first flip. A trim update rewrites all 128 entries of every lane.
     - ``test=commits``
   * - R3
     - The sof beat used the old slot, accumulator and settings, so subbands 0 to 3 of frame 1 used the wrong phase.
     - serious
     - E2 loads next-state values when E1 holds a sof beat.
     - ``test=commits``, ``test=vectors``
   * - R4
     - Gated E1 registers lost the first beat after idle, a ``frame_sync`` in idle was lost, and accumulators behind the bank gate missed drift steps.
     - serious
     - E1, ``frame_sync`` and the commit arm run on the free-running clock. Accumulators sit behind the path gate, which opens while a beat is in E1 to E8.
     - ``test=bursts``, ``test=idle``, on the RTL and on both netlists (runs 07 and 08)
   * - R5
     - After BIST or a mid-frame restart, stale words (0xAAAAAAAA) reached the output three frames later.
     - serious
     - Beats are ignored until the first sof after reset or BIST. A slot is valid only when all 128 words were written since it was opened.
     - ``test=bist``, ``test=malformed``, ``test=resets``
   * - R6
     - A pending commit blocked trim writes while the stream was stopped, so the hop's first sof took the old table.
     - serious
     - Trim writes are always accepted and ordered by the clk_core edge at which they execute.
     - ``test=commits``
   * - R7
     - A reset of one domain in mid-transfer made the APB bridge write to the wrong address or twice, or left pready low.
     - serious
     - Held address and data have no reset. The pclk side ends an open transfer with pslverr when the synchronized core reset rises. Each reset lasts at least 4 pclk cycles.
     - ``test=resets``
   * - R8
     - SRAM input hold (1.05 ns at slow, 0.40 ns at fast) exceeds a launch flop's clock-to-output.
     - serious
     - Delay cells on the SRAM inputs, counted in the area. SRAM clock lead kept within the skew target.
     - hold met at slow and fast in the sign-off of runs 04, 07 and 08 (+0.052 ns at fast), with 509 hold cells at the tree in run 02 and 677 delay cells in run 04's final netlist
   * - R9
     - The plan called 64,000 cells the ceiling.
     - minor
     - The size check allows 1.5 times the locked ``cells``. LANES is judged against 32,000.
     - run 01 (29,309 cells at four lanes), sign-off size check of runs 08 and 09 (28,808 cells against at most 96,000)
   * - R10
     - The deck channel was 86% full with 40 um halos.
     - minor
     - Phase logic moves east of the SRAMs. Pin-side halos are at most 20 um.
     - run 01 (cell density 0.25 and 0.30 in the two deck channels)
   * - R11
     - BIST entry could access an SRAM in the cycle in which its BIST_EN changed.
     - minor
     - BIST_EN comes from a second register, and MEN and BIST_MEN are low one edge either side.
     - SRAM wrapper assertion, ``test=bist``
   * - R12
     - A trim write during BIST was lost with OKAY.
     - minor
     - Trim accesses answer pslverr while BIST is active.
     - ``test=bist``
   * - R13
     - A shared ``frame_sync`` committed in different frames in instances whose sofs were one cycle apart.
     - minor
     - The specification states the window relative to each instance's sof.
     - ``make array-sim`` (four instances), on every landing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Beam 0 accumulated 88 degrees of drift. A commit that changed only beam 5's delay reloaded every accumulator, so beam 0 jumped back.
     - serious
     - Only a beam whose OFFSET was written since the last commit loads its offset. The others add their drift.
     - ``test=commits``, ``test=vectors``
   * - S2
     - ``frame_sync`` after half of a 512-write trim update committed a mixed table with no error.
     - serious
     - ``frame_sync`` arms a commit only while CTRL.SYNC_READY is set, and a commit clears it.
     - ``test=commits``
   * - S3
     - BIST after a trim flip left BIST patterns in both halves, and the data path used them as trims.
     - serious
     - BIST clears TRIM_VALID and TRIM_WRITTEN, so the data path uses zero trims until the next flip.
     - ``test=bist``
   * - S4
     - The path gate closed with the last beat in E8, so ``m_axis_tvalid`` stayed high through idle. The SRAMs got no clock for BIST or APB trim accesses in idle.
     - serious
     - The path gate stays open while a beat is in E1 to E8 and while ``m_axis_tvalid`` is high. SRAM clock pins are on the free-running clock, and the bank gate opens for APB accesses and BIST.
     - ``test=bursts``, ``test=bist``

Cases of release 1.4
--------------------

Release 1.4 adds the saturation flags as a metal-only change through the spare cells (Kestrel-DBF releases, section Release 1.4). The table gives each case that the change must handle, the rule that now holds, and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - id
     - case
     - rule
     - covered by
   * - F1
     - A lane clips on the same edge as a STATUS write that clears its flag.
     - The flag stays set.
     - ``test=apb``, saturation cases (the write moved cycle by cycle across the clipped beat's E8 edge)
   * - F2
     - A STATUS write executes on the edge that takes a commit.
     - The write clears the flags it names, and the commit is taken as usual.
     - ``test=apb``, saturation cases
   * - F3
     - A STATUS write during BIST, and a clipped beat accepted before the window that leaves during it.
     - The write clears, and the beat sets its lane's flag. BIST neither sets nor clears a flag.
     - ``test=apb``, saturation cases
   * - F4
     - A STATUS write while the core is in reset.
     - The write ends with ``apb_pslverr`` and has no effect, and the reset clears every flag.
     - ``test=apb``, saturation cases
   * - F5
     - Three SRAM input nets of releases 1.0 to 1.3 break the stricter antenna deck (ratios 221.4 to 232.7 against 200).
     - Release 1.4 routes them again in metal, with jumpers where the router's check asks for them, and no gate inside the macro may break that deck.
     - ``make antenna-strict`` on release 1.4's GDS, ``make antenna-strict-bad`` on release 1.3's, runs 18 and 21; ``make antenna-strict-1.0`` to ``make antenna-strict-1.3`` on the GDS of releases 1.0 to 1.3, run 25, each failing with its miss listed
   * - F6
     - The fix's new and rerouted wires cross release 1.3's metal fill.
     - The fill is made again by release 1.3's script, and may differ from release 1.3's only within 15 um of a changed wire. The active fill must not change.
     - ``eco/fill_regions.py`` and the Activ comparison in ``make eco4-final``, runs 18 and 21
   * - F7
     - The frozen comparison counts the fill as one rerouted net beside the nets.
     - Each release's ``nets_rerouted`` goal is derived from its stage's lists before the run, and counts the fill as one.
     - sign-off goals of releases 1.3 and 1.4, run 18; release 1.4's goal derived again for run 21 (186)
   * - F8
     - Fill beside a long net between a port and its register moves the port's arc, and the Liberty views leave the fill out.
     - Every such net routed 200 um or longer gets the wide guard on its wires on Metal4 and above, and the views stay within 2% of the period of the timing with the fill joined to VSS.
     - ``make eco3-liberty-fill`` and ``make eco4-liberty-fill``, run 20; both failed in run 19, on the fill without that guard
   * - F9
     - A cluster with one spare in use no longer counts toward the reach of a later fix, and the fix's repeaters each take a spare.
     - Each lane's clip term is made within one cluster, and the repeaters follow the path that leaves the fewest registers beyond 130 um of a complete cluster, among the paths whose estimated delay lies within 0.25 ns of the fastest. The limit stays, and the registers left beyond it are listed.
     - ``make spare-reach`` on release 1.4, run 21 (210 registers beyond, 569 in run 20); the miss stands in ``signoff/pending``
   * - F10
     - A routed net read back from DEF is ordered into a tree by the database, which left one net in two pieces where four wires met at one point, and the extraction then loses part of it.
     - The splice joins each pair of a net's collinear wires that meet end to end, and the sign-off's parasitics must find every loaded net whole.
     - sign-off parasitics of release 1.4, run 21; failed on ``spare_channel_upper_east_03_low0`` in a trial of c69ce86, before the join

Cases of release 1.5
--------------------

Release 1.5 takes the core reset off the APB bridge's read data and error registers, as a metal-only change on release 1.4's layout (Kestrel-DBF releases, section Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - id
     - case
     - rule
     - covered by
   * - G1
     - ``core_rst_n`` falls while the core's acknowledge of a read or of a refused access is on its way to pclk. The front end sees the acknowledge before the reset and returns the read data and error, which the reset cleared in releases 1.0 to 1.4, so the transfer ended with zero data and no pslverr.
     - The read data and error registers have no reset, so the transfer ends with the core's answer or, once the front end sees the reset, with pslverr and zero data.
     - ``test=resets``, the core reset sweep across a read of CTRL, a read of 0x00C and a trim write in BIST, on the RTL and both netlists (run 23); ``make eco5-resetcut-bad``, which fails on release 1.4's bridge
   * - G2
     - After power-up the read data registers hold unknown values until the first access.
     - The front end copies them only on an acknowledge, and the core raises that only after it has loaded them, so no control output is unknown after reset.
     - ``make eco5-four-state`` (run 23)
   * - G3
     - Each of the 21 registers leaves the core reset's buffer tree, and one buffer of that tree fed only those registers.
     - The reset pins join the nearest tie-high nets of registers that have no reset, within the fanout limit of 8. The buffer keeps its input and drives nothing, since removing it would change a base layer.
     - sign-off structure, electrical and frozen checks of release 1.5 (run 23)
