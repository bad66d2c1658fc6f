# Discovery-SCL

Discovery-SCL is the 8K TV SoC's edge-directed 2x video upscaler. It takes 4K120 video
(3840 x 2160, 10-bit 4:2:2 YCbCr) one pixel per clock at 1.08 GHz and gives a 2 x 2 quad of
output pixels for each one. A diagonal pass fills the centre of each quad with a four-tap
cubic along the diagonal of smaller luma curvature, or a blend of both, and an axial pass
fills the two remaining sites horizontally or vertically. It is one flat block on ASAP7 with
twelve `fakeram_256x128` SRAMs, three asynchronous clocks (`clk_pix` 925.9 ps, `clk_mem`
1 ns, `clk_ahb` 2.5 ns) and the display DMA's 544-bit frame-buffer bus, which crosses it from
west to east through two register stages.

![Floorplan of the release 1.0 database: SRAM row, bus stage columns and units](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the final database of release 1.0. A routing
view of M4 to M7 from an earlier database is in `runs/layout.png`.

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, what the top needs to place, supply, clock and time
the block in `doc/integration.rst`, and what release 1.0 holds and leaves open in
`doc/release.rst`.

## Status

Release 1.0 is commit d85b716 (`doc/release.rst`). Its database comes from `make signoff
NUM_CORES=14` in a clean clone of d347a94 with an empty build folder, which stopped once for want
of memory in the first ECO round and went on at d073925. Both commits have the same RTL,
constraints and flow files as d85b716 and the commits after it (`runs/release_run.rst`).

`signoff` gives SIGNOFF PASS with 27 checks on it, and `signoff run signoff/discovery_scl.toml
--release` passes on it too (29 checks, with the lock, the goal on the die area and the recorded
figures). Every project check passes except
the clock report: the `clk_pix` registers spread over 201.6 ps against the project's 60 ps, and 5
of the 12 SRAM clock leads lie in their 40 to 60 ps window. That item stands in `signoff/pending`
with its cause and the attempts made. A clock routed first and held fixed while the signals are
routed around it kept the spread near 60 ps on extracted wires, and one trial of it has now
finished the global route stage (63.5 ps, with 120 hold endpoints left short), but its detailed
route stalled at 72 violations where held M2 clock wires block signal pins, so it is not in the
flow (`runs/clock_routing.rst`). Since the release, the routed ECO puts a chain of one to three
`BUFx4` in front of the clock gate of each SRAM that leads its registers by more than 60 ps
(e624894). On a run from the rebuild's global route all 12 SRAM leads came inside the window
(42.2 to 58.6 ps) in two ECO rounds. That run failed sign-off, because the step rebuilt a chain
whose net a port branch gate had been hung on, and left that gate without a clock. The fix
(the tree nets offered to the gates leave the chains out) has not been run yet, so the table
below still gives the release database (`runs/sram_clock_delay.rst`). The run took about
7 h 25 min on 14 threads without its stop, against an aim of 5 hours. A rebuild from a clean clone
on another machine repeated this database up to the repair of the global route stage and then
parted from it by 6 hold buffers, because the legalisation after that repair does not repeat
exactly, so a rebuild makes a database of its own from there (`runs/release_run.rst`).

The table gives the targets against this run. Figures are from `runs/release_run.rst` and
`runs/signoff.csv` unless the run column names another record.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS, 5% OCV | clk_pix setup +15.5 ps, TNS 0 (func SS), an estimate (SRAM view) | runs/signoff.csv |
| memory clock | 1,000 ps | clk_mem setup +167.5 ps (func SS) | runs/release_run.rst |
| fabric clock | 2,500 ps | clk_ahb setup +712.1 ps (func SS) | runs/release_run.rst |
| hold | 8 ps uncertainty, every mode and corner | +1.7 ps (FF, both modes), an estimate (SRAM view) | runs/signoff.csv |
| routing | no overflow, no DRC | 0 overflow at global route, 0 router violations after each ECO round, 0 DRC markers (92 of 459 windows) | runs/release_run.rst |
| IR drop | at most 2% a rail | VDD 1.67%, VSS 1.00% | runs/release_run.rst |
| power | reported | 59.35 mW on the workload (SRAM power an estimate) | runs/signoff.csv |
| clock slew | 60 ps at clock pins (sign-off) | 34.9 ps worst of 8,257 clock pins (TT) | runs/release_run.rst |
| port skew | 5% of the period from the mean (sign-off) | clk_pix 46.1 ps worst against 46.3 ps (FF), clk_mem and clk_ahb within their limits | runs/release_run.rst |
| SRAM clock lead | 40 to 60 ps | 41.4 to 89.8 ps, 5 of 12 within | runs/release_run.rst |
| clk_mem columns | balanced within 10 ps | 0.6 ps (slow), 2.0 ps (fast) | runs/release_run.rst |
| clk_pix register spread | 60 ps (project clock report) | 201.6 ps (slow), 142.5 ps (fast) | runs/release_run.rst, runs/clock_routing.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/signoff.csv |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/signoff.csv, runs/function.rst |
| placed instances | requirements: about 50,000; specification (corrected plan): 43,500 within 10% | 43,775 cells without fill, decap and taps, and 12 SRAMs | runs/release_run.rst, specification section Size |
| outline | 1.6:1, 52% starting utilisation, fixed at RTL freeze | die 265.680 x 166.050 um (44,116 um2), core 263.520 x 163.890 um, 1.608:1, 52.0% | runs/release_run.rst |
| SLVT share | at most 28% of cells | 5.6% | runs/release_run.rst |
| scan | eight chains flushed on the final netlist | all eight pass | runs/release_run.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/release_run.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/release_run.rst |
| flow correlation | pre-route R and C within 5% of OpenRCX, M2 to M7 | R equal, C within 2.7% at both corners | runs/release_run.rst |
| stage margins | 20 ps at the 200 worst endpoints of each func corner, all clocks together | confirmed with 445 (place), 310 (cts) and 150 ps (grt), fixed before the run | runs/release_run.rst, doc/integration.rst |
| hand-off views | written by `make views` and read back | nine views, `VIEWS READBACK PASS` | runs/release_run.rst |

The `clk_pix` setup and the hold figures are estimates, because they include the paths to and
from the SRAMs, whose timing rests on the SRAM's typical-only view. That view (0.7 V, 25 C) is
read at both corners with the SRAM's cell delays derated 1.10 late and 0.90 early, twice the
5% OCV, and the derate does not act on its 50 ps setup and hold checks. The worst slow-corner
hold path (+20.1 ps) is an SRAM read path (`runs/worst_paths.txt`).

Closed on this run: timing at every corner and mode, routing, DRC, IR drop, clock slew, port
skew, the `clk_mem` column balance, size, outline, scan, the function group, flow correlation
and the stage margins. Open: the `clk_pix` register spread and the SRAM clock leads, the run time,
and one run in one piece. The release notes list each with its best figure.

The requirements ask for direction flags in the spare bits of the source line words. The
design stores none, which is a deviation from the requirements: a word holds six 20-bit pixels
in 120 of its 128 bits, and the eight bits left cannot hold a three-way decision for each of six
sites, so every decision is computed afresh from luma where it is used and the spare bits are
written zero (design review, finding D1). The testbench's image and workload runs against the
reference model, which stores no direction either, cover this.

Earlier databases also passed sign-off: the run of 2c198fb (`runs/guide_reroute_run.rst`), the
clean run of 6ada1ba (`runs/clean_run_6ada1ba.rst`) and a database built in four parts
(`runs/eco_rounds.rst`). The attempts on the clock tree are in `runs/clock_targets.rst` and
`runs/clock_routing.rst`, and the run time in `runs/run_time.rst`.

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
| `make views-readback` | reads each view back once: the abstract and each corner's timing model into OpenROAD on a generated top, and each corner's parasitics with the func and shift constraints into OpenSTA on the hand-off netlist, in `build/views_readback.txt`. It fails on a missing view, a read error or warning, a pin that differs, a loaded net without parasitics or a missing report line (`make views-readback-test` shows each) |
| `make signoff` | `make final`, then `signoff run` with `--record` and, beside it, every project check below |
| `make check-final` | outline, starting utilisation, placed instances and SLVT share of the final database |
| `make hold-buffers` | the hold buffers (`hold<N>`) in each stage database of the run and in the final netlist, in `build/hold_buffers.txt` |
| `make clock-report` | skew, insertion delay, SRAM clock leads and clock slew per clock, corner and mode |
| `make scan-flush` | the scan shift simulation through every chain of the final netlist |
| `make worst-paths` | the worst setup and hold paths per clock and mode, and the worst clk_pix path of each critical path class (`scripts/path_classes.tsv`), in `build/worst_paths.txt` |
| `make floorplan-picture` | the floorplan picture of the final database, SRAMs named and cells coloured by unit (`runs/floorplan.png`) |
| `make eco` | the routed-database ECO on the database saved after detailed routing, in up to three rounds. Each adds and resizes cells (port register clocks, the scan chain heads, long wires split for slew, slew, setup and hold repair, and in the first round the clock repairs), takes out the hold buffers whose paths keep 10 ps of hold at both corners without them where setup is under 100 ps, and routes the whole block again from its guides, then swaps threshold flavours on a new extraction (clk_mem column balance, port branches, SRAM lead trim, hold and setup). The later rounds repair on an extraction that has the earlier rounds' wires. Each round lists the misses, slew violators and far port registers that it left, and a round whose predecessor left none is passed over. A round that has already run on its input, with the flow scripts and constraints unchanged, is kept, so a stopped run goes on from the round where it stopped. Then fill |
| `make clock-balance-probe` | the clk_pix branch balance on a route of the clock nets alone, then every net routed again, reported on the clock tree database and not kept |
| `make flow-correlation` | the flow's layer RC of M2 to M7 against OpenRCX on the final database |
| `make stage-margins` | every setup endpoint of the placement, clock tree and global route databases, less the stage's margin, against the extracted slack at the final layout's 200 worst setup endpoints of each function-mode corner, all clocks together. With `STAGE_MARGINS_WRITE=flow/stage_margins.tsv` it writes the margins that the tables need, rounded up to 5 ps |

Each project check has a test that makes it fail on a bad input: `make check-scripts-test`,
`make scan-flush-test`, `make reset-xcheck-test`, `make check-floorplan-test`,
`make flow-checks-test` and `make worst-paths-test`.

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
| Tcl 8.6 (`tclsh`) | the read-back report of the hand-off views |
