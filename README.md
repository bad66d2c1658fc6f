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

Not signed off. The block is routed on its final supply grid: attempt D's global-route
database (flow of commit 6c9ce94) was routed, taken through two rounds of the routed ECO
(`flow/eco_route.tcl`, the second at commit 29b6e66) and the threshold-voltage ECO with the
constraints read again on the routed tree (5f8364b), and filled. The whole `signoff` run on
it gave SIGNOFF FAIL: setup and hold are met in every mode and corner, IR drop and DRC
pass, and clocks (clock slew, port skew) and electrical (slew at 4 pins) are open. The
slack, ir and drc checks failed only on pending rows of the committed tree that no longer
matched a failure, and those rows are removed. The RTL is frozen at commit 549e25b with the outline below. Figures are from that
sign-off run, recorded in `runs/route_eco.rst`, `runs/signoff.csv` and
`runs/worst_paths.txt`, unless the run column names another record.

The flow at the head of main differs from the one that made this database. Placement and
the clock tree take OpenRCX's layer RC, each SRAM clock gate is placed beside its SRAM, and
the routed ECO brings clk_pix port registers near the clock's mean arrival, resizes the SRAM
gates, repeats far register leaves, spreads delay chains and runs its detailed route again
with a net routed from its guide where the router stops with DRT-1231. The threshold-voltage
ECO then balances the clk_mem columns and trims the SRAM leads. A `make signoff` from a clean
checkout of ae9b2e9, restarted at the ECO with 3b56cad, reached the end: 0 overflow, 0 router
violations before and after the ECO, and `signoff` gave SIGNOFF FAIL with 23 checks passed.
Its clock slew check passes and slew is over at 4 pins, but clk_pix setup misses by 4.2 ps at
one input path, hold by 15.3 ps at 28 endpoints (FF), whose clock the ECO's leaf repeaters
moved unseen, and the VSS drop reaches 2.21% at the top of a pin channel. The database of
record therefore stays attempt D's (`runs/clean_signoff.rst`).

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS, 5% OCV | clk_pix setup +6.5 ps, TNS 0 (func SS) | runs/worst_paths.txt |
| memory clock | 1,000 ps | clk_mem setup +149.0 ps (func SS) | runs/worst_paths.txt |
| fabric clock | 2,500 ps | clk_ahb setup +716.6 ps (func SS) | runs/worst_paths.txt |
| hold | 8 ps uncertainty, every mode and corner | +3.9 ps (FF, both modes) | runs/worst_paths.txt |
| routing | no overflow, no DRC | 0 overflow at global route, 0 router violations, 0 DRC markers (92 of 459 windows) | runs/route_eco.rst |
| IR drop | at most 2% a rail | VDD 1.66%, VSS 1.85% | runs/route_eco.rst |
| power | reported | 59.26 mW on the workload (SRAM power an estimate) | runs/signoff.csv |
| clock slew | 60 ps at clock pins (sign-off) | 276 of 8,257 clock pins over, worst 164.4 ps (TT) | runs/route_eco.rst |
| clock slew, clean run of head | 60 ps at clock pins (sign-off) | 0 of 8,257 clock pins over (TT), with clk_pix hold -15.3 ps at 28 endpoints (FF) | runs/clean_signoff.rst |
| SRAM clock lead | 40 to 60 ps | 42.3 to 148.7 ps, 5 of 12 within | runs/route_eco.rst |
| clk_mem columns | balanced within 10 ps | 15.2 ps (slow), 14.9 ps (fast) | runs/route_eco.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/function.rst |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/function.rst |
| placed instances | about 50,000 | 43,609 cells without fill, decap and taps (50,703 with the 7,094 taps) and 12 SRAMs | runs/route_eco.rst |
| outline | 1.6:1, 52% starting utilisation, fixed at RTL freeze | die 265.680 x 166.050 um (44,116 um2), core 263.520 x 163.890 um, 1.608:1, 52.0% | runs/route_eco.rst |
| SLVT share | at most 28% of cells | 5.5% | runs/route_eco.rst |
| scan | eight chains flushed on the final netlist | all eight pass | runs/route_eco.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/function.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/function.rst |
| flow correlation | pre-route R and C within 5% of OpenRCX, M2 to M7 | met on the clean run, the first placed and routed with the OpenRCX layer RC: R equal, C within 2.6% at both corners | runs/clean_flow.rst |
| stage margins | 20 ps at the 200 worst endpoints | not met: the margins are zero, and place, cts and grt would need 833.8, 105.7 and 88.1 ps | runs/route_eco.rst |

What stays open is listed in `signoff/pending`. `make signoff` has been run from a clean
checkout to the end once, in two parts of two commits, in 6 h 5 min on 12 threads
(`runs/clean_signoff.rst`).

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
| `make place` | synthesis, scan replacement, floorplan, power grid, global and detailed placement |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make reset-xcheck` | the four-state reset simulation in Icarus |
| `make final` | the clock tree, routing, the ECO, fill and GDS, copied to `build/discovery_scl` |
| `make eco-repair` | the second and third ECO rounds alone, on a database whose first round has run, then fill |
| `make signoff` | `make final`, then `signoff run` with `--record` and every project check below |
| `make check-final` | outline, starting utilisation, placed instances and SLVT share of the final database |
| `make clock-report` | skew, insertion delay, SRAM clock leads and clock slew per clock, corner and mode |
| `make scan-flush` | the scan shift simulation through every chain of the final netlist |
| `make worst-paths` | the worst setup and hold paths per clock and mode |
| `make eco` | the routed-database ECO on the database saved after detailed routing, in three rounds. Each adds and resizes cells (a VSS strap along the core's top edge, port register clocks, the scan chain heads, long wires split for slew, slew, setup and hold repair, and in the first round the clock repairs) and routes again, run again with a net routed from its guide where the router stops with DRT-1231, then swaps threshold flavours on a new extraction (clk_mem column balance, port branches, SRAM lead trim, hold and setup). The later rounds repair on an extraction that has the earlier rounds' wires. Then fill |
| `make flow-correlation` | the flow's layer RC of M2 to M7 against OpenRCX on the final database |
| `make stage-margins` | each stage's worst setup endpoints, less its margin, against the extracted final slack |

Each project check has a test that makes it fail on a bad input: `make check-scripts-test`,
`make scan-flush-test`, `make reset-xcheck-test`, `make check-floorplan-test` and
`make flow-checks-test`.

Results go to `build/`, which can be a link to a cache folder.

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
