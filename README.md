# Discovery-SCL

Discovery-SCL is the 8K TV SoC's edge-directed 2x video upscaler. It takes 4K120 video
(3840 x 2160, 10-bit 4:2:2 YCbCr) one pixel per clock at 1.08 GHz and gives a 2 x 2 quad of
output pixels for each one. A diagonal pass fills the centre of each quad with a four-tap
cubic along the diagonal of smaller luma curvature, or a blend of both, and an axial pass
fills the two remaining sites horizontally or vertically. It is one flat block on ASAP7 with
twelve `fakeram_256x128` SRAMs, three asynchronous clocks (`clk_pix` 925.9 ps, `clk_mem`
1 ns, `clk_ahb` 2.5 ns) and the display DMA's 544-bit frame-buffer bus, which crosses it from
west to east through two register stages.

![Floorplan of the database of record: SRAM row, bus stage columns and units](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the final database of record. A routing view
of M4 to M7 is in `runs/layout.png`.

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, and what the top needs to place, supply, clock and time
the block, with the technology set-up and its stage margins, in `doc/integration.rst`.

## Status

`signoff` gives SIGNOFF PASS (27 checks) on the database of the flow at 2c198fb, but the block
is not signed off. One of the project's own checks fails on it, the clock report, listed in
`signoff/pending`. The placed instance check passes against the corrected size plan of the
specification (43,486 against 43,500 within 10%). The requirements' estimate of about 50,000 is
not reached with the largest curvature parameter, and the plan's section Size derives the
corrected figure.

The flow at the head of the main line differs from 2c198fb in the routed ECO alone, which now
takes out hold buffers that its paths no longer need before it repairs (`runs/hold_trim.rst`,
judged on the database of record without a route), and it has not been run to sign-off. A rule
of twice the width and spacing for the clock nets, hold repaired once at global route, and the
attempts to balance the gated branches on routed clock wires were each tried at global route and
left out (`runs/clock_routing.rst`). The table below is from the database of record.

The run took the stages up to the detailed route from the clean run of 6ada1ba, whose scripts
up to that point are the same at 2c198fb, and ran `make signoff NUM_CORES=14` from there in a
folder of its own. Each ECO round routed the whole block from its guides in one attempt (54 and
59 min), and the third round was passed over. The stage margins were then set from the run's own
tables, and the same command, which kept every stage, ran sign-off again with them. A run from a
clean checkout would take about 6 h 49 min on 14 threads, from the two runs' parts
(`runs/guide_reroute_run.rst`, `runs/run_time.rst`). Figures are from that run, recorded in
`runs/guide_reroute_run.rst` and `runs/signoff.csv`, unless the run column names another
record. `runs/worst_paths.txt` gives the worst paths by the project's own timing script on the
same database, with the critical path classes of the specification beside the port paths. The
RTL is frozen at commit 549e25b with the outline below.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 925.9 ps (1.08 GHz), SS, 5% OCV | clk_pix setup +2.8 ps, TNS 0 (func SS) | runs/signoff.csv, runs/guide_reroute_run.rst |
| memory clock | 1,000 ps | clk_mem setup +161.6 ps (func SS) | runs/guide_reroute_run.rst |
| fabric clock | 2,500 ps | clk_ahb setup +714.8 ps (func SS) | runs/guide_reroute_run.rst |
| hold | 8 ps uncertainty, every mode and corner | +2.3 ps (FF, both modes) | runs/signoff.csv, runs/guide_reroute_run.rst |
| routing | no overflow, no DRC | 0 overflow at global route, 0 router violations after each ECO round, 0 DRC markers (92 of 459 windows) | runs/guide_reroute_run.rst |
| IR drop | at most 2% a rail | VDD 1.66%, VSS 1.12% | runs/guide_reroute_run.rst |
| power | reported | 59.38 mW on the workload (SRAM power an estimate) | runs/signoff.csv |
| clock slew | 60 ps at clock pins (sign-off) | 31.4 ps worst of 8,257 clock pins (TT) | runs/guide_reroute_run.rst |
| port skew | 5% of the period from the mean (sign-off) | clk_pix 40.8 ps worst against 46.3 ps (FF), clk_mem and clk_ahb within their limits | runs/guide_reroute_run.rst |
| SRAM clock lead | 40 to 60 ps | 41.9 to 95.5 ps, 6 of 12 within | runs/guide_reroute_run.rst |
| clk_mem columns | balanced within 10 ps | 7.2 ps (slow), 4.2 ps (fast) | runs/guide_reroute_run.rst |
| clk_pix register spread | 60 ps (project clock report) | 209.4 ps (slow), 145.8 ps (fast) | runs/guide_reroute_run.rst, runs/clock_targets.rst |
| throughput | 1 input pixel per clock | 1.000 (`bench_input_pixels_per_cycle`) | runs/function.rst |
| latency | at most 8,020 clocks | 8,019, equal on every row | runs/function.rst |
| placed instances | requirements: about 50,000; specification (corrected plan): 43,500 within 10% | 43,486 cells without fill, decap and taps, and 12 SRAMs | runs/guide_reroute_run.rst, specification section Size |
| outline | 1.6:1, 52% starting utilisation, fixed at RTL freeze | die 265.680 x 166.050 um (44,116 um2), core 263.520 x 163.890 um, 1.608:1, 52.0% | runs/clean_run_6ada1ba.rst |
| SLVT share | at most 28% of cells | 5.6% | runs/guide_reroute_run.rst |
| scan | eight chains flushed on the final netlist | all eight pass | runs/guide_reroute_run.rst |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | runs/guide_reroute_run.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | runs/guide_reroute_run.rst |
| flow correlation | pre-route R and C within 5% of OpenRCX, M2 to M7 | R equal, C within 2.5% at both corners | runs/guide_reroute_run.rst |
| stage margins | 20 ps at the 200 worst endpoints of each func corner, all clocks together | met on this run with margins of 870 (place), 310 (cts) and 150 ps (grt) set from its own tables per clock; under the all-clocks reading it needs 445, 310 and 150 ps, which the set-up now holds for the next run to confirm | runs/guide_reroute_run.rst, runs/stage_margins.rst |

The clean run of 6ada1ba (`runs/clean_run_6ada1ba.rst`) and, before it, a database built in
four parts of four commits (ae9b2e9 to 21485ba, `runs/eco_rounds.rst`) also passed sign-off.
A balance of the clk_pix gated branches at the clock tree stage took the register spread there
from 152.1 to 63.1 ps on the placement estimate, but at global route the spread grew from 187.0
to 272.3 ps, and the step was taken out again (`runs/clock_targets.rst`). Balances judged on
routed clock wires reached 71.4 ps on a route of their own and came to 104.7 to 176.7 ps when
every net was routed again (`runs/clock_routing.rst`). A clock routed in detail first and held fixed while the signals are routed around it kept a
spread of 54.0 ps (slow) with no overflow at global route (`make clock-fixed-probe`,
`runs/clock_routing.rst`), but is not yet in the flow: in a trial of the whole global route stage
the placement check failed on the held shapes. The DRT-1231 stops of a routed ECO that
keeps the untouched wires are explained in `runs/eco_detail_route.rst`; a route of the changed
nets alone ran clean but saved no router time, so the ECO still routes the whole block.

The requirements ask for direction flags in the spare bits of the source line words. The
design stores none, which is a deviation from the requirements: a word holds six 20-bit pixels
in 120 of its 128 bits, and the eight bits left cannot hold a three-way decision for each of six
sites, so every decision is computed afresh from luma where it is used and the spare bits are
written zero (design review, finding D1). The testbench's image and workload runs against the
reference model, which stores no direction either, cover this.

The stage margins are large. The placement margin is set by a clk_ahb scan input, whose hold
buffers come after placement, and the clk_pix part of every margin by the pixel inputs of the
skid registers, whose hold buffers for the fast corner cost setup at the slow one. On this run
a stage's slack less its margin bounds the final slack at the worst endpoints, but lies far
below it at most others (`doc/integration.rst`, `runs/stage_margins.rst`).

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
