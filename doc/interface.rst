Kestrel-DBF interface
=====================

This page gives what is seen at the ports and registers of ``kestrel_dbf``. The function behind them is in the specification (``doc/spec.rst``). Every data port is registered inside the block. "Cycle" means a clk_core cycle unless pclk is named.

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

The east pins have the same bit order and offsets along the edge as the west pins. ``m_axis_tdata`` and ``m_axis_tuser`` hold their last value while ``m_axis_tvalid`` is low.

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
``apb_paddr``       in    12    pclk      byte address; bits [1:0] are ignored
``apb_pwdata``      in    32    pclk      write data
``apb_prdata``      out   32    pclk      read data, valid with pready
``apb_pready``      out   1     pclk      transfer done
``apb_pslverr``     out   1     pclk      transfer failed, valid with pready
``bist_en``         in    1     clk_core  BIST mode
``bist_sel``        in    3     clk_core  memory: 0 to 3 buffers, 4 to 7 trims, by lane
``bist_a_men``      in    1     clk_core  port A access
``bist_a_wen``      in    1     clk_core  port A write
``bist_a_ren``      in    1     clk_core  port A read
``bist_a_addr``     in    9     clk_core  port A address (trims use [7:0])
``bist_a_din``      in    32    clk_core  port A write data (trims use [15:0])
``bist_b_men``      in    1     clk_core  port B access
``bist_b_ren``      in    1     clk_core  port B read
``bist_b_addr``     in    9     clk_core  port B address
``bist_a_dout``     out   32    clk_core  port A read data
``bist_b_dout``     out   32    clk_core  port B read data
``scan_en``         in    1     either    scan shift enable
``test_mode``       in    1     static    test mode, bypasses the reset synchronizers
``scan_in``         in    8     either    scan chain inputs
``scan_out``        out   8     either    scan chain outputs
=================== ===== ===== ========= ===========================================

There are no pins on the south edge, so instances stack.

APB transfers
-------------

The front end is an APB3 slave on pclk. An access waits with ``apb_pready`` low while it is carried into clk_core by a four-phase request and acknowledge and executed there. A transfer normally takes 4 to 10 pclk cycles after the setup phase, and software must not rely on a particular count. Accesses execute in clk_core in the order in which they complete on APB.

A transfer ends with ``apb_pslverr`` high, no effect and read data zero when:

* the address is not in the register map below,
* it is a trim access while STATUS.BIST_ACTIVE is set,
* the core is in reset, seen through a two-flop synchronizer of ``core_rst_n`` on pclk.

Reserved bits read as zero and ignore writes. A write to STATUS is ignored and ends without error.

Registers
---------

=============== ============ ====== ==================================================================
address         name         access fields
=============== ============ ====== ==================================================================
0x000           CTRL         RW     [0] ARM: write 1 to arm a commit, reads 1 while a commit is pending.
                                    Writing 0 has no effect. [1] SYNC_READY: frame_sync arms a commit
                                    only while set. Cleared by the block when a commit is taken.
0x004           STATUS       RO     [0] COMMIT_PENDING, [1] TRIM_WRITTEN, [2] TRIM_HALF (active half),
                                    [3] TRIM_VALID, [4] BIST_ACTIVE, [5] STREAM_SYNC,
                                    [11:8] SLOT_VALID, one bit per slot
0x008           BEAM_ENABLE  RW     [7:0] shadow enable of beams 7 to 0
0x100 + 16b     SLOPE        RW     [19:0] shadow slope of beam b
0x104 + 16b     OFFSET       RW     [19:0] shadow offset of beam b. A write marks the beam so that
                                    the next commit loads its accumulator.
0x108 + 16b     DRIFT        RW     [19:0] shadow drift of beam b
0x10C + 16b     DELAY        RW     [1:0] shadow delay of beam b in frames
0x800 + 4n      TRIM         RW     [15:0] shadow trim entry n = 128 x lane + 16 x beam + group
=============== ============ ====== ==================================================================

A write to CTRL sets SYNC_READY to the written bit 1, so writing ARM alone (0x1) clears SYNC_READY. Beam registers and BEAM_ENABLE read back the shadow value. A TRIM read returns the entry in the shadow half. Every register resets to zero on ``core_rst_n``. STATUS.BIST_ACTIVE is set while the registered ``bist_en`` or either of its two delayed copies is set, which is exactly the window in which beats are ignored and trim accesses fail.

Ordering and collisions
-----------------------

Where two requests meet on one register, memory or edge, the outcome is fixed as follows or stated to be free.

=============================================== =====================================================================
case                                            outcome
=============================================== =====================================================================
shadow write and the sof beat that takes a      A write that has completed on APB before the sof beat is on the port
commit                                          joins the commit. One still in flight joins this commit or the
                                                next, and the order is free.
trim write on the flip edge                     The write lands in the new shadow half and counts for the next flip.
                                                Port A and port B never address one half.
trim write while a commit is pending            Accepted, never blocked. It joins the commit if it executes before
                                                the commit's sof edge.
APB ARM and ``frame_sync`` before one sof       They merge into one commit, which flips the trims at most once.
``frame_sync`` while SYNC_READY is clear        Ignored.
CTRL write on the edge that takes a commit      ARM merges into that commit. A SYNC_READY write wins over the
                                                commit's clear. Shadow writes on that edge join the next commit.
``frame_sync`` in the same cycle as a sof beat  The commit is taken by that sof beat.
APB access and ``core_rst_n``                   Ends with pslverr. A write under way is executed once or not at
                                                all, never at another address.
APB access and ``presetn``                      The front end drops the transfer. The core executes an access whose
                                                request it has seen exactly once.
BIST and input traffic                          Beats from the first cycle of ``bist_en`` to the second cycle after
                                                it falls are ignored. All slots become invalid.
BIST and a trim access                          The access ends with pslverr.
buffer ports A and B                            Never one address on one edge (write slot minus read slot is the
                                                delay, and delay 0 uses port A alone).
beat in the first cycles after a reset ends     Beats in the two cycles that end at the core's release edges are
                                                ignored, a sof beat after them is accepted.
=============================================== =====================================================================
