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

Not signed off. The block has been routed to GDS once, with the flow of commit af74f50,
and the threshold-voltage ECO of commit e71c701 has since been applied to that routed
database. The whole `signoff` run on the result gave SIGNOFF OPEN: setup is met, hold
misses by 0.5 ps at one endpoint, and slew, clock slew, port skew, IR drop and two DRC
rules of the power grid are open. The RTL is frozen at commit 549e25b with the outline
below. Figures are from that sign-off run, recorded in `runs/grid_clock_eco.rst` and
`runs/signoff.csv`, unless the run column names another record.

The flow at the head of main differs from the one that made that database: a denser
supply grid, split clock leaves, repair margins at global route, the ECO inside
`make final`, and layer RC from OpenRCX. Its last attempt reached the end of global
routing (setup +6.2 ps, hold -11.1 ps at 12 endpoints, no overflow) but has not yet produced
a routed database, so none of the figures below come from it.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS, 5% OCV | clk_pix setup +3.9 ps (sign-off, func SS), -8.1 ps before the ECO | runs/grid_clock_eco.rst |
| memory clock | 1,000 ps | clk_mem setup +151.3 ps (func SS) | runs/worst_paths.txt |
| fabric clock | 2,500 ps | clk_ahb setup +704.9 ps (func SS) | runs/worst_paths.txt |
| hold | 8 ps uncertainty, every mode and corner | -0.5 ps at 1 endpoint (FF, both modes), -3.7 ps at 8 before the ECO | runs/grid_clock_eco.rst |
| routing | no overflow, no DRC | 0 overflow at global route, 0 router violations, 146 DRC markers in 2 grid rules (92 of 459 windows) | runs/route_signoff.rst |
| IR drop | at most 2% a rail | VDD 3.84%, VSS 3.99% | runs/route_signoff.rst |
| power | reported | 59.18 mW on the workload (SRAM power an estimate) | runs/signoff.csv |
| clock slew | 60 ps at clock pins (sign-off) | 278 of 8,257 clock pins over, worst 320 ps (TT) | runs/route_signoff.rst |
| SRAM clock lead | 40 to 60 ps | 13.3 to 95.9 ps, 4 of 12 within | runs/route_signoff.rst |
| clk_mem columns | balanced within 10 ps | 5.0 ps (slow), 2.7 ps (fast) | runs/route_signoff.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/function.rst |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/function.rst |
| placed instances | about 50,000 | 42,412 cells without fill, decap and taps (49,506 with the 7,094 taps) and 12 SRAMs | runs/route_signoff.rst |
| outline | 1.6:1, 52% starting utilisation, fixed at RTL freeze | die 265.680 x 166.050 um (44,116 um2), core 263.520 x 163.890 um, 1.608:1, 52.0% | runs/route_signoff.rst |
| SLVT share | at most 28% of cells | 5.6% | runs/route_signoff.rst |
| scan | eight chains flushed on the final netlist | all eight pass | runs/route_signoff.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/function.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/function.rst |
| flow correlation | pre-route R and C within 5% of OpenRCX, M2 to M7 | missed on M2 (R +55.6%, C +9.7%), M3, M4 (R) and M7 (C -15.3%); the set-up now takes OpenRCX's figures | runs/grid_clock_eco.rst |
| stage margins | 20 ps at the 200 worst endpoints | not measured | |

What stays open is listed in `signoff/pending`. `make signoff` has not yet been run from a
clean checkout in one go.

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
| `make signoff` | `make final`, then `signoff run` with `--record` and every project check below |
| `make check-final` | outline, starting utilisation, placed instances and SLVT share of the final database |
| `make clock-report` | skew, insertion delay, SRAM clock leads and clock slew per clock, corner and mode |
| `make scan-flush` | the scan shift simulation through every chain of the final netlist |
| `make worst-paths` | the worst setup and hold paths per clock and mode |
| `make eco` | the routed-database ECO (threshold-voltage swaps) on the database saved after detailed routing, then fill |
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
