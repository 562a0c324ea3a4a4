# Kestrel-DBF

Kestrel-DBF is the eight-beam subband delay aligner of the gateway modulator. It delays each beam by 0 to 3 whole frames in SRAM and rotates every subband by a per-beam linear phase ramp with a per-subband trim, at four samples per cycle (480 Msamples/s at 120 MHz). It is hardened as one flat macro, `kestrel_dbf`, in IHP SG13G2 with eight two-port SRAMs, and four instances stack in a column between the analysis and synthesis banks.

![routed layout](runs/04-final.png)

**Status: not signed off.** The RTL is frozen at commit 065f2e2 and the core outline at 1728.96 x 1330.56 um (`core_size` in `flow/config.tcl`). The second whole sign-off run (run 04, `runs/04-eco-closure.rst`) met setup and hold at every corner and mode, slew, capacitance and fanout, DRC, LVS, routing, antennas and the RTL and netlist comparisons. Open: one clock pin over the clock-slew limit, the clk_core skew target (own script), and the sign-off's netlist simulation, which fails on this design for a reason we take to be the simulator's (a `tool:` row in `signoff/pending`, with `make gate-bench` standing in). Power and static drop depend on that simulation and are open with it. On both netlists, `make gate-bench` fails one of the twelve bench runs (test=resets), for a reason not yet found.

## Targets

Figures name the run that made them (records in `runs/`). Run 04 is the layout of the RTL at commit 065f2e2 with the back-end scripts of the commit that records it; the testbench figures are from commit 4022bfe and later.

| target (specification) | measured | where | status |
|---|---|---|---|
| 120 MHz, setup met at slow in every mode | +0.038 ns | run 04, sign-off slack | met |
| hold met at slow and fast in every mode | +0.052 ns at fast | run 04, sign-off slack | met |
| clk_core insertion delay at most 2.7 ns at slow | 2.410 ns | run 04, `make clock-tree` with extracted parasitics | met |
| clk_core skew at most 0.6 ns, SRAM clock pins included | 0.951 ns at slow, 0.733 typical, 0.586 fast | run 04, `make clock-tree` | open |
| clock-pin slew at most 150 ps at typical | 157 ps on 1 of 3,005 pins (254 ps on 33 pins in run 03) | run 04, sign-off clocks | open |
| latency at most 9 cycles plus the frame delay, equal in every instance | 8 cycles in every run; equal over four instances | bench, `make array-sim` | met |
| throughput 480 Msamples/s | 480.19 | bench `test=workload` | met |
| idle standard-cell power at most 15% of full load | 4.8% (2.020 mW idle, 41.658 mW full load, standard cells at typical) | run 04, `make idle-power` with extracted parasitics | met |
| static IR drop within 3% per rail | not computed: the sign-off's workload run on the netlist fails (tool row) | run 04, sign-off ir | open |
| Liberty views within 2% of the period of the macro's STA | 0 of 614 arcs over at each corner, worst 0.143 ns at slow (bound 0.167 ns) | run 04, `make liberty-check` | met |
| gate-level bench on both netlists | 11 of 12 runs pass on each of the synthesized and final netlists, test=resets fails | run 04, `make gate-bench` | open |
| 53% starting utilization, 1.3:1 | 53.0%, core 1728.96 x 1330.56 um | run 04 floorplan | met |
| about 32,000 cells (size check 96,000) | 28,838 synthesized | run 04 | met |
| DRC and LVS clean | no DRC marker (862 rules, SRAMs as black boxes), LVS clean | run 04, sign-off drc and lvs | met |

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

`build/` is a scratch folder and is never committed. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' IHP platform files in `$FLOW_HOME`.

Where the sign-off command cannot serve this design, the item stays open in `signoff/pending` with a reason that starts with `tool:`, and the project's own smallest check stands in. At present that is the netlist simulation: the sign-off's optimized Verilator build of this netlist stalls at the first APB access, and `make gate-bench` runs the bench on both netlists with every signal kept public instead. The power and drop checks need that simulation and stay open with it.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, pipeline, commit, BIST, resets, clocks |
| `doc/interface.rst` | ports, registers and the outcome of every collision |
| `doc/floorplan.rst` | outline, decks, pins, power grid and clock plan with their derivations |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/verification.rst` | the model, the testbench runs and the own scripts, with results |
| `runs/` | one table of flow runs and a record of each run that decided something |
