# Bosten-WCE

Bosten-WCE is the switching-transient capture and characterization engine of a gate-driver evaluation instrument, in IHP SG13G2. Four identical partitions (`wce_position`) each take the gate voltage, drain voltage and drain current of one device under test as 16-bit samples at 140 MS/s, correct offset and gain, trigger on a switching edge, keep a 256-sample window of each channel in SRAM, and measure overshoot, 10/90% edge times and switching energy. The top (`wce_top`) fits a second-order linear predictor to 128 samples of the ringing after each edge and returns 8-word records on a 32-bit stream on the host clock, with an AHB-Lite slave for configuration. The design has 17 SRAMs and is signed off at 140 MHz in a functional and a scan shift mode. Release 1.2 holds each trigger output high for two clk_smp cycles and gives the layout revision in the ID register, made as a functional ECO on the routed top of release 1.1.

![wce_top after routing: partitions, memories, the top's logic by hierarchy and the clock trunk](doc/images/wce_top_small.png)

The picture is the top's final layout of release 1.2, drawn by `make picture-small`. The full layout (`doc/images/wce_top.png`), the partition (`doc/images/wce_position.png`), the pin map (`doc/images/wce_top_pins.png`) and the congestion map of the placed top (`doc/images/wce_top_congestion.png`) are beside it. The specification is in `doc/` (start with `doc/specification.rst`, then `doc/interface.rst`), the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst`, and the record of the runs in `runs/`.

## Targets and results

Release 1.2 is commit 64e5f9d. Every figure is from run 17, one `make signoff` from a clean checkout of that commit (the record "Release 1.2 from a clean checkout" in `runs/`), unless the row names another run. Run 18 repeated that run from a clean checkout on a new machine with the same databases, GDS files and figures, and then passed the release runs at both levels (the record "Release 1.2 runs"). The partition's layout, and the top's up to the ECO, are those of run 11 (commit 8168cc3) to the byte, and runs 13 to 15 rebuilt them with the same sign-off figures; run 16 is the ECO's own record ("Functional ECO of the top for release 1.2"). Slack is the worst over both modes and the slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | result |
|---|---|---|---|
| sign-off command, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |
| sign-off command, top of release 1.2 (`signoff/wce_top_eco.toml`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, the frozen check against the top of release 1.1 included | met |
| clk_smp, clk_half, clk_qtr, hclk, test_clk | 140, 70, 35, 50, 25 MHz | setup +0.581 ns (partition), +1.870 ns (top); hold +0.097, +0.128 ns | met |
| flat timing across both levels | no negative slack | worst setup +0.495 ns (func, slow), worst hold +0.043 ns (ports on the view, shift, fast) | met |
| flat timing and clock tree with the GDS's fill as grounded metal in the extraction | no negative slack; skew 0.6 ns, insertion delay 5.1 ns | worst setup +0.385 ns, worst hold +0.049 ns, skew 0.52 ns, insertion delay 3.71 ns | met |
| trigger latency and pulse | at most 7 clk_smp cycles; high for two cycles (release 1.2) | 6 to the rise, exactly two cycles high, asserted in every bench run | met |
| ID | 0x5743_4502, layout revision in bits 7:0 | 0x5743_4502, asserted in the bench | met |
| west and east port budgets | 3.2 / 2.9 ns; 9 / 8 ns | met in the top's timing, and the clocks check holds the port registers to their window | met |
| insertion delay, every clock | at most 5.1 ns | 3.60 ns (clk_smp and clk_half, slow corner) | met |
| skew within a domain, every sink of both levels | 0.6 ns (plan 0.45) | 0.47 ns (clk_smp and test_clk, slow corner), joined pairs 0.35 ns | met |
| divided clocks against clk_smp at crossing registers | 0.6 ns | 0.40 ns | met |
| partition outline | at most 1,260,000 um2, 53% utilization | 1,603.2 x 778.68 um, 1,248,400 um2, cells and memories 52.0% of the core | met |
| top outline and aspect | at most 8,600,000 um2, about 1.3:1 | 2,573.28 x 3,315.06 um, 8,530,600 um2, 1.29:1 | met |
| channels between partitions | at most 40 um | 37.8 um, 216-row pitch | met |
| global routing of the top before detailed routing | no overflow | 0, and no detailed-routing violation, before and after the ECO | met |
| static IR drop | 2.5%, shared 1.5% partition and 1.0% top | 0.043% and 0.107%, fed over every supply pin | met |
| sustained throughput | at most 128 / `FIT_LANES` clk_qtr cycles a segment, `FIT_LANES` = 1 | 128.00 (least-squares over 56 records) | met |
| cells | 16,000 a partition, 16,000 top, corrected in run 1 | 19,274 and 34,935 synthesized (within the limits files' bar of 48,000) | plan corrected |
| ECO on the routed top | nothing that the change does not touch moves | 26 cells added (4 registers, 6 gates, 8 branch buffers, 8 antenna cells), 48 fill cells removed under them; moved, resized and removed cells of release 1.1: 0; TopMetal1 and TopMetal2 unchanged | met |
| DRC and LVS | no marker, no waiver | none at either level with the kit's main rules | met |
| antennas of the nets across the partitions' edges | no marker | none with the kit's antenna deck, diodes counted per layer, on the top's GDS with the partitions merged (`make antenna-strict`, run 20) | met |
| equivalence of the routed netlists to the RTL | proved | both proved by the equivalence checker, `scan_en` at 0, the top's against the changed RTL; against the RTL of release 1.1 the top's netlist differs at `trig` and `hrdata` alone | met |
| the kit's density rules on the top's GDS, partitions included | 35% on Activ and Metal1 to Metal5, 25% on TopMetal1 and TopMetal2, every window | met, judged by the sign-off command's drc at the top | met |
| the kit's full DRC deck, extra and density rules, on the top's GDS | no marker | 1,024 markers, all `metal1_pin_Offgrid` inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout; none on the design's shapes or fill (release 1.1 GDS, run 14; release 1.2 GDS, see the record of run 17) | met on the design; kit memory listed |

## What is closed and what is open

Both levels give SIGNOFF PASS in one `make signoff` from a clean checkout of commit 64e5f9d (runs 17 and 18), the partition with `signoff/wce_position.toml` and the top of release 1.2 with `signoff/wce_top_eco.toml`, and `signoff run --release` passes at both levels on the layouts of run 18. Every project check passes on those layouts: `make flat-timing` in all four cases, `make clock-report` (skew over every sink, insertion delay and crossing pairs in both modes at the slow and fast corners), both again with the fill in the extraction (`make flat-timing-fill`), the equivalence of both routed netlists to their RTL (`make equivalence-final`), the comparison of the ECO's netlist with the RTL of release 1.1 (`make equivalence-eco-release`), the moved-instance check and GDS difference of the ECO (`make eco-check`), the kit's antenna deck with diodes counted per layer on the top's GDS (`make antenna-strict`, run 20 on the GDS of run 18), `make check-floorplan` at both levels, `make divider-sim`, `make reset-xcheck`, `make reset-powerup` and `make scan-shift` at both levels. `signoff/pending` holds no row. Each project check was seen to fail on the bad inputs in `tests/scripts/`.

Closed in release 1.2 (runs 16 and 17): `trig[P]` is high for two clk_smp cycles and ID reads 0x5743_4502. The change is a patch in `eco/` and a scripted stage on the routed database of release 1.1: the router's own netlist update takes the change from the synthesized changed RTL, which carries the release's scan structure, and adds four registers and six gates. The new registers join the clock, reset and scan-enable branches of the register beside them, or new branch buffers where those branches are full, and go on chains 8 and 9 right after it. Only the nets whose pins changed are routed again, and the fill is drawn again around them. No cell of release 1.1 moved, changed size or was removed, apart from 48 fill cells under the new cells, and TopMetal1 and TopMetal2 are unchanged. The sign-off command's frozen check holds the top of release 1.2 to that of release 1.1, and the partition is that of release 1.1 to the byte. The clean run now writes the clock-arrival tables into `build/`, so that it leaves the working tree clean and its hand-off manifest names the commit alone.

Closed before (runs 6 to 15, records in `runs/`): the flat hold miss in shift, the port setup miss on the view, the clk_smp skew at the chain end registers, the channel width, the top's global-routing overflow, the via resistance of the flow's extraction, the `test_clk` trunk's balance against the hclk tree, the fill kept clear of the clock wires (run 14), the proof of both routed netlists equal to the RTL (run 14), the trace of the flow's port-path offset against the sign-off command's timer, and the power-up reset from random start states (run 15).

Open and weak:

- The kit's full deck, run outside the sign-off command on the top's filled GDS, gives 1,024 `metal1_pin_Offgrid` markers, all inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout, whose Metal1 pin shapes lie off the 5 nm grid. The project does not change a kit layout, and no marker lies on the design's own shapes or fill. The sign-off command treats the kit's memories as black boxes and does not see them.
- Fill is drawn in the GDS only. The sign-off command's timing and the delivered SPEF are extracted from the databases, which hold no fill. Only the project's `make flat-timing-fill` counts it, as grounded metal, which bounds the effect of the floating fill from above.
- The partition's own sign-off does not judge density: the partition has no TopMetal2, which the top draws over it, so it is judged on the top's GDS with the partitions' fill merged in (`[decks] density = false` at the partition, with that reason).
- Mutant survivors, the same four at the top of release 1.2 as in release 1.1: at the partition, the lost reset on `u_selector.seg_last`, which differs only while `seg_valid` is low and shows at no port of the top; at the top, lost resets on the partition's `trig`, the ring's oldest address and the lead line, each overwritten before it is read, and `fifo_write` stuck at 1 in the formatter's ready logic, which is equivalent since the word count reaches 7 only while a record is written. The sign-off command's draw put no mutant in the logic that release 1.2 changed. Hand-made mutants of it were run in the simulator outside the sign-off command and were all caught, a lost reset on the new register only by the reset sweep that the bench gained for it.
- The top-level testbench never sees two triggers of one position close enough for their pulses to merge. The interface specification argues from the capture states that two accepted triggers of one position lie at least 416 clk_smp cycles apart; the closest pair in the bench's runs lies 793 cycles apart. The outcomes that it states for closer triggers are simulated only on the output register alone, by the unit testbench `make trig-pulse` (run 19, decisions 1 to 5 cycles apart and at random).
- The equivalence checker proves the first difference of the ECO's netlist from the RTL of release 1.1 at `trig`, and with `trig` taken off, at `hrdata`; with both taken off it proves the rest equal. Its diagnosis after the first difference pairs registers by behaviour and names other points too, and is not a proof.
- Six of the eight branch buffers that give the new registers their reset and scan enable hang on the roots of those trees, since no lower net of the registers' branches had room under the fanout limit. Their wires run from the trees' roots in the east region to the west strip; sign-off timing passes with them.
- The row of "Where requests meet" in which a re-arm waits for a pending ring read cannot be reached from the ports. The interface specification gives the argument, and the selector's branch is excluded from coverage with it. Five branch points in the fit that its arithmetic or the single lane cannot reach stay uncovered, with no exclusion.
- The testbench asserts both resets after 300 ns of running clocks, because the simulator applies an asynchronous clear only on a falling edge. The testbench itself never starts with a reset low; the power-up case is covered at gate level only, by `make reset-powerup`, which checks the reset outcome and not the bench's traffic.
- The fast corner combines -40 C cells with the kit's -55 C memory views.

## Release

Release 1.2 is commit 64e5f9d (runs 17 and 18). From a clean checkout of it, one `make signoff` gives SIGNOFF PASS at both levels with every project check passing, leaves the working tree clean, and writes a hand-off manifest that names that commit alone. `signoff run signoff/wce_position.toml --release` and `signoff run signoff/wce_top_eco.toml --release` then pass with 30 and 32 checks. The commits after 64e5f9d change only documents, records, pictures and the run table, and add the unit testbench of the `trig` output register (run 19) and the antenna check across the partitions' edges (run 20), which leave the design, the sign-off configurations and the layouts unchanged. A clean `make signoff` of commit d4ca1de, which runs both, rebuilt the layouts of release 1.2 to the byte and passed every step (run 21).

Release 1.1 is commit d631e5f (run 15), and release 1.0 commit ac03116 (run 13). Release 1.1's layouts still rebuild from every later commit, since the ECO leaves the released RTL and scripts as they are: `make LEVEL=wce_position finish views` and `make LEVEL=wce_top finish` give its databases to the byte (wce_top 2f7f32ed5e3d2d47, wce_position 2add4f96b013eb3f), and `signoff run signoff/wce_top.toml` signs its top off. A checkout of commit d631e5f with `make signoff` repeats release 1.1 as it was released.

RTL freeze is declared at commit 6e0c422. Since then the released RTL changed only in `FIT_LANES` = 1 (commit e5ad090), which the specification's rule for the lane count gives; the change of release 1.2 is the patch `eco/rtl.patch`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (bench, coverage, mutants) at both levels and on the ECO's patched sources, the unit testbench of the changed `trig` output register (`make trig-pulse`), takes the partition through global placement with its placed-design checks, the floorplan and scan check and the equivalence check, and runs the early constraint checks of both levels.

`make signoff` rebuilds both levels of release 1.1 from a clean checkout to GDS and views, then the ECO of release 1.2, runs the whole sign-off of the partition and of the ECO's top with `--record`, the project's own checks on those layouts (`make antenna-strict` included), the clock-arrival tables (into `build/clock_arrival`; `make clock-arrival-tables CLOCK_TABLES=doc/clock_arrival` copies them to the tracked tables) and the hand-off views, and fails if any step failed.

The base and the ECO are built in two steps. `make LEVEL=wce_position finish views` and `make LEVEL=wce_top finish` build release 1.1 into `build/wce_position` and `build/wce_top`. `make functional-eco` then applies `eco/rtl.patch` and `eco/bench.patch` to a copy of `rtl/` and `tb/` in `build/eco_sources`, synthesizes the changed RTL, writes the target netlist with the release's scan structure, has the routed database of `build/wce_top` take it on (`flow/functional_eco.tcl`), and finishes it into `build/wce_top_eco` (DEF, netlist, SPEF, GDS with its fill). `make eco-check` lists the moved instances and the GDS difference, and `make equivalence-eco` and `make equivalence-eco-release` compare the ECO's netlist with the changed RTL and with the RTL of release 1.1. `make handoff HANDOFF_FROM_wce_top=build/wce_top_eco`, as `make signoff` runs it, writes the hand-off views of the partition and of the top of release 1.2 into `build/handoff/` (GDS, LEF, Liberty and SPEF at three corners, netlists with and without supply pins, standalone SDC per mode, and a checksummed `MANIFEST`). Each stage of the flow (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`, with `LEVEL=wce_position` or `LEVEL=wce_top`) is redone only when the content of its inputs changes; `finish` also merges the GDS and draws its metal and Activ fill. The release runs are `signoff run signoff/wce_position.toml --release` and `signoff run signoff/wce_top_eco.toml --release`, each with its own `--out`, after `make signoff`. `make flat-timing-fill` repeats the flat timing and the clock report with each level's fill from its GDS in the extraction, and `make equivalence-final` proves both routed netlists equal to the RTL (`EQUIVALENCE_TOP=eco` for the ECO's top against the changed RTL); `make signoff` runs both on the layouts of release 1.2. `make timing-agreement`, `make picture-small`, `make pin-picture`, `make congestion-picture` and `make divider-waves` make the comparison table and the pictures in `runs/` and `doc/images/`.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, ImageMagick, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The congestion picture also needs Debian's `xvfb`. Everything that names those four tools is kept in `tools/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for memories, clock gates, clock muxes and synchronizers |
| `model/` | bit-exact Python reference model |
| `tb/` | the self-checking top-level testbench |
| `tests/` | vectors generated by `tests/cases/generate.py`, the unit benches of the fit and of the `trig` output register of release 1.2, bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `eco/` | the RTL and testbench patches of release 1.2 |
| `flow/`, `tools/` | layout stages, the ECO stages and level scripts; tool-specific files |
| `signoff/`, `designs/` | sign-off configurations, limits and design files |
| `scripts/` | the project's own checks, the hand-off writers and the picture generators |
| `doc/`, `runs/` | specification, interface, integration notes, design review, clock-arrival tables; run table and records |
