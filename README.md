# Discovery-SCL

Discovery-SCL is the 8K TV SoC's edge-directed 2x video upscaler. It takes 4K120 video
(3840 x 2160, 10-bit 4:2:2 YCbCr) one pixel per clock at 1.08 GHz and gives a 2 x 2 quad of
output pixels for each one. A diagonal pass fills the centre of each quad with a four-tap
cubic along the diagonal of smaller luma curvature, or a blend of both, and an axial pass
fills the two remaining sites horizontally or vertically. It is one flat block on ASAP7 with
twelve `fakeram_256x128` SRAMs, three asynchronous clocks (`clk_pix` 925.9 ps, `clk_mem`
1 ns, `clk_ahb` 2.5 ns) and the display DMA's 544-bit frame-buffer bus, which crosses it from
west to east through two register stages.

![Routed block, M4 to M7 and the bus columns](runs/layout.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and
the design review in `doc/design_review.rst`.

## Status

`signoff` gives SIGNOFF PASS on the database of record, but the block is not signed off. That
database was not made by one `make signoff` run, and three of the project's own checks fail
on it (clock report, placed instances, stage margins, listed in `signoff/pending`).

The database of record comes from a clean checkout in four parts. A `make signoff` of ae9b2e9
built it up to the routed database, and the first round of the routed ECO ran with 3b56cad
(`runs/clean_signoff.rst`). The second round ran with 1ae6a19 and the third, then fill and GDS,
with the flow of 21485ba, each on the database that the part before left
(`runs/eco_rounds.rst`). The second round added a VSS strap along the core's top edge and
repaired on an extraction that holds the first round's wires, and the third added the strap's
missing via pads, started scan chain 0 at a register near the clock's mean and split four long
wires for slew. `signoff run --record` on the result passed every check that applies. Its
lock check was not applicable in that scratch folder, and `signoff run --only lock` in the
checkout passed. Figures are from that run, recorded in `runs/eco_rounds.rst`,
`runs/signoff.csv` and `runs/worst_paths.txt`, unless the run column names another record.
The RTL is frozen at commit 549e25b with the outline below.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS, 5% OCV | clk_pix setup +11.2 ps, TNS 0 (func SS) | runs/worst_paths.txt |
| memory clock | 1,000 ps | clk_mem setup +174.8 ps (func SS) | runs/worst_paths.txt |
| fabric clock | 2,500 ps | clk_ahb setup +702.6 ps (func SS) | runs/worst_paths.txt |
| hold | 8 ps uncertainty, every mode and corner | +4.9 ps (FF, both modes) | runs/worst_paths.txt |
| routing | no overflow, no DRC | 0 overflow at global route, 0 router violations after each ECO round, 0 DRC markers (92 of 459 windows) | runs/eco_rounds.rst |
| IR drop | at most 2% a rail | VDD 1.53%, VSS 1.01% | runs/eco_rounds.rst |
| power | reported | 59.17 mW on the workload (SRAM power an estimate) | runs/signoff.csv |
| clock slew | 60 ps at clock pins (sign-off) | 52.4 ps worst of 8,257 clock pins (TT) | runs/eco_rounds.rst |
| port skew | 5% of the period from the mean (sign-off) | clk_pix 41.5 ps worst against 46.3 ps (FF), clk_mem and clk_ahb within their limits | runs/eco_rounds.rst |
| SRAM clock lead | 40 to 60 ps | 14.8 to 79.7 ps, 4 of 12 within | runs/eco_rounds.rst, runs/clock_targets.rst |
| clk_mem columns | balanced within 10 ps | 11.7 ps (slow), 11.3 ps (fast) | runs/eco_rounds.rst, runs/clock_targets.rst |
| clk_pix register spread | 60 ps (project clock report) | 187.2 ps (slow), 134.2 ps (fast) | runs/eco_rounds.rst, runs/clock_targets.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/function.rst |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/function.rst |
| placed instances | about 50,000 | 43,784 cells without fill, decap and taps, and 12 SRAMs | runs/eco_rounds.rst |
| outline | 1.6:1, 52% starting utilisation, fixed at RTL freeze | die 265.680 x 166.050 um (44,116 um2), core 263.520 x 163.890 um, 1.608:1, 52.0% | runs/eco_rounds.rst |
| SLVT share | at most 28% of cells | 5.6% | runs/eco_rounds.rst |
| scan | eight chains flushed on the final netlist | all eight pass | runs/eco_rounds.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/function.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/function.rst |
| flow correlation | pre-route R and C within 5% of OpenRCX, M2 to M7 | R equal, C within 1.9% at both corners, on the database of record | runs/eco_rounds.rst |
| stage margins | 20 ps at the 200 worst endpoints | not met: the margins are zero, and with every endpoint listed place, cts and grt would need 811.1, 662.3 and 661.3 ps, most of it from a scan path that the ECO made after global route | runs/stage_margins.rst |

What stays open is listed in `signoff/pending`. `make signoff` with the first ECO round
alone ran from a clean checkout to the end once, in two parts of two commits, in 6 h 5 min on
12 threads (`runs/clean_signoff.rst`). Since f923478 the VSS strap comes from the power grid
stage and an ECO round with nothing to mend is passed over. A clean run of f923478 on 14
threads reached global route in 2 h 18 min, where the legaliser spread the hold buffers of the
pixel inputs and setup fell to -868 ps, and it was stopped (`runs/clean_run_f923478.rst`).
The global route stage now places the port registers and scan chain heads before any repair,
and repairs setup as well as hold after legalisation. Judged on that run's clock tree, the
stage ended at +17.5 ps of clk_pix setup and +10.0 ps of hold (fast), with 0 overflow, and a
clean `make signoff` of 6ada1ba reached the end of global route in 2 h 37 min at +18.7 ps and
+10.0 ps. Its detailed route ended with 0 violations, at -30.6 ps of setup and -13.0 ps of
hold before the ECO. The run was started again in its folder and its first ECO round ended at
-54.8 ps of setup and -7.4 ps of hold (fast). That round's detailed route stopped twice with
DRT-1231 on pins that the ECO had not touched, and took 3 h 23 min over three attempts, and the
second round's route stopped once in the same way (`runs/clean_run_6ada1ba.rst`). The second
round, fill, GDS and sign-off had not finished when this was written, so the flow at the head of
main has not yet made a database that sign-off has read. The Makefile now keeps an ECO round
that has already run on its input with the same scripts, so a stopped run goes on from the
round where it stopped. The clock targets' causes are measured in `runs/clock_targets.rst`,
with a probe that balances the gated branches at the clock tree, and the stage margins' in
`runs/stage_margins.rst`.

## Building and testing

The test command is

    make ci

It runs the reference model's own checks, regenerates the bench cases and compares them
with `tests/cases`, runs `signoff` on the function group (lock, design, bench, mutants and
coverage), the four-state reset simulation, the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan check.

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, mutants and coverage through `signoff` |
| `make place` | synthesis, scan replacement, floorplan, power grid (with a VSS strap on M8 along the core's top edge), global and detailed placement |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make reset-xcheck` | the four-state reset simulation in Icarus |
| `make final` | the clock tree, routing, the ECO, fill and GDS, copied to `build/discovery_scl` |
| `make eco-repair` | the second and third ECO rounds alone, on a database whose first round has run, then fill |
| `make views` | the hand-off views of the final database in `build/discovery_scl/handoff`: GDS, abstract LEF, the netlist without fill, decap and tap cells, and SPEF and a func-mode Liberty timing model for each corner. Each mode's SDC is its file in `constraints` as OpenSTA writes it when read after the clock tree, with propagated clocks, each port budget's reference register and the test ports held |
| `make signoff` | `make final`, then `signoff run` with `--record` and, beside it, every project check below |
| `make check-final` | outline, starting utilisation, placed instances and SLVT share of the final database |
| `make clock-report` | skew, insertion delay, SRAM clock leads and clock slew per clock, corner and mode |
| `make scan-flush` | the scan shift simulation through every chain of the final netlist |
| `make worst-paths` | the worst setup and hold paths per clock and mode |
| `make eco` | the routed-database ECO on the database saved after detailed routing, in up to three rounds. Each adds and resizes cells (port register clocks, the scan chain heads, long wires split for slew, slew, setup and hold repair, and in the first round the clock repairs) and routes again, run again with a net routed from its guide where the router stops with DRT-1231, then swaps threshold flavours on a new extraction (clk_mem column balance, port branches, SRAM lead trim, hold and setup). The later rounds repair on an extraction that has the earlier rounds' wires. Each round lists the misses, slew violators and far port registers that it left, and a round whose predecessor left none is passed over. A round that has already run on its input, with the flow scripts and constraints unchanged, is kept, so a stopped run goes on from the round where it stopped. Then fill |
| `make flow-correlation` | the flow's layer RC of M2 to M7 against OpenRCX on the final database |
| `make stage-margins` | every setup endpoint of the placement, clock tree and global route databases, less the stage's margin, against the extracted slack at the final layout's 200 worst endpoints of each clock and corner |

Each project check has a test that makes it fail on a bad input: `make check-scripts-test`,
`make scan-flush-test`, `make reset-xcheck-test`, `make check-floorplan-test` and
`make flow-checks-test`.

Results go to `build/`, which can be a link to a cache folder. Each `make` first gives every
source under `rtl`, `flow` and `constraints`, and `design.json`, whose content the last build in
that folder read, that build's date again (`scripts/source_dates.sh`), so a new checkout reruns
only the flow stages whose inputs changed.

## Tools

The project needs these tools installed on the machine:

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis, floorplan, placement and the later stages |
| Yosys with `read_slang`, OpenROAD | used through the flow |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset simulation and the scan shift simulation |
| KLayout with its Python module | the layout picture |
| Python 3 with NumPy | the reference model and the case generator |
