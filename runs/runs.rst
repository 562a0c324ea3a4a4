Kestrel-DBF runs
================

One row per flow run that decided something. Setup and hold are worst slacks in ns at the slow and fast corners of the functional mode, with 5% derates and the specification's uncertainty. Records of each run are beside this table.

===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================
run   commit     stage reached     setup WNS  setup TNS hold WNS     overflow  DRC   cell area um2  record
===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================
01    104c621    placement         +0.296     0.000     -0.627 (1)   n/a       n/a   389,335 (2)    ``01-first-placement.rst``
02    683a0c3    clock tree        +0.01 (3)  0.000     +0.05 (3)    682 (4)   n/a   1,370,369 (5)  ``02-route-capacity.rst``
03    d33cbf4    GDS, sign-off     -2.683     -52.72    -0.193       52 (4)    3 (6) 1,358,743 (5)  ``03-first-signoff.rst``
04    065f2e2    ECO, sign-off     +0.038     0.000     +0.052 (7)   37 (4)    0     1,367,185 (8)  ``04-eco-closure.rst``
05    065f2e2    sign-off (9)      n/a        n/a       n/a          n/a       n/a   n/a            ``05-netlist-simulation.rst``
06    5db6778    detailed route    -0.110     -0.323    +0.019 (10)  0 (4)     0     n/a            ``06-clock-tree.rst``
07    d8fdbae    ECO, sign-off     -0.027     -0.027    +0.052 (7)   0 (4)     0     1,380,512 (8)  ``07-release.rst``
08    3b64af7    ECO, sign-off     +0.072     0.000     +0.052 (7)   n/a       0     1,380,574 (8)  ``08-eco-round.rst``
09    3579814    ECO, sign-off     +0.363     0.000     +0.051 (7)   0 (4)     0     1,381,236 (8)  ``09-release.rst``
10    ea390e1    views, sign-off   +0.363     0.000     +0.051 (7)   n/a (11)  0     1,381,236 (8)  ``10-collision-cases.rst``
11    0b0b426    ECO, sign-off     +0.363     0.000     +0.051 (7)   n/a (12)  0     1,381,664 (8)  ``11-release-1-1-eco.rst``
12    a765f94    ECO, sign-off     +0.363     0.000     +0.051 (7)   0 (4)     0     1,381,664 (13) ``12-clean-rebuild.rst``
13    c6510e2    ECO, sign-off     +0.363     0.000     +0.050 (7)   n/a (14)  0     1,401,639 (8)  ``13-release-1-2-spares.rst``
14    ea12b05    ECO, sign-off     +0.363     0.000     +0.050 (7)   0 (4)     0     1,401,639 (15) ``14-clean-rebuild.rst``
15    d367c51    views, density    +0.363     0.000     +0.050 (7)   n/a (16)  0     1,401,639 (8)  ``15-lef-antenna-density.rst``
16    87eecbc    fill, sign-off    +0.363     0.000     +0.050 (7)   0 (4)     0     1,401,639 (17) ``16-fill.rst``
17    539d091    fill, sign-off    +0.363     0.000     +0.050 (7)   0 (4)     0     1,401,639 (18) ``17-make-signoff.rst``
18    db00441    ECO, sign-off     +0.337     0.000     +0.050 (7)   n/a (19)  0     1,401,639 (8)  ``18-release-1-4.rst``
19    aa805aa    ECO, sign-off     +0.337     0.000     +0.050 (7)   0 (4)     0     1,401,639 (20) ``19-make-signoff.rst``
20    c141f5e    fill, sign-off    +0.337     0.000     +0.050 (7)   0 (4)     0     1,401,639 (21) ``20-make-signoff.rst``
21    5a5cab4    ECO, sign-off     +0.335     0.000     +0.050 (7)   0 (4)     0     1,401,639 (22) ``21-make-signoff.rst``
22    f1fa289    ECO, sign-off     +0.335     0.000     +0.050 (7)   0 (4)     0     1,401,639 (23) ``22-make-signoff.rst``
23    03c7cbc    ECO, sign-off     +0.333     0.000     +0.049 (7)   0 (4)     0     1,401,639 (24) ``23-make-signoff.rst``
24    9bd7289    ECO, sign-off     +0.333     0.000     +0.049 (7)   0 (4)     0     1,401,639 (25) ``24-make-signoff.rst``
25    26c790f    ECO, sign-off     +0.333     0.000     +0.049 (7)   0 (4)     0     1,401,639 (26) ``25-make-signoff.rst``
===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================

(1) Ideal clocks, before any hold repair. (2) Synthesized standard-cell area, SRAMs excluded. (3) Placement parasitics after the tree and repair. (4) Global route. (5) Design area after repair, SRAMs included. (6) Router shorts on Metal5; sign-off's KLayout deck found more (run 03). Run 03's slacks are sign-off's, with extracted parasitics, and its hold figure is at slow (fast: -0.117). (7) Sign-off's, at fast after the ECO rounds (four in runs 04 and 07, a fifth on run 07's database in run 08, two in run 09). (8) Sign-off's standard-cell area plus the SRAMs (832,683 um2), for example 534,502 um2 of cells in run 04 and 547,829 um2 in run 07. (9) The testbench checks, netlist simulation, power and static drop only, on run 04's netlists and layout with the testbench's APB copies. (10) Run 06's slacks are from the extracted detailed route, before antenna repair and the ECO. (11) Run 09's database with only the views rebuilt; the sign-off is OPEN on ``test=bist``, which fails on the frozen RTL. (12) Release 1.1, a functional ECO on run 09's final database. Its incremental global route of the 138 changed nets wrote no congestion report. SIGNOFF PASS with the release bars. (13) Both releases from an empty build folder with one ``make signoff``. Every figure equals runs 09 and 11, and the area is release 1.1's. (14) Release 1.2, spare cells on run 12's final database of release 1.1. Only the 505 tie nets were routed, by an incremental global route that wrote no overflow figure, and no ECO round ran. (15) All three releases from an empty build folder with one ``make signoff``, begun at 9340f78 and fast-forwarded to ea12b05 before release 1.2's steps. Every figure equals runs 09, 11 and 13, and the area is release 1.2's. (16) Run 14's database of release 1.2 with its views rebuilt, the LEF abstract now with antenna values, and the kit's density rules on its GDS, which fail on twelve rules as on release 1.1's; no layout step ran, and the slacks are run 14's. (17) All four releases from an empty build folder with one ``make signoff``, begun at b0f6740 and fast-forwarded to 87eecbc before release 1.3's steps. Release 1.3 adds fill to release 1.2's layout and no cell, so the slacks and the area are release 1.2's; with the fill joined to VSS (``make fill-timing``) the setup WNS is +0.362 and the hold WNS +0.044. (18) All four releases from an empty build folder with one ``make signoff`` in 3 h 41 min, with the releases' steps shared by priority; every recorded figure and release 1.3's database equal run 16's. (19) Release 1.4's fix routed with every other net held; the router ended with 0 violations, and no global route of the whole macro was run. (20) All five releases from an empty build folder with one ``make signoff`` in 4 h 31 min, the sign-off, density and release-bar runs in slots; every recorded figure and the databases of releases 1.3 and 1.4 equal runs 16 and 18's, and the slacks and area are release 1.4's. The overflow is release 1.0's global route. (21) All five releases from an empty build folder with one ``make signoff`` in 3 h 53 min, with release 1.3's fill now kept off the 131 long port nets, which release 1.4's fill keeps too; the Liberty views of both releases then pass against their timing with fill. Every recorded figure, the databases of releases 1.0 to 1.2 and release 1.4's routing equal run 19's; releases 1.3 and 1.4 differ in their fill alone. With the fill joined to VSS, release 1.3's setup WNS is +0.361 and its hold WNS +0.045, and release 1.4's +0.079 and +0.046. The slacks and area are release 1.4's, and the overflow is release 1.0's global route. (22) All five releases from an empty build folder with one ``make signoff`` in 4 h 15 min, with release 1.4's spares chosen so as to leave the most clusters complete (77 spares in 21 clusters, 210 registers beyond 130 um of a complete cluster, 569 in run 20) and its routed wires joined end to end. The databases of releases 1.0 to 1.3 equal run 20's. With the fill joined to VSS, release 1.4's setup WNS is +0.096 and its hold WNS +0.046. The slacks and area are release 1.4's, and the overflow is release 1.0's global route. (23) All five releases again from an empty build folder with one ``make signoff`` at the release's last commit, in 4 h 32 min with memory at 30.6 GB at most: every final DEF and netlist, every verdict and every recorded figure equal run 21's, and release 1.4's own scripts fail on the same two listed misses. The run took 17 minutes longer than run 21 because release 1.3's sign-off took an early slot last. The slacks and area are release 1.4's, and the overflow is release 1.0's global route. (24) Releases 1.0 to 1.4 from an empty build folder with one ``make signoff`` at 03c7cbc in 2 h 20 min, with every verdict and recorded figure of run 22; release 1.5 in a second build folder, its stage at b5153a3 on a release 1.4 whose final DEF and netlist equal the first part's. The stage moved 21 reset pins to tie-high nets and routed 20 nets with every other net held. The slacks and area are release 1.5's, and the overflow is release 1.0's global route. (25) All six releases from an empty build folder with one ``make signoff`` in 3 h 13 min with memory at 30.6 GB at most: every final DEF and netlist equals run 23's, every verdict and recorded figure too, and the own scripts of releases 1.4 and 1.5 fail on the same two listed misses. The slacks and area are release 1.5's, and the overflow is release 1.0's global route. (26) All six releases with one ``make signoff`` at 26c790f in 2 h 23 min, with memory at 31,395 MB at most, on a build folder in which a make of the layout and view targets at 44c8b88 had built the chain from empty just before (1 h 10 min); ``make signoff`` rebuilt no database. Every recorded figure is run 24's. The faults check now plants a fault in each release and passes, and the stricter antenna deck on the GDS of releases 1.0 to 1.3 fails in each on the three listed SRAM input nets, at 221.4, 229.7 and 232.7 against 200. The slacks and area are release 1.5's, and the overflow is release 1.0's global route.
