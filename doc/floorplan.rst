Kestrel-DBF physical plan
=========================

``kestrel_dbf`` is one flat hard macro in IHP SG13G2. Eight two-port SRAMs take two thirds of its area, and they block Metal1 to Metal4, so the floorplan is built around them: each lane's data runs east-west along a channel between two SRAMs, and north-south wiring uses a spine gap beside the SRAM rows. Signals use Metal2 to Metal5, the power grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

The flow is our own Yosys and OpenROAD Tcl in ``flow/``, one script per stage, run by make (``make synth floorplan scan pdn place cts route final views``). Every stage reads the previous stage's database from ``build/kestrel_dbf/`` and writes its own. ``flow/config.tcl`` holds the settings by stage.

Outline
-------

The core is sized so that the synthesized standard-cell area plus the SRAM area fills 53% of it, at 1.3:1 wide to tall. The floorplan script computes this from the netlist, and once the outline is frozen at RTL freeze the core size is written into ``core_size`` in the settings.

================================================== ======================
item                                               value
================================================== ======================
synthesized standard cells (slow corner, run 01)   389,392 um2
SRAMs (4 x 685.49 x 219.77, 4 x 419.95 x 136.97)   832,683 um2
core at 53%                                        2,305,802 um2
core, rounded to sites and rows                    1,731.36 x 1,334.34 um
die (6.24 um and 7.56 um margins)                  1,743.84 x 1,349.46 um
utilization at the floorplan stage                 52.9%
================================================== ======================

For example, 389,392 + 832,683 = 1,222,075 um2, and 1,222,075 / 0.53 = 2,305,802 um2. The height is the square root of that over 1.3 (1,331.8 um) and the width 1.3 times the height (1,731.3 um), both rounded up to whole sites (0.48 um) and rows (3.78 um). The margins put the core origin on the row and track grid, so the macro offsets below stay on it too.

The architecture estimated 480,000 um2 of cells. The first synthesis came out lower, so the die is smaller than the 1,795 x 1,380 um of that estimate, and the strips between the decks are about 100 um high instead of 130. Scan flops (49 to 64 um2 each), port buffers, electrical repair, the clock tree and SRAM hold cells all come on top of the 53%.

Decks and strips
----------------

From south to north the core holds the lower deck (lanes 0 and 1), the central strip, the upper deck (lanes 2 and 3) and the north strip. All heights are whole rows.

============== ============= ===============================================================
region         height (um)   contents
============== ============= ===============================================================
lower deck     567.00        lane 0 buffer and trim (MX), channel, lane 1 buffer and trim (R0)
central strip  102.06        input metadata, slot counters, commit logic, beam register bank,
                             the two root clock gates
upper deck     567.00        lane 2 buffer and trim (MX), channel, lane 3 buffer and trim (R0)
north strip    98.28         APB front end, BIST registers, ``frame_sync`` register
============== ============= ===============================================================

A deck is a buffer SRAM row of 223.02 um (59 rows for 219.77 um), a channel of 120.96 um (32 rows) and a second buffer SRAM row. The SRAM pins all lie on one long edge, so lanes 0 and 2 are mirrored (MX) with their pins up and lanes 1 and 3 are placed R0 with their pins down. Both buffer SRAMs of a deck then face the channel, which is 124.2 um from SRAM edge to SRAM edge. The trim SRAMs sit east of a 170.4 um spine gap and face the same channel, with their pin edge level with the buffer SRAM's.

The buffer SRAMs are flush with the core's west edge. The region east of the trim SRAMs is 455.6 um wide and holds each lane's phase logic, sine and cosine table and rotator at its channel's height, with the output registers along the east edge.

The SRAMs are placed by query. The floorplan script finds each one by its master name and by the lane number in its instance name (``u_align_buffer.g_lane[L].u_sram.u_mem`` and ``u_trim_table.g_lane[L].u_sram.u_mem``) and stops if one is missing.

Keep-outs and blockages
-----------------------

Every SRAM has a hard placement blockage of 20 um on its pin side and 5 um on the other sides, so the channel keeps 84 um of rows for the write fan-out, address registers, read capture registers and hold delay cells. The spine gap beside the SRAM rows carries the clock trunk and the control wiring between the strips and the channels. It is the only way across a deck north to south west of the east region, and each deck band is crossed by about 270 nets: the BIST write bus on its way to the lower decks, the BIST read-back, the SRAM addresses and controls from the central strip, and the clocks and resets. At 80 um the spine had about 170 usable vertical tracks on Metal2 and Metal4 after the routing adjustments, and global routing overflowed there, so it was widened to 170 um. It has a soft blockage, which keeps global placement out and still lets repair buffers in. The two root clock gates (``u_path_gate`` and ``u_bank_gate``) are fixed in the central strip beside the spine.

The central and north strips west of the spine hold no cells (hard blockages). Over an SRAM row there is no vertical track at all, so a cell placed there that talks to the other deck, or to the north strip, gets a net straight across the SRAM in placement and a detour through the spine in routing. The placer put the BIST read-back multiplexers, the BIST write fan-out and the address logic of both decks there, under the BIST pins and the SRAM address pins, which sit about 350 um west of the spine. Global routing then overflowed over the upper deck (1,852 after the tree, 1,521 of it vertical on Metal4). With the blockages and the BIST pins moved next to the spine, the nets that cross the lane 3 SRAM row west of the spine fell from 129 to 5, and the overflow at 50 iterations from 1,852 to 56.

Pins
----

West and east pins use Metal3 and the north pins Metal2. The east pins have exactly the same offsets and bit order as the west pins, so four instances stack in a column between the analysis and synthesis banks. No pin is on the south edge.

===================================== ====== ===============================================
ports                                 edge   place
===================================== ====== ===============================================
``s_axis_tdata[23:0]`` (lane 0)       west   lower half of the lower deck channel
``s_axis_tdata[47:24]`` (lane 1)      west   upper half of the lower deck channel
``s_axis_tdata[71:48]`` (lane 2)      west   lower half of the upper deck channel
``s_axis_tdata[95:72]`` (lane 3)      west   upper half of the upper deck channel
``s_axis_tvalid``, ``s_axis_tuser``   west   central strip
``m_axis_*``                          east   same offsets as the matching ``s_axis_*`` pin
``clk_core``                          north  above the spine
``core_rst_n``, ``frame_sync``        north  just east of the spine
``bist_*``                            north  west half of the spine and the 80 um west of it
``pclk``, ``presetn``, ``apb_*``      north  east of the spine
``scan_*``, ``test_mode``             north  east of the APB pins
===================================== ====== ===============================================

Within a half channel the lane's 24 pins are spread over the middle 80% of the rows between the halos, on every track pair or wider. Bit ``24l + k`` always comes before bit ``24l + k + 1`` going north.

Power grid
----------

Standard cells take their supply from Metal1 rails (0.44 um) along every row. The rows under each SRAM and its 5 um side halo are cut away, so the rails stop short of the SRAMs. Without that the rails ran straight across them, which LVS reported as 260,000 faults at the SRAM edges. TopMetal1 stripes (4 um wide, a VDD and VSS pair every 60 um) run north-south across the whole block and are joined to the rails by stacked vias. The TopMetal1 stripes are the block's supply pins, and the chip joins them from its TopMetal2.

The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright Metal4 bars, and the periphery ``VDD!`` bars cover only the 47 um next to the pin edge. A macro grid therefore lays Metal5 stripes (2 um, a pair every 15 um) east-west across each SRAM, which cross every bar and join the TopMetal1 stripes above. ``VDD!`` and ``VDDARRAY!`` both go to VDD. Metal5 is kept out of the standard-cell area, where it stays free for east-west signals.

Clocks
------

``clk_core`` enters above the spine, and its trunk runs down the spine to the two root gates in the central strip. The path gate clocks stages E2 to E8, and the bank gate the beam register bank. Synthesis adds register-level gates (``sg13g2_slgcp_1``) for the other enabled banks, and every gate's SCE pin is tied to ``scan_en`` so shift mode opens it. The insertion delay budget is 2.7 ns at the slow corner, and the skew budget 0.6 ns over every clk_core sink, SRAM clock pins included. ``pclk`` stays in the north strip.

Scan
----

Synthesis maps to plain flops, and the scan stage swaps each one for its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``) before the power grid is built. After global placement eight chains are stitched by location in horizontal bands of 40 um. Chain 7 holds the pclk flops and chains 0 to 6 share the clk_core flops equally, so no chain mixes clocks. A chain that would end on a synchronizer's first stage starts with it instead. Each chain's last flop drives ``scan_out`` through the buffer that held the port low in the RTL.

Placement
---------

Global placement is timing-driven, at a target density of 0.62 with one site of padding on each side of a cell. The chains are stitched next, and the tie cells are then split so that each one sits near its loads, since a single tie cell otherwise drives every constant pin of the SRAMs and every flop without a reset. Port buffers and electrical repair follow, then legalization, a short setup repair and a second legalization.

The flow reads ``constraints/func.sdc`` but leaves ``scan_en`` free. Under case analysis the scan enable net is a constant, and repair would leave its 3,000 loads on one driver. Left free, it is buffered like any other net, and timing also sees the shift paths. Sign-off still holds ``scan_en`` by case analysis in each mode.

The placed design is timed at the slow corner with ideal clocks, 5% derates, the clock uncertainty, the scan flops and every clock gate. Hold is reported at the fast corner, but it is repaired only after the clock tree is built.

Clock tree
----------

The clk_core tree is built by ``flow/cts.tcl`` in three layers: a trunk and one driver for each region, both placed by the script, and local trees below each region driver from OpenROAD's tree builder. The whole tree is then balanced on its own arrivals.

Trunk. A ``sg13g2_buf_16`` sits right under the clk_core pin and drives one wire down the spine to the root point in the central strip. There the trunk ends on three pins side by side: the path gate, the bank gate and a buffer for the free-running sinks (SRAM clock pins, synchronizers and the free-running register-level gates). Each root gate drives a single ``sg13g2_buf_16`` beside it, because ``sg13g2_slgcp_1`` comes only in size 1.

Regions. The core is cut into a grid by the SRAM edges, found by query: eight bands along the buffer SRAM rows and the channels and strips between them, and four columns (west SRAMs, spine, trim SRAMs, east region). That gives, for example, the lower deck channel west of the spine, where the E1 input registers of lanes 0 and 1 sit, or the east region level with the upper deck channel. Every clock source (the two root gates, the free-running buffer and each register-level gate) gets one ``sg13g2_buf_16`` for each region that holds its sinks, at their centroid inside that region. An SRAM clock pin counts in the channel that it faces. In run 06 that made 113 region drivers for 35 register-level gates and the three root sources. Because every region driver sits among its own sinks, no local tree has to cross an SRAM, and the builder never has to put a leaf far from its registers, which was the cause of the slow edges in run 04.

Register-level gates. A gate's own tree adds its delay and a second buffer stage, about 0.6 ns at the slow corner. A gate is therefore not a leaf of its parent's local tree: it hangs on a feed buffer, eight gates at most, driven straight from the parent source's buffer, and a gate whose registers fall in more than one region drives a ``sg13g2_buf_16`` beside it before its region drivers.

Fanout. Liberty's fanout limit of 8 holds on every clock net. Where a source has more region drivers than that, repeaters take them eight at a time in order of height. A source in the spine or the east region, which are free from south to north, gets its repeaters level with their loads, so they act as a trunk along the spine. The local trees cluster the leaves by eight within 100 um, and the SRAM clock pins in pairs.

Balancing. After the build, the sinks below each region driver are timed at the slow corner and buffers (``sg13g2_buf_8``, 0.105 ns each at slow with a buffer as load) are put ahead of the drivers until the middle of every driver's arrival window meets the latest one. The delay is shared out from the top: a node of the structure takes as many buffers as its whole subtree needs, less what its parent took. A gated register at the deepest point of the tree (root gate, feed, register-level gate, its buffer, region driver, four levels of local tree) arrives about 2.2 ns after the clock edge at slow, and the free-running sinks, which pass no gate, get about 0.9 ns of such buffers at the free-running buffer and the rest at their repeaters and region drivers. The balancing runs first on placement estimates and then once more on global routes, which see the detours around the SRAMs and the layers that the router takes.

Estimates. Clock nets are timed with the Metal4 and Metal5 wire resistance and capacitance, and the router keeps every clock net, the script's own nets included, on those two layers. The platform gives Metal5 half the capacitance that extraction finds (0.086 against 0.163 fF/um), which put the estimate 0.3 ns off the routed skew in run 04. Every stage now takes each layer's capacitance from a fit to run 04's extracted layout, scaled toward the slow and fast corners like the extraction (``layer_rc`` in the settings).

============================================== =========== ============ ==========
clk_core at the slow corner (ns), runs 06, 07   earliest    latest       skew
============================================== =========== ============ ==========
tree stage, placement estimate                  1.828       2.098        0.270
tree stage, global-route estimate               2.046       2.266        0.221
run 07, extracted after the ECO (release)        1.971       2.275        0.304
============================================== =========== ============ ==========

After the tree the functional constraints are read again with ``clock_tree_built`` set, so the port budgets count from the mean clock arrival at the registers. Setup is repaired first, then hold at the slow and fast corners together with the delay cells (``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) freed for that step alone, then slew and a last setup pass.

Routing
-------

Signals use Metal2 to Metal5. The global router copies a macro's obstructions on the layer below its top routing layer onto the top layer itself, so with Metal5 as the top layer it saw the SRAMs' Metal4 obstruction on Metal5 too and had no east-west capacity over any SRAM. The global router is therefore given TopMetal1 as its top layer with its capacity reduced to zero, which leaves Metal5 over the SRAMs to the east-west buses, and the detailed router stops at Metal5. The global routing adjustments are 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and 0.05 on Metal5, which keeps Metal2 free for pin access. Clock nets are kept on Metal4 and Metal5, the layers that the tree was timed with.

Placement sees only straight wires, so the nets that detour through the spine come out longer after global routing than the placer and the repair steps assumed. Right after global routing, the design is therefore buffered again, setup and hold are repaired on the routed parasitics, and each change is routed incrementally. In run 04 that repair saw a worst setup slack of -0.51 ns at slow where extraction of the same netlist gave -1.74 ns. Timing the saved global route with the extracted SPEF showed the gap to be in the parasitics and not in the netlist, and most of it on Metal5, whose platform capacitance is half of the extracted one. With the fitted layer capacitance the estimate of that netlist came to -1.83 ns. Nets with long detours still scatter by up to about 1.3 ns either way, so the ECO stage after routing remains.

The east end of each deck channel, where it meets the spine, is the narrowest place of the block. About 400 nets leave the upper deck channel there (142 on Metal3 and 260 on Metal5 in run 04), against about 390 tracks, because placement puts the buffers of deck-to-deck nets halfway along straight wires across the SRAM rows, and each such net then runs out of the channel, along the spine and back. With a Metal5 adjustment of 0.15, 37 GCells stayed one to three tracks over there (run 04), and the nets that found the mouth full stepped between GCell rows over the SRAMs, where no vertical track is left. At 0.05 a GCell at the mouth has 16 Metal5 tracks instead of 14, and the first global route has no overflow (run 06). Overflow also has a cost in the later steps: an incremental global route on a design with overflow keeps ripping up the nets around those GCells, so diode insertion ahead of detailed routing did not finish. The rows are therefore filled with plain fill cells before detailed routing, and antenna diodes (``sg13g2_antennanp``) are added after it, followed by a second detailed route. That second part (``flow/route_antenna.tcl``) runs in a session of its own on the saved detailed route, because in the routing session the detailed router refused the diode step's guides as congested (DRT-0352). Decap cells are not used, since they break the Metal1 spacing rule M1.b next to the grid. ``make route`` fails unless the detailed router ends with no violation.

A net that the global router sends over an SRAM must leave it on Metal5 without crossing one of the macro grid's straps, since Metal4 is blocked inside the SRAM. In run 03 the first strap lay 4 um inside the pin edge, and three such nets ended in Metal5 shorts. The straps now start 11 um inside the edges (13 pairs from an offset of 12 um), which leaves the band along the pin edge free. Nets still marked after detailed routing are given a new global route and routed again.

Hold at the SRAM inputs is repaired on placement and global-route parasitics, and some of those inputs come out short again on extracted parasitics. A repair on extracted parasitics inside the routing session does not work, because ``extract_parasitics`` rewrites the router's patches into wires that the detailed router then refuses (DRT-1010, a non-orthogonal wire). The repair after routing is therefore an ECO stage of its own (``make eco``). ``flow/extract.tcl`` extracts the routed database one corner per session, with the via resistances of the technology LEF and the capacitance scaled by 12% toward the slow and fast corners, and times it. ``flow/eco.tcl`` reads those SPEF files, repairs slew, capacitance, fanout, hold and setup, legalizes only the new and resized cells, and routes the changed nets again. Antenna diodes count toward Liberty's fanout limit of 8, and repair_design leaves a net that is over the limit only through its diodes, so such a net keeps its diodes and drives its other loads through a buffer beside the driver. Its result is extracted and timed once more.

The final database, DEF and netlist come from ``flow/finish.tcl``, and ``flow/gds.py`` streams the DEF to GDS with the platform's KLayout technology, taking the standard cells and SRAMs from the kit's GDS.

Hand-off views
--------------

``make views`` writes the LEF abstract, the netlist, both modes' SDCs, a pin-order file and, for each of the slow, typical and fast corners, a Liberty model and a SPEF file. Each corner runs in its own OpenROAD session with only that corner loaded, because with several corners loaded the model takes the slow clock-to-output at every corner. The models are written from the functional constraints without the driving cell on the clock ports, which would otherwise count into every arc. Parasitics come from the platform's single extraction rule set, with the capacitance scaled by 12% up at the slow corner and down at the fast one, as in the sign-off extraction, and the SPEF is read back before the model is written. Extraction alone does not annotate the timer, so without that read the models were timed with pin loads only and their clock-to-output arcs came out up to 1.6 ns early at slow. The pin-order file gives each pin's edge, its place along that edge (west and east from south to north, north from west to east), its layer and its offset.

Budgets
-------

The port budgets are the specification's and count from the mean clock arrival at the registers (``at_mean_arrival``).

============================ ========= ======================= ==============================
path                         outside   inside at 8.33 ns       note
============================ ========= ======================= ==============================
``s_axis_*`` to E1           3.3 ns    4.78 ns                 less 0.25 ns setup uncertainty
E8 to ``m_axis_*``           3.75 ns   4.33 ns                 less 0.25 ns setup uncertainty
``frame_sync``               4.2 ns    3.88 ns
BIST and the other ports     4.15 ns   3.93 ns
APB (pclk, 20 ns)            10 ns     9.75 ns
============================ ========= ======================= ==============================

Every internal path also carries 5% derate, early and late, on cells and nets. The buffer SRAM's read data comes 6.56 to 6.70 ns after its clock at the slow corner, so the capture registers must sit right beside the DOUT pins in the channel.

The two clocks are asynchronous. Each crossing has a ``set_max_delay -ignore_clock_latency`` of one destination period and a hold false path, and the asynchronous resets the same kind of bound. The constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the settings to this plan and exits non-zero on a miss: utilization at the floorplan stage, core aspect, SRAM orientation, grid, overlap and core containment, deck channels and spine gap, keep-outs, pin edges and equal west and east offsets, lane pins within their channel, TopMetal1 supply pins and no TopMetal2, no Metal1 rail over an SRAM, every SRAM supply pin reaching the Metal5 straps, signal layers up to Metal5, and eight complete scan chains of one clock each. ``make check-floorplan-bad`` runs it on three known bad inputs (a settings file with a signal layer above Metal5, the lane 0 buffer SRAM turned to R0, and a Metal1 rail drawn across that SRAM) and requires it to fail on each.
