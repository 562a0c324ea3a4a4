# Kestrel-DBF

Kestrel-DBF is the eight-beam subband delay aligner of the gateway modulator. It delays each beam by 0 to 3 whole frames in SRAM and rotates every subband by a per-beam linear phase ramp with a per-subband trim, at four samples per cycle (480 Msamples/s at 120 MHz). It is hardened as one flat macro, `kestrel_dbf`, in IHP SG13G2 with eight two-port SRAMs, and four instances stack in a column between the analysis and synthesis banks.

![release 1.5: the read data registers beside the APB registers, with the rerouted reset and tie-high nets (black) over Metal2 to Metal4 and their fill](runs/23-patch.png)

Release 1.5 is the current hand-off. It mends a fault of the APB bridge that releases 1.0 to 1.4 carry: a core reset cleared the read data and error that the core holds for pclk, so a transfer whose acknowledge was already on its way ended without pslverr and with zero data. The two registers now have no reset, made as a metal-only change on release 1.4's routed layout, in which 21 reset pins move from the core reset's tree to tie-high nets: no cell is added, moved or resized, every base layer stays, and ten masks change (Metal1 to Metal5 and Via1 to Via4 for the rerouted nets, TopMetal1 for its fill). Release 1.4 added STATUS.SATURATED through the spare cells, and release 1.3 the metal fill. One `make signoff` from an empty build folder builds all six releases (run 24, 3 h 13 min, memory peak 30.6 GB): release 1.5 gives SIGNOFF PASS, with the release bars too, as do releases 1.1 to 1.4 (releases 1.3 and 1.4 with the release bars too), release 1.0 stays OPEN on the bench case that release 1.1 mends, and the density runs of releases 1.1 to 1.5 stay open on their rows of `signoff/pending`. Run 23 made release 1.5 first, and run 24 gave every final DEF and netlist of run 23 again. `doc/release.rst` gives each release's changes, verdicts and views, and what the chip must update.

Open: releases 1.0 to 1.3 break the kit's antenna rule on three nets into lane 1's SRAM inputs, at cumulative ratios of 221.4, 229.7 and 232.7 against 200, which the sign-off's antenna check does not see and `make antenna-strict-1.0` to `make antenna-strict-1.3` show. Release 1.4 routes the three nets again, and releases 1.4 and 1.5 pass the same deck (section Tools). The sign-off's extraction reads no fill, so its timing leaves the fill out, and `make fill-timing`, `make eco4-fill-timing` and `make eco5-fill-timing` stand in (section Tools). Release 1.4 used 77 spares in 21 clusters, and 210 registers now lie beyond 130 um of a complete cluster (the farthest at 305.5 um). With the fill of release 1.5 joined to VSS its tightest setup slack at slow is +0.100 ns, so the spares have no reach under fill. These two misses of release 1.4 stand for release 1.5 too, in `signoff/pending`, and `make signoff` fails on them and on the four antenna misses alone. No chip-level run has placed four instances with the hand-off views, so the column pitch is an estimate, and the power and drop figures are estimates, because the SRAMs' power comes from their typical Liberty alone (`doc/integration.rst`, sections Open items and Power). The other open points, among them the rotator product registers that the final netlist's proof leaves to random runs, are listed in `doc/release.rst` and `doc/verification.rst` (section Known weaknesses).

## Targets

Each figure names the run that made it (runs 09, 11, 13 and 16 made releases 1.0 to 1.3, run 18 made release 1.4, run 21 made release 1.4 again with its spares chosen for reach, and run 23 made release 1.5; the records are in `runs/`). Where a later run kept a figure, the runs are named together, and a later release's own figure follows where it differs. Release 1.3's database is release 1.2's with fill shapes, so the sign-off's figures of release 1.2 are release 1.3's, and its figures with fill come from `make fill-timing`. Run 21 rebuilt all five releases from an empty build folder with one `make signoff`; its databases of releases 1.0 to 1.3 are run 20's byte for byte, which gave the recorded figures of runs 09 to 16 again, and release 1.4's figures are run 21's. Run 22 did the same at release 1.4's last commit and gave every final DEF and netlist, verdict and recorded figure of run 21 again, and run 23 gave every recorded figure of releases 1.0 to 1.4 again. Release 1.5's figures follow release 1.4's. Run 24 built all six releases with one `make signoff` and gave every final DEF and netlist of run 23 and every recorded figure again.

| target (specification) | measured | where | status |
|---|---|---|---|
| 120 MHz, setup met at slow in every mode | +0.363 ns, on an SRAM read into its capture register; release 1.3 with its fill joined to VSS: +0.361 ns; release 1.4: +0.335 ns, from `u_apb_if.ack_flag` into a clock gate's enable, +0.655 ns on the new flags and +0.485 ns on the read data registers, and with its fill joined to VSS +0.096 ns; release 1.5: +0.333 ns on the same path as release 1.4, and with its fill joined to VSS +0.100 ns | runs 09, 11, 13 and 16, sign-off slack; run 21, `make fill-timing`; run 21, sign-off slack and `make eco4-fill-timing`; run 23, sign-off slack and `make eco5-fill-timing` | met |
| hold met at slow and fast in every mode | +0.051 ns at fast (release 1.2: +0.050; release 1.3 with its fill joined to VSS: +0.045; release 1.4: +0.050, +0.210 ns on its new scan links in shift mode, and +0.046 with its fill joined to VSS; release 1.5: +0.049, and +0.046 with its fill joined to VSS) | runs 09, 11, 13, 16, 21 and 23, sign-off slack; runs 21 and 23, `make fill-timing`, `make eco4-fill-timing` and `make eco5-fill-timing` | met |
| clk_core insertion delay at most 2.7 ns at slow | 2.270 ns (release 1.3 with its fill joined to VSS: 2.312 ns; release 1.4: 2.272 ns, and 2.309 ns with its fill joined to VSS; release 1.5: 2.273 ns, and 2.309 ns with its fill joined to VSS) | runs 09, 11, 13, 21 and 23, `make clock-tree` with extracted parasitics; runs 21 and 23, `make fill-timing`, `make eco4-fill-timing` and `make eco5-fill-timing` | met |
| clk_core skew at most 0.6 ns, SRAM clock pins included | 0.301 ns at slow, 0.163 typical, 0.131 fast (release 1.2: 0.130 fast; release 1.3 with its fill joined to VSS: 0.315 slow; release 1.4: 0.305 slow, 0.166 typical, 0.131 fast, and 0.315 slow with its fill joined to VSS; release 1.5: 0.306 slow, 0.131 fast, and 0.315 slow with its fill joined to VSS) | runs 09, 11, 13, 21 and 23, `make clock-tree`; runs 21 and 23, `make fill-timing`, `make eco4-fill-timing` and `make eco5-fill-timing` | met |
| clock-pin slew at most 150 ps at typical | 49.2 ps, 0 of 3,005 pins over (releases 1.4 and 1.5: 49.0 ps, 0 of 3,009) | runs 09, 11, 13, 21 and 23, sign-off clocks | met |
| latency at most 9 cycles plus the frame delay, equal in every instance | 8 cycles in every run; equal over four instances | bench, `make array-sim` | met |
| throughput 480 Msamples/s | 480.19 | runs 09 and 11, bench `test=workload` | met |
| idle standard-cell power at most 15% of full load | 4.6% (2.051 mW idle against 44.959 mW, standard cells at typical; release 1.4: 2.084 mW against 45.053 mW; release 1.5: 2.085 mW against 45.053 mW) | runs 11, 21 and 23, `make idle-power` with extracted parasitics | met |
| static IR drop within 3% per rail | 0.066% on VDD (0.79 mV), 0.076% on VSS (0.91 mV), 85.33 mW on the workload (estimate: SRAM power from typical Liberty only); release 1.2: 0.066% on VDD, 0.070% on VSS (0.85 mV), 85.33 mW with the spares' leakage (+0.24 uW); releases 1.4 and 1.5: 0.066% and 0.071%, 85.42 mW | runs 11, 13, 21 and 23, sign-off ir, fed at the assumed TopMetal2 crossings | met |
| Liberty views within 2% of the period of the macro's STA, clock tree paths included | 0 of 622 arcs over at each corner, worst 0.032 ns at slow (bound 0.167 ns); the clock tree paths within 0.1 ps. Releases 1.4 and 1.5: the same against the sign-off's timing. Against the timing with the fill joined to VSS, 0 of 622 over for releases 1.3 to 1.5, the largest 0.158, 0.157 and 0.157 ns at `scan_out[1]` at slow, since the fill keeps off the long port nets (run 19, before that guard: 13 and 11 arcs over, up to 0.362 ns) | run 11, `make liberty-check`; runs 18 to 21, `make liberty-check`; run 21, `make eco3-liberty-fill` and `make eco4-liberty-fill`; run 23, `make eco5-liberty-fill` | met |
| netlist simulation of every bench run on both netlists | 24 of 24 (12 bench runs on each netlist) | runs 11, 13, 21 and 23, sign-off gatesim | met |
| 53% starting utilization, 1.3:1 | 53.0%, core 1728.96 x 1330.56 um | run 09 floorplan | met |
| die area at most 2,343,500 um2 | 2,343,421 um2 (1741.44 x 1345.68 um) | runs 09, 11 and 13, sign-off goals | met |
| about 32,000 cells (size check 96,000) | 28,830 synthesized (28,624 for release 1.1's copy, which release 1.2 keeps; 28,981 for release 1.4's copy; 28,921 for release 1.5's); release 1.2 places 39,399 cells with its 1,515 spares, which releases 1.4 and 1.5 keep, 77 of them now in use | runs 09, 11, 13, 21 and 23, sign-off size | met |
| DRC and LVS clean | no DRC marker, LVS clean (SRAMs as black boxes); the GDS of releases 1.3 to 1.5 meets every density rule of the kit but TopMetal2's global minimum, which is the chip's layer, while those of releases 1.1 and 1.2 have no fill and fail twelve | runs 09, 11, 12, 13, 15, 16, 21 and 23, sign-off drc and lvs, density runs | met, density on releases 1.3 to 1.5 |
| antenna ratio inside the macro under the stricter reading of the kit's deck (a gate on a port's net is the chip's) | releases 1.0 to 1.3: three SRAM input nets at 221.4, 229.7 and 232.7 against 200, listed in `signoff/pending`; releases 1.4 and 1.5: none, and the port net `bist_b_addr[0]` at 201.3 | run 25, `make antenna-strict-1.0` to `make antenna-strict-1.3`; runs 18, 21 and 23, `make antenna-strict` and `make eco5-antenna-strict` | met on releases 1.4 and 1.5; missed by releases 1.0 to 1.3 |
| spare cells: every register within the reach of a complete cluster (release 1.2) | 125.2 um against 130 um; 101 clusters, 1,515 cells, 19,975 um2; under release 1.3's fill the reach is 130.8 um. Release 1.4 uses 77 spares in 21 clusters, and 210 of its 3,048 registers, latches and clock gates lie beyond 130 um of the 80 complete clusters left, the farthest at 305.5 um, and release 1.5, which uses no spare, keeps those figures | run 13, `make spare-reach`; runs 21 and 23, `make fill-timing` and `make spare-reach` | met for releases 1.2 and 1.3; missed by releases 1.4 and 1.5, listed in `signoff/pending` |

The clock tree is drawn in `runs/09-clock.png`, and the drop maps of both rails are `runs/09-drop-VDD.png` and `runs/09-drop-VSS.png` (`make drop-maps`). The cells that release 1.1 adds are shown in `runs/11-eco-cells.png`, and one of release 1.2's spare clusters in `runs/13-cluster.png`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model and generator checks, the four-state and four-instance simulations, the flow through placement with the floorplan, scan and constraint checks, `signoff run --early` on the placed database, and the sign-off command's lock, design, bench, coverage, mutant and fault checks (the fault check plants `tests/cases/core_busy_and.patch`, which the bench must catch). For release 1.1 it applies the patch to a copy, runs the copy's model and vector checks, synthesizes it, holds the netlist to the constraints with `signoff run --early`, and runs the bench, coverage, mutants and the planted fault on the patched RTL. It does the same for the patches of releases 1.4 and 1.5, runs the four-state simulation on release 1.5's RTL, requires the bench's core reset sweep to fail on release 1.4's bridge (`make eco5-resetcut-bad`), and runs the net finder's own cases (`make net-match-cases`). For releases 1.2 to 1.5 it reads the sign-off and density configurations with `signoff validate`. The command's verdict on release 1.0 is SIGNOFF OPEN, on the two rows of `signoff/pending`.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | flow stages, each from the previous stage's database under `build/kestrel_dbf/` |
| `make cts`, `route`, `extract`, `eco`, `final` | clock tree, routing with antenna repair, extraction per corner, the post-route ECO rounds, and the final database and GDS |
| `make views` | release 1.0's hand-off views: LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC per mode and corner, the pin-order file and the scan chain file (the GDS comes from `make final`) |
| `make eco1-final`, `eco1-views` | release 1.1: the patch on release 1.0's final database, its final database, GDS and views under `build/kestrel_dbf_eco1/` |
| `make eco2-final`, `eco2-views`, `eco2-pictures` | release 1.2: spare cells on release 1.1's final database, its final database, GDS and views (with the spare cell file `kestrel_dbf_spares.txt`, and the LEF abstract with its pins' antenna values from `flow/lef_antenna.py`) under `build/kestrel_dbf_eco2/`, and its layout picture with the spares highlighted |
| `make eco3-final`, `eco3-views`, `eco3-pictures` | release 1.3: fill on release 1.2's final database and GDS, its views under `build/kestrel_dbf_eco3/`, and a picture of one region with its fill |
| `make eco4-final`, `eco4-views`, `eco4-pictures` | release 1.4: the saturation flags from spare cells on release 1.3's final database, routed with every other net held, its fill made again, its final database, GDS and views under `build/kestrel_dbf_eco4/`, and a picture of the fix's wires |
| `make eco5-final`, `eco5-views`, `eco5-pictures` | release 1.5: the read data registers' reset pins moved to tie-high nets on release 1.4's final database, routed with every other net held, its fill made again, its final database, GDS and views under `build/kestrel_dbf_eco5/`, and a picture of the rerouted nets |
| `make signoff` | all six releases from a clean checkout. The flow builds them as a chain (release 1.0 to GDS, then each ECO on the previous release's final database), and each release's sign-off run, density run and own scripts run beside it as soon as their inputs exist, with releases 1.3 to 1.5 also under the release bars, and the stricter antenna deck runs on the GDS of releases 1.0 to 1.3 (`make antenna-strict-1.0` to `make antenna-strict-1.3`). The sign-off, density and release-bar runs wait for a slot, which bounds the memory (two for releases 1.0 to 1.3, one shared by releases 1.4 and 1.5), and so do the own scripts' simulation builds (two slots). It lists each step's exit code at the end and fails when one is not 0. A sign-off run that ends OPEN, as release 1.0's does, exits 0, so read each run's verdict. It fails on the listed misses alone: the own scripts of releases 1.4 and 1.5 on their two each, and the four antenna steps of releases 1.0 to 1.3 (run 25) |
| `make density`, `make eco2-density` to `make eco5-density` | the kit's density rules on the GDS of releases 1.1 to 1.5 (`signoff/kestrel_dbf_eco1_density.toml` and so on) |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make own-tests`, `make own-signoff`, `make eco1-own-signoff` to `make eco5-own-signoff` | the project's own checks (see `doc/verification.rst`); release 1.2's adds the spares' reach (`make spare-reach`), the LEF antenna step's bad input (`make lef-antenna-bad`) and the antenna check of a test top level with the new abstract (`make lef-antenna-top`), release 1.3's the timing with fill (`make fill-timing`), the nets against release 1.2's (`make fill-nets`) and the Liberty views against the timing with fill (`make eco3-liberty-fill`), and release 1.4's (`make eco4-own-signoff`) the stricter antenna deck on its GDS (`make antenna-strict`, and `antenna-strict-bad` on release 1.3's), its timing with fill (`make eco4-fill-timing`) and the Liberty views against that timing (`make eco4-liberty-fill`); release 1.5's runs the same on its own database (`make eco5-antenna-strict`, `make eco5-fill-timing`, `make eco5-liberty-fill`), and `make eco5-resetcut-bad` requires its bench's core reset sweep to fail on release 1.4's bridge |
| `make power-sources` | the drop analysis's feed points, from the power grid database |
| `make pictures`, `make drop-maps` | the final layout with the supply grid hidden and the clock nets alone; the drop maps of the last sign-off run |

`build/` is a scratch folder and is never committed. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' IHP platform files in `$FLOW_HOME`.

Where the sign-off command cannot serve this design, the item stays open in `signoff/pending` with a reason that starts with `tool:`, and the project's own smallest check stands in. Two items need that. The sign-off's antenna check reads each SRAM as its abstract, without the metal behind its pins and the gates inside it, so a net into an SRAM input can break the kit's antenna rule in the GDS while the check passes. `make antenna-strict-1.0` to `make antenna-strict-1.3`, `make antenna-strict` (release 1.4) and `make eco5-antenna-strict` stand in: each runs the kit's antenna deck, made stricter as the sign-off's closing notes give it, on its release's GDS, and fails on a gate inside the macro over the ratio. Releases 1.0 to 1.3 fail it on three SRAM input nets, which release 1.4 routes again. The sign-off's extraction reads no fill from the database, so its timing leaves the fill of releases 1.3 to 1.5 out, and `make fill-timing`, `make eco4-fill-timing` and `make eco5-fill-timing` time the macro with its fill joined to VSS in its place. The sign-off's frozen comparison counts a database's fill as one rerouted net beside the nets, so each release's goal counts it (`make fill-nets` shows that release 1.3's nets and supply nets are release 1.2's line for line). The sign-off's netlist simulation did stall on this design until run 05, because of an evaluation fault of its Verilator build, and the testbench now drives APB select and enable from module-level code to avoid it (`runs/05-netlist-simulation.rst`).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, pipeline, commit, BIST, resets, clocks |
| `doc/interface.rst` | ports, registers and the outcome of every collision |
| `doc/floorplan.rst` | outline, decks, pins, power grid, clock plan, spare cells and fill with their derivations |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/verification.rst` | the model, the testbench runs and the own scripts, with results |
| `doc/integration.rst` | what the chip needs to place four instances: pins, pitch, clocks, port timing, resets, BIST, scan, spare cells, power and the views |
| `doc/release.rst` | releases 1.5, 1.4, 1.3, 1.2, 1.1, 1.0.1 (not made) and 1.0: changes, sign-off verdicts, views and open items |
| `runs/` | one table of flow runs and a record of each run that decided something |
