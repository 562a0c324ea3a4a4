Kestrel-DBF interface
=====================

``kestrel_dbf`` takes a subband stream on its west edge and gives the aligned and rotated stream on its east edge, both on clk_core. The north edge holds the clocks and resets, the APB3 register port on pclk, the ``frame_sync`` strobe, the SRAM BIST bus and the scan ports. Every data port is registered inside the block. "Cycle" means a clk_core cycle unless pclk is named. The function behind the ports is given in the Kestrel-DBF specification.

Ports
-----

West edge, subband input (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ===================================================
port                dir   bits  meaning
=================== ===== ===== ===================================================
``s_axis_tvalid``   in    1     a beat is on the port this cycle
``s_axis_tdata``    in    96    four lanes of 12-bit I (low) and Q (high)
``s_axis_tuser``    in    8     group [3:0], beam [6:4], sof [7]
=================== ===== ===== ===================================================

East edge, aligned output (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ===================================================
port                dir   bits  meaning
=================== ===== ===== ===================================================
``m_axis_tvalid``   out   1     high for one cycle per accepted input beat, 8 cycles
                                after it
``m_axis_tdata``    out   96    rotated samples, same layout as the input
``m_axis_tuser``    out   8     the input beat's tuser
=================== ===== ===== ===================================================

The east pins have the same bit order and offsets along the edge as the west pins. ``m_axis_tdata`` and ``m_axis_tuser`` hold their last value while ``m_axis_tvalid`` is low, and a core reset sets all three to zero.

North edge
~~~~~~~~~~

=================== ===== ===== ========= ===========================================
port                dir   bits  clock     meaning
=================== ===== ===== ========= ===========================================
``clk_core``        in    1               data path clock, 120 MHz
``core_rst_n``      in    1     async     core reset, active low
``pclk``            in    1               APB clock, 50 MHz
``presetn``         in    1     async     APB reset, active low
``frame_sync``      in    1     clk_core  one-cycle strobe that arms a commit while
                                          CTRL.SYNC_READY is set
``apb_psel``        in    1     pclk      APB3 select
``apb_penable``     in    1     pclk      APB3 enable
``apb_pwrite``      in    1     pclk      APB3 direction, 1 for a write
``apb_paddr``       in    12    pclk      byte address, bits [1:0] ignored
``apb_pwdata``      in    32    pclk      write data
``apb_prdata``      out   32    pclk      read data, valid with pready
``apb_pready``      out   1     pclk      transfer done
``apb_pslverr``     out   1     pclk      transfer failed, valid with pready
``bist_en``         in    1     clk_core  BIST mode
``bist_sel``        in    3     clk_core  memory, 0 to 3 buffers and 4 to 7 trims by lane
``bist_a_men``      in    1     clk_core  port A access
``bist_a_wen``      in    1     clk_core  port A write
``bist_a_ren``      in    1     clk_core  port A read
``bist_a_addr``     in    9     clk_core  port A address (trims use [7:0])
``bist_a_din``      in    32    clk_core  port A write data (trims use [15:0])
``bist_b_men``      in    1     clk_core  port B access
``bist_b_ren``      in    1     clk_core  port B read
``bist_b_addr``     in    9     clk_core  port B address (trims use [7:0])
``bist_a_dout``     out   32    clk_core  port A read data (trims fill [15:0])
``bist_b_dout``     out   32    clk_core  port B read data (trims fill [15:0])
``scan_en``         in    1     either    scan shift enable
``test_mode``       in    1     static    test mode, bypasses the reset synchronizers
``scan_in``         in    8     either    scan chain inputs, chain 7 on pclk
``scan_out``        out   8     either    scan chain outputs, chain 7 on pclk
=================== ===== ===== ========= ===========================================

There are no pins on the south edge, so instances stack. The supply pins are the TopMetal1 stripes (VDD and VSS).

APB transfers
-------------

The front end is an APB3 slave on pclk. An access waits with ``apb_pready`` low while it is carried into clk_core by a four-phase request and acknowledge and executed there. At 120 MHz and 50 MHz a transfer ends at most 9 pclk edges after the edge that samples its setup phase, and software must not rely on a particular count. The longest case is a trim read that follows another transfer with no idle cycle, because the front end first waits for the previous acknowledge to drop and a trim read takes two more clk_core cycles. Accesses execute in clk_core in the order in which they complete on APB.

A transfer ends with ``apb_pslverr`` high, no effect and read data zero in these cases:

* the address is not in the register map below,
* it is a trim access while STATUS.BIST_ACTIVE is set,
* the core is in reset, as seen through a two-flop synchronizer of ``core_rst_n`` on pclk (a write under way is then executed once or not at all, see Ordering and collisions).

Reserved bits read as zero and ignore writes. A write to STATUS ends without error and changes nothing but the SATURATED flags that it clears. A write returns zero read data.

Registers
---------

=============== ============ ======= ==================================================================
address         name         access  contents
=============== ============ ======= ==================================================================
0x000           CTRL         RW      commit control (fields below)
0x004           STATUS       RO, W1C block state (fields below), SATURATED cleared by writing 1
0x008           BEAM_ENABLE  RW      [7:0] shadow enable of beams 7 to 0
0x100 + 16b     SLOPE        RW      [19:0] shadow slope of beam b
0x104 + 16b     OFFSET       RW      [19:0] shadow offset of beam b
0x108 + 16b     DRIFT        RW      [19:0] shadow drift of beam b
0x10C + 16b     DELAY        RW      [1:0] shadow delay of beam b in frames
0x800 + 4n      TRIM         RW      [15:0] shadow trim entry n = 128 x lane + 16 x beam + group
=============== ============ ======= ==================================================================

Every other address, 0x00C for example, is unmapped. Beam registers and BEAM_ENABLE read back the shadow value. A write to OFFSET marks the beam, so that the next commit loads its accumulator with the new offset. A TRIM read returns the entry in the shadow half.

===== ============== ============================================================================
bit   CTRL field     meaning
===== ============== ============================================================================
0     ARM            Write 1 to arm a commit. Reads 1 while a commit is pending. Writing 0 has
                     no effect.
1     SYNC_READY     ``frame_sync`` arms a commit only while this is set. Cleared by the block
                     when a commit is taken.
===== ============== ============================================================================

A write to CTRL sets SYNC_READY to the written bit 1, so writing ARM alone (0x1) clears SYNC_READY.

====== ================ ==========================================================================
bit    STATUS field     meaning
====== ================ ==========================================================================
0      COMMIT_PENDING   a commit is armed and waits for a sof beat
1      TRIM_WRITTEN     a trim was written since the last flip, so the next commit flips
2      TRIM_HALF        the active trim half
3      TRIM_VALID       the data path uses the trim tables (a flip has happened since reset or
                        BIST)
4      BIST_ACTIVE      the registered ``bist_en`` or either of its two delayed copies is set
5      STREAM_SYNC      a sof beat has been accepted since reset or BIST
11:8   SLOT_VALID       one bit per buffer slot
15:12  SATURATED        one sticky flag per rotator lane, bit 12 + n for lane n, set when E8 takes
                        a sample that lane n clipped. Write 1 to clear a flag, and 0 to leave it.
====== ================ ==========================================================================

BIST_ACTIVE marks the window in which beats are ignored and trim accesses fail. Every register except TRIM resets to zero on ``core_rst_n``. The TRIM entries are SRAM words, which no reset clears, so they read back unknown data until written.

Ordering and collisions
-----------------------

Where two requests meet on one register, memory, edge or reset, the outcome is as follows or is stated to be free. The last column names the testbench run (``test=...``) or check that exercises the case. Cycles ``k`` and ``x`` are the first cycle with ``bist_en`` high and the first one with it low again.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - requests
     - outcome
     - exercised by
   * - shadow write completed before the sof beat that takes a commit
     - The write joins the commit.
     - ``test=workload``, ``test=random``
   * - shadow write in flight at the sof beat that takes a commit
     - The write joins this commit or the next, and the order is free. A write executed on the commit edge joins the next commit.
     - ``test=commits``, a sof beat moved cycle by cycle across a BEAM_ENABLE write
   * - CTRL write on the edge that takes a commit
     - ARM merges into that commit. A SYNC_READY write wins over the commit's clear.
     - ``test=commits``, a sof beat moved cycle by cycle across a CTRL write
   * - CTRL write of ARM on a sof beat's commit edge while no commit is pending
     - That sof beat takes no commit. The write arms one, and the next accepted sof beat takes it.
     - ``test=commits``, a sof beat moved cycle by cycle across a write of ARM alone
   * - APB ARM and ``frame_sync`` before one sof beat
     - They merge into one commit, which flips the trims at most once.
     - ``test=commits``
   * - ``frame_sync`` while SYNC_READY is clear
     - Ignored.
     - ``test=commits``
   * - ``frame_sync`` in the same cycle as a sof beat
     - The commit is taken by that sof beat.
     - ``test=commits``
   * - ``frame_sync`` in a cycle after the sof beat that takes a commit
     - Ignored, because that commit has cleared SYNC_READY, unless software has set SYNC_READY again.
     - ``test=commits``
   * - ``frame_sync`` while the core is in reset
     - Ignored. SYNC_READY is clear after the reset in any case.
     - ``test=resets``
   * - ``frame_sync`` during BIST
     - Arms a commit as usual while SYNC_READY is set. The first accepted sof beat after BIST takes it.
     - ``test=bist``, in cycles ``k`` and ``x`` and between them
   * - trim write on the flip edge
     - The write lands in the new shadow half and counts toward the next flip.
     - ``test=commits``
   * - trim read on the flip edge
     - The read returns the entry of the new shadow half, which is the table that was active before the flip.
     - ``test=commits``
   * - trim write while a commit is pending
     - Accepted, never blocked. It joins the commit if it executes before the commit's sof edge.
     - ``test=commits``
   * - trim SRAM, APB on port A and the data path on port B
     - The two ports always address different halves.
     - SRAM wrapper assertion in every run, and ``test=commits`` makes trim accesses with a beat on the port in every cycle, the flip edge among them
   * - buffer SRAM, write on port A and read on port B
     - Never one address on one edge. The write slot minus the read slot is the delay, and a delay-0 beat uses port A alone.
     - ``test=delays``, SRAM wrapper assertion in every run
   * - BIST access on port A with both write and read
     - The read returns the data written.
     - ``test=bist``
   * - BIST write on port A and read on port B at one address in one cycle
     - Both reach the SRAM unchanged, so the outcome is the SRAM's own. The block defines none, and the SRAM wrapper assertion is off during BIST.
     - ``test=bist``, which checks the write and leaves the read data unchecked
   * - BIST and input traffic
     - Beats on the port in cycles ``k`` to ``x + 1`` are ignored, and a beat in cycle ``k - 1`` is handled normally. All slots become invalid, STREAM_SYNC, TRIM_VALID and TRIM_WRITTEN are cleared, and TRIM_HALF is kept.
     - ``test=bist``
   * - BIST accesses at the window edges
     - Accesses in cycles ``k``, ``k + 1`` and ``x`` are dropped. An access in cycle ``x - 1`` takes effect.
     - ``test=bist``
   * - BIST and a trim access over APB
     - The access ends with pslverr and has no effect.
     - ``test=bist``
   * - BIST and other APB accesses
     - Executed as usual.
     - ``test=bist``
   * - BIST and a pending commit
     - The commit is kept and taken by the first accepted sof beat after BIST.
     - ``test=bist``
   * - SATURATED flag set and cleared on one edge
     - The flag stays set.
     - ``test=apb``, saturation cases
   * - STATUS write on the edge that takes a commit
     - The write clears the flags that it names, and the commit is taken as usual. Neither affects the other.
     - ``test=apb``, saturation cases
   * - STATUS write during BIST
     - Executed as usual, so it clears the flags that it names. BIST neither sets nor clears a flag, and a beat accepted before the window that leaves during it sets its lane's flag.
     - ``test=apb``, saturation cases
   * - STATUS write while the core is in reset
     - The write ends with pslverr and has no effect. The reset clears every flag.
     - ``test=apb``, saturation cases
   * - ``core_rst_n`` and traffic
     - Beats on the port while the core is in reset are ignored. Beats in the pipeline are lost without an output beat, and ``m_axis_*`` go to zero at once. The buffer words being written around the assertion are not defined.
     - ``test=resets``, ``test=malformed``
   * - ``core_rst_n`` and an APB access
     - A transfer whose acknowledge the front end takes at the second pclk edge after assertion or earlier ends with the core's answer, so a read returns the data that the register held and a refused access ends with pslverr. Every other transfer ends with pslverr and zero read data. A write under way is executed once or not at all, never at another address.
     - ``test=resets``, each pclk cycle of a write, and reads of CTRL and of an unmapped address and a refused trim write with ``core_rst_n`` falling at each sixth of a pclk period across the transfer
   * - ``presetn`` and an APB access
     - The front end drops the transfer without pready. The core executes an access whose request it has seen exactly once, so a cut write leaves either the old or the new value. The request rises at the pclk edge that takes the access phase, or later while the front end still waits for the previous transfer's acknowledge to drop; at 120 MHz and 50 MHz that wait ends by the fourth pclk edge after the edge at which the previous transfer ended. The core has seen the request once a clk_core rising edge follows the pclk edge at which it rose: a write cut by ``presetn`` after that clk_core edge takes effect, and one cut before it leaves the old value.
     - ``test=resets``, each pclk cycle of a write, and ``presetn`` falling at about each nanosecond from 3 ns before to 28 ns after the pclk edge that takes the access phase of a write started with the front end idle; no write that follows another transfer within four pclk edges is cut
   * - ``presetn`` and traffic
     - The stream is not disturbed.
     - ``test=resets``
   * - both resets together
     - Each domain behaves as under its own reset alone.
     - ``test=resets``
   * - ``core_rst_n`` during BIST
     - The BIST window ends at once. Every MEN and BIST_MEN pin falls with the reset, and the BIST_EN pins fall at the first clk_core edge after it, so the SRAMs' rule on MEN around a BIST_EN change holds. The SRAMs keep every word that BIST wrote before the reset. Release 1.0 drops the BIST_EN pins with the reset, and the rule is broken when a BIST access reached an SRAM at the last edge before the reset.
     - ``test=bist``, with a BIST write at the last edge before the reset (fails on release 1.0)
   * - ``core_rst_n`` during BIST with ``bist_en`` held high
     - The reset ends the window at once, as in the row above, and a new window opens as the core leaves reset. Its cycle ``k`` is the first cycle in which the core would accept a sof beat, so beats stay ignored, STATUS reads 0x10 (BIST_ACTIVE alone) and BIST accesses take effect from cycle ``k + 2``. The SRAMs keep every word that BIST wrote before the reset, and BIST reads in the new window return them.
     - ``test=bist``, with a sof beat in every cycle around the reset and BIST writes in cycles ``k`` to ``k + 2``
   * - beat in the first cycles after ``core_rst_n`` rises
     - Beats in the two cycles that end at the core's release edges are ignored, and a sof beat after them is accepted.
     - ``test=resets``
   * - APB access right after a reset ends
     - After ``presetn`` the front end takes an access phase from the third pclk edge after release, or from the second with ``test_mode`` high. An access that finds the core in reset gets pready and pslverr at the edge that takes its access phase. After ``core_rst_n`` an access phase taken at the second pclk edge after release or earlier ends with pslverr, and a later one is executed.
     - ``test=resets``
