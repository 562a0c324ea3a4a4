Run 02: global route capacity over the SRAMs and the deck crossings
===================================================================

The first placed database (run 01) was taken through trial global routes and a first clock tree at 8 threads (6 for the 170 um trial), judging each change at global route.

Metal5 over the SRAMs
---------------------

The router reported zero horizontal capacity over every SRAM, although the SRAM abstract obstructs only Metal1 to Metal4 and the Metal5 macro straps cover about 27% of Metal5. Removing the Metal5 straps recovered only 5.7k of about 505k Metal5 resources, so the grid was not the cause. The global router copies a macro's obstructions on the layer below its top routing layer onto the top layer, and with Metal5 as the top layer the SRAMs' Metal4 obstruction strips (every 8.84 um, full height) took all of Metal5 over them. The fix gives the global router TopMetal1 as its top layer with zero capacity, and stops the detailed router at Metal5. Metal5 resources rose from 505k to 595k, and the east-west overflow over the SRAMs went away.

Deck crossings
--------------

What remained was north-south traffic. Nothing crosses an SRAM vertically, so every net between the north strip, the upper deck, the central strip and the lower deck uses the spine or the east region. About 270 nets crossed each deck band, and half of them were BIST read-back: all eight memories' capture registers ran to the north strip.

============================================================ =========== =========
global route                                                 overflow    markers
============================================================ =========== =========
placed, 80 um spine, stock settings                          605         535
placed, 80 um spine, TopMetal1 fix, adjustments .65/.5/.15   1,284       899
placed, 140 um spine                                         about 5,800 4,183
placed, 170 um spine                                         153         132
after clock tree and hold repair, 170 um spine               682         636
============================================================ =========== =========

The spine stays at 170 um. The RTL now selects the BIST read-back within each deck (commit "Fold the BIST read-back deck by deck"), so one 32-bit word per port crosses a deck. The next run starts from synthesis with that change.

Clock tree, first attempt
-------------------------

The tree on the 170 um placement met setup (+0.01 ns) and hold (+0.05 ns) with placement parasitics after repair, with 509 hold cells (design review R8). Insertion delay was 3.10 to 3.73 ns on the registers at slow, against the limit of 2.7 ns, and the own clock-tree script measured 3.786 ns including the SRAM clock pins, with a skew of 0.536 ns. The latency went into the clock port wire (0.32 ns), the root buffer (0.26 ns), up to 20 delay buffers (about 2 ns) that the tree builder added to balance the free-running branch, the path gate cell (0.51 ns, the kit has only a size 1 scan clock gate) with 0.32 ns for its first buffer, and the 1,363-sink tree under it (about 1.2 ns). This is open and is the subject of the next run.
