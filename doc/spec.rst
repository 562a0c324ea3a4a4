Kestrel-DBF specification
=========================

Kestrel-DBF is the eight-beam subband delay aligner of the gateway modulator. Each instance takes subband samples from the analysis bank, delays each beam by a whole number of frames (0 to 3) in an SRAM buffer, rotates every subband by a linear phase ramp, and passes the result to the synthesis bank. The block is one flat hard macro, ``kestrel_dbf``, in IHP SG13G2 at 120 MHz. The modulator places four instances in a column, so 32 beams are served.

The RTL is frozen at commit 065f2e2, and the macro outline with it. Later changes to the function come as ECOs on that design. Ports, registers and the outcome of colliding requests are given in the Kestrel-DBF interface.

Data format
-----------

A beat is one cycle with ``s_axis_tvalid`` high. It carries four complex samples of one beam, one in each lane. Lane ``l`` holds I in ``tdata[24l+11:24l]`` and Q in ``tdata[24l+23:24l+12]``, both 12-bit two's complement. The user field says where the beat belongs.

========== ======= ===========================================
tuser bits field   meaning
========== ======= ===========================================
[3:0]      group   subband group ``g``, 0 to 15
[6:4]      beam    beam ``b``, 0 to 7
[7]        sof     first beat of a frame
========== ======= ===========================================

Lane ``l`` of a beat in group ``g`` carries subband ``s = 4g + l``, so a beam has 64 subbands. A frame is 8 beams of 16 groups, which makes 128 beats. There is no ``tready``. Beats may come in any order and with gaps, because the buffer is addressed by the beam and group fields. The output ``m_axis_*`` uses the same format and bit order.

The rotator array has four lanes (``LANES`` = 4). The architecture allows 2 to 4 lanes with a throughput of ``LANES`` x 120 Msamples/s, and only four lanes reach the 480 Msamples/s target at 120 MHz, so two and three lanes were not built. A beat therefore enters and leaves in a single cycle, and the input may carry a beat in every cycle.

Operation
---------

Every accepted beat is written into the alignment buffer, whether its beam is enabled or not. At the same clock edge the buffer is read at the same beam and group ``d`` frames back, where ``d`` is the beam's programmed delay. The samples read (or, for ``d = 0``, the beat's own samples) are multiplied by a unit phasor whose angle depends on the beam, the subband and the frame. They leave on the east port 8 cycles after the beat entered, and the output beat keeps the input beat's ``tuser``.

Alignment buffer
~~~~~~~~~~~~~~~~

Each lane has a 512 x 32 two-port SRAM holding four frames (slots). The word address is ``{slot[1:0], beam[2:0], group[3:0]}``. Bits 11 to 0 of a word hold I, bits 23 to 12 hold Q, and bits 31 to 24 are written as zero.

The write slot ``ws`` is a two-bit counter. It advances by one at every accepted sof beat, and the sof beat itself is written into the new slot. A beat with delay ``d`` of 1 to 3 reads slot ``ws - d`` modulo 4.

A slot is valid when every one of its 128 words (all beams and groups) has been written since the slot was last opened. The block keeps a 128-bit written mask for the open slot. When a sof beat opens the next slot, the slot being closed becomes valid if its mask is full, and the slot being opened becomes invalid. A read from a slot that is not valid gives zero samples. A missing beat therefore blanks its whole slot, for every beam, while that slot is read.

A beat with ``d = 0`` does not read port B. It is written on port A as a write-through, and port A's read data (the beat's own samples) is used, whatever the open slot's validity. Both ports act at the beat's own E2 edge, and within one beat the two slots differ by ``d``, so the two ports of a buffer SRAM never address one word at one edge.

Phase
~~~~~

Each beam has three 20-bit settings (slope, offset and drift) and a phase accumulator ``acc[b]``. Angles are in units of 2^-20 turns.

At every accepted sof beat each accumulator steps once:

* On a commit (see Configuration and commit), a beam whose OFFSET register was written since the previous commit loads its new offset, ``acc[b] = offset[b]``.
* Every other beam adds its drift, ``acc[b] = acc[b] + drift[b]`` modulo 2^20. The drift used is the one active after this sof, which is the new one on a commit.

The sof beat itself already uses the stepped value, and the beats after it in the same frame use the same value.

For a beat of beam ``b`` in group ``g``, lane ``l`` gets the angle

  ``phi = acc[b] + slope[b] x (4g + l) + trim x 16`` modulo 2^20

where ``trim`` is the lane's 16-bit trim entry for (beam, group) in the active trim table, taken as unsigned. It is zero before the first trim flip (see Start after reset or BIST). Because the product and sum are taken modulo 2^20, signed and unsigned readings of slope, offset, drift and trim give the same angle.

The angle is rounded half up to one of 1024 table phases:

  ``a = ((phi + 512) mod 2^20) >> 10``

Sine and cosine
~~~~~~~~~~~~~~~

The table holds a quarter wave of 257 entries, ``Q[i] = round(2047 x sin(2 pi i / 1024))`` for ``i`` = 0 to 256, rounded to nearest (no value falls on a half). ``Q[0]`` is 0 and ``Q[256]`` is 2047. With ``a = {q[1:0], i[7:0]}`` the sine is:

=== ============= ==============
q   S(a)          note
=== ============= ==============
0   ``Q[i]``
1   ``Q[256-i]``  2047 at i = 0
2   ``-Q[i]``
3   ``-Q[256-i]``
=== ============= ==============

The cosine is ``C(a) = S((a + 256) mod 1024)``. Both are 12-bit two's complement, from -2047 to 2047. For example ``a = 0`` gives ``C = 2047`` and ``S = 0``, and ``a = 128`` gives ``C = S = 1447``. Note that ``Q[36]`` is 448.50024 before rounding, so the table must be computed in double precision.

Rotation
~~~~~~~~

Each lane multiplies its sample ``x = I + jQ`` by ``C + jS``. The angle turns counter-clockwise, so a positive phase advances the sample:

  ``I' = sat(rnd(I x C - Q x S))``

  ``Q' = sat(rnd(I x S + Q x C))``

``rnd(v) = floor((v + 1024) / 2048)`` rounds half up, and ``sat`` clips to -2047 and 2047. The code -2048 therefore never leaves the macro, so the synthesis bank can negate or conjugate a sample without overflow, and saturation adds no bias toward negative values. Release 1.0 clips to -2048 and 2047 instead (Kestrel-DBF releases, section Release 1.1). The sums are exact (25 bits). For example ``I = 1000`` and ``Q = 0`` at ``a = 0`` give ``I' = rnd(2047000) = 1000``. ``I = Q = -2048`` at ``a = 128`` give ``I' = 0`` and ``Q' = sat(rnd(-5926912)) = sat(-2894) = -2047``.

A disabled beam, a read from an invalid slot and zero input all give zero samples, since ``rnd(0) = 0``.

Saturation flags
~~~~~~~~~~~~~~~~

STATUS.SATURATED (bits 15:12) shows software which lanes have clipped since it last cleared them. It holds one sticky flag per rotator lane, bit ``12 + n`` for lane ``n``. Lane ``n``'s flag is set at every clk_core edge at which the east output register (E8) takes a sample whose I or Q part lane ``n`` clipped, that is, where ``rnd`` gave a value above 2047 or below -2047. A rounded value of exactly -2048 counts, since it leaves as -2047. The flag therefore rises at the edge at which the clipped sample appears on ``m_axis_tdata`` with ``m_axis_tvalid`` high. In the example above, ``I = Q = -2048`` at ``a = 128`` sets the flag of the lane that carries the sample.

Only samples that leave on the east port set a flag. Ignored beats (before the first sof beat, in the BIST window and while the core is in reset) never reach E8, and a disabled beam carries zero samples, which never clip. A beat that was accepted before a BIST window and leaves during it sets its flag as usual.

A flag holds until it is cleared. The core reset clears all four asynchronously, like every core register. Software clears flag ``n`` by writing STATUS with bit ``12 + n`` set, and a 0 leaves its flag as it is. For example, writing 0x4000 clears lane 2's flag alone, and 0xF000 clears all four. The write changes no other field or state and ends without error, and the other STATUS bits stay read-only. We chose write-one-to-clear because a spare-cell fix can build it from the existing decode of a STATUS write and one data bit per lane, and because software can then clear one lane without a read-modify-write race.

A STATUS read executed at an edge returns the flags as they were just before that edge, like every other STATUS bit. Where a clear meets another request, the outcome is as follows:

* A flag that is set and cleared at the same edge stays set, so no clip is lost.
* A STATUS write executed on the edge that takes a commit clears the flags that it names, and the commit is taken as usual. Neither affects the other.
* A STATUS write during BIST is executed as usual and clears. BIST itself neither sets nor clears a flag.
* A STATUS write while the core is in reset ends with ``apb_pslverr`` and has no effect, like every access then, and the reset clears the flags anyway.

Releases 1.0 to 1.3 have no flags, and STATUS[15:12] reads zero there (Kestrel-DBF releases, section Release 1.4).

Trim tables
~~~~~~~~~~~

Each lane has a 256 x 16 two-port SRAM holding two trim tables of 128 entries, one entry per (beam, group). The word address is ``{half, beam[2:0], group[3:0]}``. One half is active and is read by the data path on port B. The other half is the shadow, which APB reads and writes on port A.

A commit flips the active half only when a trim has been written since the last flip (STATUS.TRIM_WRITTEN). After a flip the shadow half holds the previous active table, so a trim update must write all 128 entries of every lane before the commit that flips.

A trim write is executed on the clk_core edge at which its port A operation takes place. A write on the edge at which the tables flip goes to the new shadow half and counts toward the next flip, so port A and port B never address the same half.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Slope, offset, drift, delay and enable exist twice. APB writes the shadow registers, and the data path uses the active ones. A commit copies all shadow values to the active registers at one sof beat, together with the accumulator step and the trim flip above.

A commit is armed by writing CTRL.ARM, or by a ``frame_sync`` pulse while CTRL.SYNC_READY is set. ``frame_sync`` is ignored while SYNC_READY is clear. The armed commit is taken by the first accepted sof beat that is on the port in the same cycle as the arming ``frame_sync`` pulse or later. For an APB arm, it is the first sof beat after the write has executed. A second arm before then merges with the first. Taking a commit clears STATUS.COMMIT_PENDING and CTRL.SYNC_READY.

SYNC_READY lets software hold off a chip-wide ``frame_sync`` until its update is complete. Software writes the shadow registers and trims, sets SYNC_READY, and waits until SYNC_READY reads back clear before it starts the next update.

The sof beat that takes a commit uses the new settings on every path: the new delay and enable, the new slot, the stepped accumulator with the new drift or offset, the new slope and the new trim half.

Four instances share ``frame_sync``. An update lands in frame ``n`` of every instance when the pulse comes after the last sof beat of frame ``n-1`` and no later than the first sof beat of frame ``n``, over all four instances. With the sofs of the instances spread over ``k`` cycles, that window is ``128 - k`` cycles wide at full rate. For example, sofs spread over 3 cycles leave a window of 125 cycles.

Beam enables
~~~~~~~~~~~~

A disabled beam's beats keep ``tvalid`` and ``tuser`` and carry zero samples. Enables are committed like the other beam settings.

Pipeline and latency
--------------------

Stage Ek is the register loaded at the k-th clk_core edge after the beat was on the input port. A beat on ``s_axis`` in cycle ``c`` is on ``m_axis`` in cycle ``c + 8``, with ``m_axis_tvalid`` high for exactly that one cycle. The data it carries were written ``d`` frames earlier, so the port-to-port latency is 8 cycles plus the programmed delay in frames, one cycle under the limit of 9. The latency does not depend on the instance or on its history, so beams stay aligned across the array.

===== ============================================================ ==================================================
edge  data path                                                    phase path
===== ============================================================ ==================================================
E1    input registers at the west edge, loaded when tvalid is high beam, group, sof and valid
E2    buffer port A writes (write-through at d = 0), port B reads  trim port B reads, per-lane copies of slope and
                                                                   the beam's accumulator value
E3    port A and port B read data captured beside the SRAM pins    trim data captured, ``ramp = acc + slope x s``
E4    transport register with port A data (d = 0), port B data or  ``phi + 512`` formed and the 10-bit address kept
      zero (invalid slot or disabled beam)
E5    rotator input register                                       cosine and sine from the table
E6    four products per lane
E7    two sums per lane
E8    round, saturate, output register at the east edge
===== ============================================================ ==================================================

When E1 holds a sof beat, the values that E2 loads are next-state values: the next slot and its validity, the stepped accumulators and, on a commit, the shadow settings and the new trim half.

Clocks
------

======== =============== =============== ==========================================================
clock    func            shift           domain
======== =============== =============== ==========================================================
clk_core 8.33 ns         40 ns           data path, beam registers, SRAMs, BIST bus, APB core side
pclk     20 ns           40 ns           APB front end
======== =============== =============== ==========================================================

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps on both clocks. The two clocks are asynchronous. Either clock may run below its rated frequency, in any ratio, and pclk may stop between APB transfers. Every crossing is a two-flop synchronizer, or held data under a synchronized four-phase request and acknowledge.

Clock gating
~~~~~~~~~~~~

Two clock gates sit near the clk_core root.

========== ======================================================= ==============================================
gate       clocks                                                  open while
========== ======================================================= ==============================================
path gate  stages E2 to E8, the read capture registers and the     a beat is in any of E1 to E8, or BIST
           phase accumulators                                      is active
bank gate  shadow and active beam registers, enables, trim control an APB request is in the core, a sof beat is
           and port A capture, APB read data, BIST read-back       in E1, a commit is pending, or BIST is active
========== ======================================================= ==============================================

The E1 registers, the ``frame_sync`` register, the commit arm, the saturation flags, the BIST input registers, the core side of the APB bridge, the synchronizers and the SRAM clock pins run on the free-running clock. Load enables there become register-level gates in synthesis. With no beats and pclk running, only those registers and the APB handshake are clocked, and the SRAMs hold ``MEN`` low.

Floorplan
---------

The die is 1,741.44 x 1,345.68 um around a core of 1,728.96 x 1,330.56 um, 1.3:1 wide to tall and 53% utilized at the floorplan stage. The eight SRAMs sit in two decks, lanes 0 and 1 in the lower one and lanes 2 and 3 in the upper one. In each deck the two buffer SRAMs and the two trim SRAMs face a channel that holds their interface logic. The phase logic, sine and cosine tables and rotators sit east of the SRAMs, and the output registers line the east edge.

The input pins are on the west edge and the output pins on the east edge, with the same bit order and offsets, so that four instances stack in a column. Clocks, resets, APB, ``frame_sync``, BIST and scan pins are on the north edge, and no pin is on the south edge. Signals use Metal2 to Metal5, the supply grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip. The Kestrel-DBF physical plan derives these sizes and gives the grid and clock tree.

Targets
-------

========================================== =====================================================================
target                                     limit
========================================== =====================================================================
clk_core                                   120 MHz at the slow corner (1.08 V, 125 C)
setup and hold                             met in every mode at the slow and fast corners
clk_core insertion delay                   at most 2.7 ns at slow, so the chip can balance four instances
clk_core skew                              at most 0.6 ns, SRAM clock pins included
latency                                    at most 9 cycles plus the programmed frame delay, equal in every
                                           instance
throughput                                 480 Msamples/s
idle standard-cell power                   at most 15% of full load, measured on the testbench's idle run (no
                                           valid input, pclk running)
static IR drop                             at most 3% per rail
Liberty views at slow, typical and fast    port timing within 2% of the period (0.167 ns) of the macro's own
                                           STA
outline                                    53% utilization at 1.3:1, die area at most 2,343,500 um2 once frozen
size                                       about 32,000 cells
========================================== =====================================================================

Resets
------

``core_rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop reset synchronizer in their own domain. Each resets only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset alone
     - what the domain does
     - what the other side sees
   * - ``core_rst_n``
     - Every core register returns to its reset value. Settings and accumulators are zero, beams are disabled, slots are invalid, the trim half is 0, and the stream and trims are unsynchronized. Beats in the pipeline are lost, and the outputs go to zero at once. SRAM contents are kept but unused until rewritten, except the buffer words that were being written when the reset came, which are not defined.
     - The front end sees the reset two pclk edges after its assertion and two after its release. From the third pclk edge after assertion to the second after release it raises ``apb_pready`` with ``apb_pslverr``. A transfer already in its access phase gets them at the third edge, or at the fourth when the front end still waits for the previous transfer's acknowledge to drop, and any other at the edge that takes its access phase. A transfer whose acknowledge was already on its way can end earlier with the core's answer (Kestrel-DBF interface, section Ordering and collisions).
   * - ``presetn``
     - The APB front end goes idle with ``apb_pready`` low and its request dropped. The held address and data registers have no reset.
     - The core finishes an access whose request it has already seen, exactly once, at the held address. It has seen the request once a clk_core rising edge follows the pclk edge at which the request rises (Kestrel-DBF interface, section Ordering and collisions). The stream is not disturbed.

The core leaves reset at the second clk_core rising edge after ``core_rst_n`` rises. Beats on the port in the two cycles that end at those two edges are ignored, and a sof beat in the next cycle is accepted. The APB front end leaves reset at the second pclk rising edge after ``presetn`` rises, so a transfer whose setup phase is at the first edge has its access phase taken at the third.

Each reset must be held low for at least 4 pclk cycles (80 ns, about 10 clk_core cycles), with both clocks running. That covers the front end seeing the core reset and dropping its request, and the core finishing any access already under way, so neither domain sees a stale request after its reset. With either clock below its rated frequency, each reset must be held low for at least 4 pclk cycles and at least 10 clk_core cycles.

With ``test_mode`` high both reset synchronizers are bypassed, so each domain leaves reset as its reset input rises. The core runs from the first clk_core edge after ``core_rst_n`` rises, so a sof beat on the port in the cycle in which it rises is accepted. The APB front end runs from the first pclk rising edge after ``presetn`` rises, so a transfer whose setup phase is at that edge has its access phase taken at the next one. The front end's two-flop synchronizer of ``core_rst_n`` is not bypassed, so the pclk edges at which accesses end with ``apb_pslverr`` around a core reset do not depend on ``test_mode``.

BIST
----

The chip's BIST controller drives the north-edge ``bist_*`` bus on clk_core. ``bist_sel`` picks one memory. Values 0 to 3 are the alignment buffers of lanes 0 to 3, and 4 to 7 the trim SRAMs of lanes 0 to 3. Port A writes and reads, and port B reads. A trim SRAM uses address bits [7:0] and data bits [15:0], and reads back zero in bits [31:16].

Every ``bist_*`` input is registered. The registered ``bist_en`` is delayed once more and drives the BIST_EN pins of all eight SRAMs. Every SRAM holds ``MEN`` and ``BIST_MEN`` low at the last edge before and the first edge after its BIST_EN pin changes, as the SRAM datasheet requires. A core reset clears every ``MEN`` and ``BIST_MEN`` at once, and the BIST_EN pins fall at the first clk_core edge after ``core_rst_n`` falls, so the rule also holds when a reset ends a BIST window. Release 1.0 drops the BIST_EN pins with the reset itself, which breaks the rule when a BIST access reached an SRAM at the last edge before the reset. In port terms, with ``bist_en`` first high in cycle ``k`` and first low again in cycle ``x``:

* A BIST access on the port in cycle ``m`` reaches the SRAM at the end of cycle ``m + 1``. Accesses in cycles ``k`` and ``k + 1`` are dropped, and the first one that takes effect is in cycle ``k + 2``.
* Read data is captured at the edge after the SRAM read and registered again at the port, so it is on ``bist_a_dout`` or ``bist_b_dout`` in cycle ``m + 4``. It holds until the next read on that port takes effect, and a core reset sets it to zero.
* Accesses in cycle ``x - 1`` and earlier take effect, and one in cycle ``x`` is dropped.
* The other ``bist_*`` inputs are ignored outside cycles ``k + 2`` to ``x - 1``, and ``bist_a_men`` or ``bist_b_men`` without a write or read enable makes no access.

Input beats on the port from cycle ``k`` to cycle ``x + 1`` are ignored, and a beat in cycle ``k - 1`` is still written and read normally. STATUS.BIST_ACTIVE is set in cycles ``k + 1`` to ``x + 2``. BIST makes every buffer slot invalid and clears STREAM_SYNC, TRIM_VALID and TRIM_WRITTEN. A STATUS read executed from cycle ``k + 2`` on shows these bits clear, and they stay clear until a sof beat, a flip or a trim write sets them again. BIST keeps TRIM_HALF, the SATURATED flags, a pending commit, the beam settings, the accumulators and the OFFSET marks. A trim access over APB while BIST_ACTIVE is set ends with ``apb_pslverr`` and has no effect. Other APB accesses are executed as usual.

Start after reset or BIST
-------------------------

After a core reset and after BIST, beats are ignored until the first sof beat. An ignored beat is neither written nor passed to the output. STATUS.STREAM_SYNC shows that the first sof has been seen. It is set at that beat's E2 edge, together with the slot step. A beat is also ignored while the core is in reset and during the BIST window (see BIST).

Reset and BIST make all four slots invalid, and the slot that the first sof beat after them closes does not become valid, whatever its mask holds. Reset sets the write slot to 0, and BIST leaves it as it is.

Until the first trim flip after a core reset or after BIST, the data path uses zero trims (STATUS.TRIM_VALID is 0), because the SRAM contents are unknown or hold BIST patterns. Both halves may hold such data, which is why a trim update has to write every entry. BIST also clears TRIM_WRITTEN, so a pending commit cannot flip to a table that BIST overwrote.

Scan
----

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` and ``test_mode`` are 1, every clock gate is open and both reset synchronizers are bypassed. Scan is full, with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), each within one clock domain and stitched by placement. No chain ends on the first stage of a synchronizer. The RTL ties ``scan_out`` low, and scan insertion connects it.
