# Discovery-SCL

Discovery-SCL is the 8K TV SoC's edge-directed 2x video upscaler. It takes 4K120 video
(3840 x 2160, 10-bit 4:2:2 YCbCr) one pixel per clock at 1.08 GHz and gives a 2 x 2 quad of
output pixels for each one. A diagonal pass fills the centre of each quad with a four-tap
cubic along the diagonal of smaller luma curvature, or a blend of both, and an axial pass
fills the two remaining sites horizontally or vertically. It is one flat block on ASAP7 with
twelve `fakeram_256x128` SRAMs, three asynchronous clocks (`clk_pix` 925.9 ps, `clk_mem`
1 ns, `clk_ahb` 2.5 ns) and the display DMA's 544-bit frame-buffer bus, which crosses it from
west to east through two register stages.

![Placed block](runs/layout.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and
the design review in `doc/design_review.rst`.

## Status

Not signed off. The block is built through detailed placement in CI, and a first pass
took it through the clock tree and global route; closing timing at global route,
detailed routing, GDS and the full `signoff` run are the next work. Figures are from commit 53e4c9b (RTL of
commit 549e25b) and the runs recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS 0.63 V 100 C, 5% OCV | clk_pix WNS +112.7 ps after detailed placement, ideal clocks, TNS 0 | runs/placement.rst |
| memory clock | 1,000 ps | clk_mem WNS +228.4 ps after detailed placement | runs/placement.rst |
| fabric clock | 2,500 ps | clk_ahb WNS +782.1 ps after detailed placement | runs/placement.rst |
| hold at FF | 8 ps uncertainty | +7.6 ps after the clock tree and repair; -102.4 ps at global route, 2,383 endpoints left when stopped | runs/cts_global_route.rst |
| setup at global route | met | clk_pix -213.2 ps before repair, +1.0 ps after (run stopped in hold repair) | runs/cts_global_route.rst |
| routing congestion | no overflow | 0 at global route | runs/cts_global_route.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/function.rst |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/function.rst |
| placed instances | about 50,000 | 42,660 cells and 12 SRAMs after placement (`CURV_TERMS` 8) | runs/placement.rst |
| outline | 1.6:1, 52% starting utilisation | core 263.52 x 163.89 um, 1.600:1, 52.1% | runs/placement.rst |
| bus columns | at most 60% density | west 25.7%, east 30.4% | runs/placement.rst |
| SLVT share | at most 28% of cells | 6.6% after detailed placement | runs/placement.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/function.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/function.rst |
| routing, IR drop, DRC, LVS, power, flow correlation, stage margins | see `doc/plan.rst` | not run yet | |

What stays open is listed in `signoff/pending`.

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

Results go to `build/`, which can be a link to a cache folder.

## Tools

The project needs these tools installed on the machine:

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis, floorplan, placement and the later stages |
| Yosys with `read_slang`, OpenROAD | used through the flow |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset simulation |
| Python 3 with NumPy | the reference model and the case generator |
