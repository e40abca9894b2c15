# Bosten-WCE

Bosten-WCE is the switching-transient capture and characterization engine of a gate-driver evaluation instrument, in IHP SG13G2. Four identical partitions (`wce_position`) each take the gate voltage, drain voltage and drain current of one device under test as 16-bit samples at 140 MS/s, correct offset and gain, trigger on a switching edge, keep a 256-sample window of each channel in SRAM, and measure overshoot, 10/90% edge times and switching energy. The top (`wce_top`) fits a second-order linear predictor to 128 samples of the ringing after each edge and returns 8-word records on a 32-bit stream on the host clock, with an AHB-Lite slave for configuration. The design has 17 SRAMs and is signed off at 140 MHz in a functional and a scan shift mode.

![wce_top after routing: partitions, memories, the top's logic by hierarchy and the clock trunk](doc/images/wce_top_small.png)

The picture is the top's final layout, drawn by `make picture-small`. The full layout (`doc/images/wce_top.png`), the partition (`doc/images/wce_position.png`), the pin map (`doc/images/wce_top_pins.png`) and the congestion map of the placed top (`doc/images/wce_top_congestion.png`) are beside it. The specification is in `doc/` (start with `doc/specification.rst`, then `doc/interface.rst`), the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst`, and the record of the runs in `runs/`.

## Targets and results

Every figure is from run 11, one `make signoff` from a clean checkout of commit 8168cc3 (the record "Whole sign-off from a clean checkout" in `runs/`), unless the row names another run. Runs 13, 14 and 15, the same from clean checkouts of commits ac03116, 1254f34 and d631e5f, rebuilt the same layout databases to the byte and recorded the same sign-off figures. Run 13 added fill to the GDS (record "Fill, whole sign-off and release runs"), and run 14 keeps the fill clear of the clock wires and times the layouts with the fill in the extraction (record "Fill in the extraction, and fill kept clear of the clock wires"). Slack is the worst over both modes and the slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | result |
|---|---|---|---|
| sign-off command, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |
| sign-off command, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| clk_smp, clk_half, clk_qtr, hclk, test_clk | 140, 70, 35, 50, 25 MHz | setup +0.581 ns (partition), +1.873 ns (top); hold +0.097, +0.128 ns | met |
| flat timing across both levels | no negative slack | worst setup +0.495 ns (func, slow), worst hold +0.042 ns (ports on the view, shift, fast) | met |
| flat timing and clock tree with the GDS's fill as grounded metal in the extraction | no negative slack; skew 0.6 ns, insertion delay 5.1 ns | worst setup +0.385 ns, worst hold +0.049 ns, skew 0.52 ns, insertion delay 3.71 ns (run 14) | met |
| trigger latency | at most 7 clk_smp cycles | 6, asserted in every bench run | met |
| west and east port budgets | 3.2 / 2.9 ns; 9 / 8 ns | met in the top's timing, and the clocks check holds the port registers to their window | met |
| insertion delay, every clock | at most 5.1 ns | 3.60 ns (clk_smp and clk_half, slow corner) | met |
| skew within a domain, every sink of both levels | 0.6 ns (plan 0.45) | 0.47 ns (clk_smp and test_clk, slow corner), joined pairs 0.35 ns | met |
| divided clocks against clk_smp at crossing registers | 0.6 ns | 0.40 ns | met |
| partition outline | at most 1,260,000 um2, 53% utilization | 1,603.2 x 778.68 um, 1,248,400 um2, cells and memories 52.0% of the core | met |
| top outline and aspect | at most 8,600,000 um2, about 1.3:1 | 2,573.28 x 3,315.06 um, 8,530,600 um2, 1.29:1 | met |
| channels between partitions | at most 40 um | 37.8 um, 216-row pitch | met |
| global routing of the top before detailed routing | no overflow | 0, and no detailed-routing violation | met |
| static IR drop | 2.5%, shared 1.5% partition and 1.0% top | 0.043% and 0.107%, fed over every supply pin | met |
| sustained throughput | at most 128 / `FIT_LANES` clk_qtr cycles a segment, `FIT_LANES` = 1 | 128.00 (least-squares over 56 records) | met |
| cells | 16,000 a partition, 16,000 top, corrected in run 1 | 19,274 and 34,923 synthesized (within the limits files' bar of 48,000) | plan corrected |
| DRC and LVS | no marker, no waiver | none at either level with the kit's main rules | met |
| equivalence of the routed netlists to the RTL | proved | proved at both levels by the equivalence checker, `scan_en` at 0 (run 14) | met |
| the kit's density rules on the top's GDS, partitions included | 35% on Activ and Metal1 to Metal5, 25% on TopMetal1 and TopMetal2, every window | Activ 37.6%, Metal1 to Metal5 47.1 / 45.6 / 46.4 / 44.1 / 42.6%, TopMetal1 30.0%, TopMetal2 31.8%, no window under its minimum; judged by the sign-off command's drc at the top (run 14) | met |
| the kit's full DRC deck, extra and density rules, on the top's GDS | no marker | 1,024 markers, all `metal1_pin_Offgrid` inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout; none on the design's shapes or fill (run 14) | met on the design; kit memory listed |

## What is closed and what is open

Both levels give SIGNOFF PASS in one `make signoff` from a clean checkout, and every project check passes on those layouts: `make flat-timing` in all four cases, `make clock-report` (skew over every sink, insertion delay and crossing pairs in both modes at the slow and fast corners), both again with the fill in the extraction (`make flat-timing-fill`), the equivalence of both routed netlists to the RTL (`make equivalence-final`), `make check-floorplan` at both levels, `make divider-sim`, `make reset-xcheck`, `make reset-powerup` and `make scan-shift` at both levels. `signoff/pending` holds no row. The design was signed off at commit 8168cc3, again with fill at commit ac03116 (release 1.0), again with the fill kept clear of the clock wires at commit 1254f34 (run 14), and with the power-up reset check added at commit d631e5f (run 15, release 1.1). Each project check was seen to fail on the bad inputs in `tests/scripts/`.

Closed since the first layouts that passed the sign-off command (runs 6 to 8), each at its cause (the design review's closure rows C1 to C7, and the record "Closure of views, trees and floorplan"): the flat hold miss in shift (missing check arcs in the partition's views), the port setup miss on the view (the flow lacked the functional budgets of the scan ports), the clk_smp skew at the chain end registers, the channel width, the top's global-routing overflow, the via resistance of the flow's extraction, and the `test_clk` trunk's balance against the hclk tree. `FIT_LANES` is 1, the lane count nearest the planned size.

Closed in run 14: fill that came up to the clock wires, extracted as grounded metal, raised test_clk's skew in shift to 0.75 ns; the fill now keeps 1.0 um from clock wires on their own layer and the layers above and below, and the skew with the fill is 0.52 ns. The sign-off command's equivalence check rests 219 compare points of the partition and 333 of the top on random runs; the equivalence checker now proves both routed netlists equal to the RTL in full, with `scan_en` at 0. The flow's timing of the top's port paths reads up to 0.381 ns worse than the sign-off command's (table "Flow timing against the sign-off command" in `runs/`); this is now traced to its end. For an output's hold requirement the flow's timer takes the late clock arrival at the budget's reference register and the sign-off command's timer the early one (the reverse for setup), and the 5% derates on about 3.1 ns of tree make 0.3 ns of difference. Every port path meets the stricter reading.

Closed in run 15: the power-up reset was not simulated with a clear that acts on the reset's level. `make reset-powerup` now starts the routed netlists, whose kit cell models clear while the reset is low, from 24 random start states with both resets low from time 0, and every start leaves reset with STATUS ready and no record or trigger before anything is armed. The same check fails on the RTL, which clears only on the reset's falling edge, in one of four starts, and on the routed netlists when the resets are never asserted.

Open and weak:

- The kit's full deck, run outside the sign-off command on the top's filled GDS (record "Fill in the extraction, and fill kept clear of the clock wires"), gives 1,024 `metal1_pin_Offgrid` markers, all inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout, whose Metal1 pin shapes lie off the 5 nm grid. The project does not change a kit layout, and no marker lies on the design's own shapes or fill. The sign-off command treats the kit's memories as black boxes and does not see them.
- Fill is drawn in the GDS only. The sign-off command's timing and the delivered SPEF are extracted from the databases, which hold no fill. Only the project's `make flat-timing-fill` counts it, as grounded metal, which bounds the effect of the floating fill from above.
- The partition's own sign-off does not judge density: the partition has no TopMetal2, which the top draws over it, so it is judged on the top's GDS with the partitions' fill merged in (`[decks] density = false` at the partition, with that reason).
- Mutant survivors: at the partition, the lost reset on `u_selector.seg_last`, which differs only while `seg_valid` is low and shows at no port of the top, whose bench is the partition's bench. At the top, lost resets on `trig`, the ring's oldest address and the lead line, each overwritten before it is read, and `fifo_write` stuck at 1 in the formatter's ready logic, which is equivalent since the word count reaches 7 only while a record is written.
- The row of "Where requests meet" in which a re-arm waits for a pending ring read cannot be reached from the ports. The interface specification gives the argument, and the selector's branch is excluded from coverage with it. Five branch points in the fit that its arithmetic or the single lane cannot reach stay uncovered, with no exclusion.
- The testbench asserts both resets after 300 ns of running clocks, because the simulator applies an asynchronous clear only on a falling edge, and reset synchronizers that start low from a random state would otherwise never fall. From random starts the design is then cleared in every run (480 of 480 starts, 40 seeds of each of the twelve runs, on the bench just before its throughput figure became a least-squares slope; the reset sequence is the same). The testbench itself never starts with a reset low; the power-up case is covered at gate level only, by `make reset-powerup` (see below), which checks the reset outcome and not the bench's traffic.
- The fast corner combines -40 C cells with the kit's -55 C memory views.

## Release

Release 1.1 is commit d631e5f. From a clean checkout of it, one `make signoff` gave SIGNOFF PASS at both levels with every project check passing, the flat timing with the fill, the equivalence of both routed netlists and the power-up reset check included, and `signoff run --release` then passed at both levels with nothing open (run 15, record "Power-up reset from random start states"). The kit's density rules pass on the top's GDS, and the kit's full deck (run 14, on the same GDS to the byte) finds nothing on the design's shapes or fill. Its only markers are the kit memory's off-grid pins listed above. The layout databases, views and netlists are those of run 11 (commit 8168cc3) to the byte, so the targets table's figures are the release's. Only the GDS changed, whose fill now keeps clear of the clock wires. The commits after d631e5f change only documents, records and the clock-arrival tables' commit line.

Release 1.0 (commit ac03116, run 13) had the same databases and fill up to 0.5 um from every wire, which with the fill counted as grounded metal gave test_clk 0.75 ns of skew in shift.

RTL freeze is declared at commit 6e0c422. The only RTL change since is `FIT_LANES` = 1 (commit e5ad090), which the specification's rule for the lane count gives.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (bench, coverage, mutants) at both levels, takes the partition through global placement with its placed-design checks, the floorplan and scan check and the equivalence check, and runs the early constraint checks of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the whole sign-off of each level with `--record`, the project's own checks, the clock-arrival tables and the hand-off views, and fails if any step failed. `make handoff` writes the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty and SPEF at three corners, netlists with and without supply pins, standalone SDC per mode, and a checksummed `MANIFEST`). Each stage of the flow (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`, with `LEVEL=wce_position` or `LEVEL=wce_top`) is redone only when the content of its inputs changes; `finish` also merges the GDS and draws its metal and Activ fill. The release runs are `signoff run signoff/wce_position.toml --release` and `signoff run signoff/wce_top.toml --release`, each with its own `--out`, after `make signoff`. `make flat-timing-fill` repeats the flat timing and the clock report with each level's fill from its GDS in the extraction, and `make equivalence-final` proves both routed netlists equal to the RTL; `make signoff` runs both. `make timing-agreement`, `make picture-small`, `make pin-picture`, `make congestion-picture` and `make divider-waves` make the comparison table and the pictures in `runs/` and `doc/images/`.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, ImageMagick, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The congestion picture also needs Debian's `xvfb`. Everything that names those four tools is kept in `tools/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for memories, clock gates, clock muxes and synchronizers |
| `model/` | bit-exact Python reference model |
| `tb/` | the self-checking top-level testbench |
| `tests/` | vectors generated by `tests/cases/generate.py`, the fit's unit bench, bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages, the ECO stage and level scripts; tool-specific files |
| `signoff/`, `designs/` | sign-off configurations, limits and design files |
| `scripts/` | the project's own checks, the hand-off writers and the picture generators |
| `doc/`, `runs/` | specification, interface, integration notes, design review, clock-arrival tables; run table and records |
