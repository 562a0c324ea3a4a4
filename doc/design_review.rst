Kestrel-DBF design review
=========================

The plan was reviewed twice before design work, each time by readers who had only the requirements and the plan and worked concrete cases through it. The table keeps every fault they could show, the fix that is now in the specification, and the testbench run, assertion or flow run that covers it. Testbench runs are named by their plusargs (``test=...``). Assertions named "SRAM wrapper" sit in ``dbf_sram_2p_512x32`` and ``dbf_sram_2p_256x16`` and fail any bench run in which they fire.

First review
------------

==== ================================================== ======== ================================================== ===========================================
id   failing case                                       severity fix                                                covered by
==== ================================================== ======== ================================================== ===========================================
R1   Beam 0 at delay 3, frame n ends and frame n+1      serious  Both ports act on the beat's own E2 edge. A delay-0 ``test=delays`` (repeated pair at delays 0
     starts on (beam 0, group 5). Port B read word 389               beat uses port A write-through and never reads     and 3), SRAM wrapper assertion on every
     on the edge that port A wrote it.                               port B.                                            edge of every run
R2   Every commit flipped the trim tables, so a         serious  Flip only when a trim was written since the last   ``test=commits``
     beam-only commit after a trim commit activated an               flip. Zero trims until the first flip. A trim
     unwritten half.                                                 update rewrites all 128 entries of a lane.
R3   The sof beat used the old slot, accumulator and    serious  E2 loads next-state values when E1 holds a sof     ``test=commits``, ``test=vectors``
     settings, so subbands 0 to 3 of frame 1 used the                beat.
     wrong phase.
R4   Gated E1 registers lost the first beat after idle; serious  E1, ``frame_sync`` and the commit arm run on the   ``test=bursts``, ``test=idle``
     a ``frame_sync`` in idle was lost; accumulators                 free-running clock. Accumulators sit behind the
     behind the bank gate missed drift steps.                        path gate, which opens while a beat is in E1-E8.
R5   After BIST or a mid-frame restart, stale words     serious  Beats are ignored until the first sof after reset  ``test=bist``, ``test=malformed``,
     (0xAAAAAAAA) reached the output three frames                    or BIST. A slot is valid only when all 128 words   ``test=resets``
     later.                                                          were written since it was opened.
R6   A pending commit blocked trim writes while the     serious  Trim writes are always accepted and ordered by the ``test=commits``
     stream was stopped, so the hop's first sof took                 clk_core edge at which they execute.
     the old table.
R7   A reset of one APB domain in mid-transfer wrote    serious  Held address and data have no reset. The pclk side ``test=resets``
     to the wrong address or twice, or left pready low.              ends an open transfer with pslverr when the
                                                                     synchronized core reset rises. Each reset lasts
                                                                     at least 4 pclk cycles.
R8   SRAM input hold (1.05 ns slow, 0.40 ns fast)       serious  Delay cells on the SRAM inputs, counted in the     hold at slow and fast after the clock tree,
     exceeds a launch flop's clock-to-output.                        area. SRAM clock lead kept within the skew target. with the hold-cell count (runs/)
R9   The plan called 64,000 cells the ceiling.          minor    The size check allows 1.5 times the locked         first synthesis count (runs/)
                                                                     ``cells``. LANES is judged against 32,000.
R10  The deck channel was 86% full with 40 um halos.    minor    Phase logic moves east of the SRAMs. Pin-side      density map of the first placed run (runs/)
                                                                     halos are at most 20 um.
R11  BIST entry could access an SRAM on the cycle its   minor    BIST_EN comes from a second register, and MEN and  SRAM wrapper assertion, ``test=bist``
     BIST_EN changed.                                                BIST_MEN are low one edge either side.
R12  A trim write during BIST was lost with OKAY.       minor    Trim accesses answer pslverr while BIST is active. ``test=bist``
R13  A shared ``frame_sync`` committed in different     minor    The specification states the window relative to    four-instance simulation
     frames in instances whose sofs were one cycle               each instance's sof.
     apart.
==== ================================================== ======== ================================================== ===========================================

Second review
-------------

==== ================================================== ======== ================================================== ===========================================
id   failing case                                       severity fix                                                covered by
==== ================================================== ======== ================================================== ===========================================
S1   Beam 0 accumulated 88 degrees of drift. A commit   serious  Only a beam whose OFFSET was written since the     ``test=commits``, ``test=vectors``
     that changed only beam 5's delay reloaded every                 last commit loads its offset. The others add
     accumulator, so beam 0 jumped back.                             their drift.
S2   ``frame_sync`` after half of a 512-write trim      serious  ``frame_sync`` arms a commit only while            ``test=commits``
     update committed a mixed table with no error.                   CTRL.SYNC_READY is set. A commit clears it.
S3   BIST after a trim flip left BIST patterns in both  serious  BIST clears TRIM_VALID and TRIM_WRITTEN, so the    ``test=bist``
     halves, and the data path used them as trims.                   data path uses zero trims until the next flip.
S4   The path gate closed with the last beat in E8, so  serious  The path gate stays open while a beat is in E1 to  ``test=bursts``
     ``m_axis_tvalid`` stayed high through idle. SRAMs               E8. SRAM clock pins are on the free-running
     got no clock for BIST or APB trim accesses in                   clock, and the bank gate opens for APB accesses
     idle.                                                           and BIST.
==== ================================================== ======== ================================================== ===========================================
