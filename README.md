# Kestrel-DBF

Kestrel-DBF is the eight-beam subband delay aligner of the gateway modulator. It delays each beam by 0 to 3 whole frames in SRAM and rotates every subband by a per-beam linear phase ramp with a per-subband trim, at four samples per cycle (480 Msamples/s at 120 MHz). It is hardened as one flat macro, `kestrel_dbf`, in IHP SG13G2 with eight two-port SRAMs, and four instances stack in a column between the analysis and synthesis banks.

![routed layout, supply grid hidden](runs/08-layout.png)

**Status: SIGNOFF PASS (run 08), and every own script passes on it.** The RTL is frozen at commit 065f2e2 and the core outline at 1728.96 x 1330.56 um (`core_size` in `flow/config.tcl`). Run 07 (`runs/07-release.rst`) is one `make signoff` from an empty build folder. Its sign-off passed every check but two, each missed narrowly: one setup endpoint at -0.027 ns and one SRAM output at 64.08 fF against 64 fF. The ECO script was then given a margin for SRAM outputs, and one more round of it on run 07's routed database is run 08 (`runs/08-eco-round.rst`). That run gives SIGNOFF PASS with all 29 applicable checks. Run 08 is not yet one `make` from an empty build folder (see Open items).

## Targets

Figures name the run that made them (records in `runs/`). Runs 07 and 08 are the layout of the RTL at commit 065f2e2 with the back-end scripts of commit d8fdbae (run 07) and of commit 3b64af7 for the fifth ECO round (run 08).

| target (specification) | measured | where | status |
|---|---|---|---|
| 120 MHz, setup met at slow in every mode | +0.072 ns (run 07: -0.027 ns on 1 of 6,741 endpoints) | run 08, sign-off slack | met |
| hold met at slow and fast in every mode | +0.052 ns at fast (run 07: +0.052 ns) | run 08, sign-off slack | met |
| clk_core insertion delay at most 2.7 ns at slow | 2.275 ns (run 07: 2.275 ns) | run 08, `make clock-tree` with extracted parasitics | met |
| clk_core skew at most 0.6 ns, SRAM clock pins included | 0.304 ns at slow, 0.164 typical, 0.133 fast (run 07: 0.304, 0.164, 0.133 ns) | run 08, `make clock-tree` | met |
| clock-pin slew at most 150 ps at typical | 49.2 ps, 0 of 3,005 pins over (run 07: 49.2 ps, 0 of 3,005 pins over) | run 08, sign-off clocks | met |
| latency at most 9 cycles plus the frame delay, equal in every instance | 8 cycles in every run; equal over four instances | bench, `make array-sim` | met |
| throughput 480 Msamples/s | 480.19 | bench `test=workload` | met |
| idle standard-cell power at most 15% of full load | 4.6% (2.051 mW idle, standard cells at typical) | run 08, `make idle-power` with extracted parasitics | met |
| static IR drop within 3% per rail | 0.066% on VDD (0.79 mV), 0.076% on VSS (0.91 mV), 85.3 mW on the workload (run 07: 0.066% VDD, 0.076% VSS) | run 08, sign-off ir, fed at the assumed TopMetal2 crossings | met |
| Liberty views within 2% of the period of the macro's STA | 0 of 614 arcs over at each corner, worst 0.032 ns at slow (bound 0.167 ns) | run 08, `make liberty-check` | met |
| netlist simulation of every bench run on both netlists | 24 of 24 (12 bench runs on each netlist) (run 07: 24 of 24) | run 08, sign-off gatesim | met |
| 53% starting utilization, 1.3:1 | 53.0%, core 1728.96 x 1330.56 um | run 07 floorplan | met |
| die area at most 2,343,500 um2 | 2,343,421 um2 (1741.44 x 1345.68 um) | run 07, sign-off goals | met |
| about 32,000 cells (size check 96,000) | 28,830 synthesized | run 07, sign-off size | met |
| DRC and LVS clean | no DRC marker (862 rules, SRAMs as black boxes), LVS clean (run 07: no marker from 862 rules, LVS clean) | run 08, sign-off drc and lvs | met |

The clock tree is drawn in `runs/08-clock.png`, and the drop maps of both rails are `runs/08-drop-VDD.png` and `runs/08-drop-VSS.png` (`make drop-maps`).

## Open items

- Run 08 is run 07's database with one more ECO round of the current script, run by hand. A clean checkout now runs that script from the first ECO round, and that sequence has not been run as one `make signoff` from an empty build folder. Run 07, which was, missed setup by 0.027 ns on one endpoint and one SRAM output load by 0.08 fF.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model and generator checks, the four-state and four-instance simulations, the flow through placement with the floorplan, scan and constraint checks, `signoff run --early` on the placed database, and the sign-off command's lock, design, bench, coverage and mutant checks.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | flow stages, each from the previous stage's database under `build/kestrel_dbf/` |
| `make cts`, `route`, `extract`, `eco`, `final` | clock tree, routing with antenna repair, extraction per corner, the post-route ECO rounds, and the final database and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC and the pin-order file |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the own scripts |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make own-tests`, `make own-signoff` | the project's own checks (see `doc/verification.rst`) |
| `make power-sources` | the drop analysis's feed points, from the power grid database |
| `make pictures`, `make drop-maps` | the final layout with the supply grid hidden and the clock nets alone; the drop maps of the last sign-off run |

`build/` is a scratch folder and is never committed. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' IHP platform files in `$FLOW_HOME`.

Where the sign-off command cannot serve this design, the item stays open in `signoff/pending` with a reason that starts with `tool:`, and the project's own smallest check stands in. No item needs that at present. The sign-off's netlist simulation did stall on this design until run 05, because of an evaluation fault of its Verilator build, and the testbench now drives APB select and enable from module-level code to avoid it (`runs/05-netlist-simulation.rst`).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, pipeline, commit, BIST, resets, clocks |
| `doc/interface.rst` | ports, registers and the outcome of every collision |
| `doc/floorplan.rst` | outline, decks, pins, power grid and clock plan with their derivations |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/verification.rst` | the model, the testbench runs and the own scripts, with results |
| `runs/` | one table of flow runs and a record of each run that decided something |
