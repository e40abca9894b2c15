# Bosten-WCE

Bosten-WCE is the switching-transient capture and characterization engine of a gate-driver evaluation instrument, in IHP SG13G2. Four identical partitions (`wce_position`) each take the gate voltage, drain voltage and drain current of one device under test as 16-bit samples, correct offset and gain, trigger on a switching edge, keep a 256-sample window of each channel in SRAM, and measure overshoot, 10/90% edge times and switching energy. The top (`wce_top`) fits a second-order linear predictor to 128 samples of the ringing after each edge and returns 8-word records on a 32-bit stream on the host clock, with an AHB-Lite slave for configuration. The design has 17 SRAMs and two signed-off modes, functional and scan shift.

This is release 2.0, the 160 MS/s grade: clk_smp at 160 MHz, clk_half at 80 MHz and clk_qtr at 40 MHz, with hclk at 50 MHz and test_clk at 25 MHz as before. It is a drop-in for release 1.2 (140 MS/s), with the same function at every port, the same ports, partitions, memories and scan structure, the same die and pin positions, and the same partition outline. ID reads 0x5743_4503, so that host software can tell the grades apart.

![wce_top after routing: partitions, memories, the top's logic by hierarchy and the clock trunk](doc/images/wce_top_small.png)

The picture is the top's final layout, drawn by `make picture-small`. The full layout (`doc/images/wce_top.png`), the partition (`doc/images/wce_position.png`) and the pin map (`doc/images/wce_top_pins.png`) are beside it. The specification is in `doc/` (start with `doc/specification.rst`, then `doc/interface.rst`), the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst`, and the record of the runs in `runs/`.

## Targets and results

Every figure is from run 25, one `make signoff` from a clean checkout of commit 161c2be (the record "Release 2.0 signed off" in `runs/`). Slack is the worst over both modes and the slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | result |
|---|---|---|---|
| sign-off command, partition (`signoff/wce_position_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |
| sign-off command, top (`signoff/wce_top_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| clk_smp, clk_half, clk_qtr, hclk, test_clk | 160, 80, 40, 50, 25 MHz | setup +0.330 ns (partition), +1.244 ns (top); hold +0.096, +0.047 ns | met |
| flat timing across both levels | no negative slack | worst setup +0.247 ns (func, slow), worst hold +0.054 ns (ports on the view, shift, fast); with the GDS's fill +0.184 and +0.062 ns | met |
| trigger latency and pulse | at most 7 clk_smp cycles; high for two cycles | 6 to the rise, exactly two cycles high, asserted in every bench run | met |
| ID | 0x5743_4503, layout revision in bits 7:0 | 0x5743_4503, asserted in the bench | met |
| west and east port budgets | 3.2 / 2.9 ns; 9 / 8 ns | met in the top's timing, and the clocks check holds the port registers to their window | met |
| insertion delay, every clock | at most 5.1 ns (plan 4.5 ns, hclk 3.5 ns) | 3.57 ns (clk_half, func, slow), 3.45 ns (test_clk in shift, slow), 2.03 ns (hclk, func, slow) | met |
| skew within a domain, every sink of both levels | 0.6 ns (plan 0.45) | 0.47 ns (test_clk in shift, slow), 0.45 ns (clk_half, func, slow); with the fill 0.49 and 0.49 ns | met |
| divided clocks against clk_smp at crossing registers | 0.6 ns (plan 0.45) | 0.54 ns (clk_half against clk_smp in `u_position0`, func, slow), 0.53 ns with the fill | met, over the plan's target |
| partition outline | at most 1,260,000 um2, 53% utilization, outline of release 1.2 | 1,603.2 x 778.68 um, 1,248,380 um2, cells and memories 52.2% of the core | met |
| top outline, aspect and pins | at most 8,600,000 um2, about 1.3:1, die and pins of release 1.2 | 2,573.28 x 3,315.06 um, 8,530,578 um2, 1.29:1; 352 pins, held to the table of release 1.2 by `make check-pins` | met |
| channels between partitions | at most 40 um | 37.8 um, 216-row pitch | met |
| global routing before detailed routing | no overflow | 0 at both levels, and no detailed-routing violation | met |
| static IR drop | 2.5%, shared 1.5% partition and 1.0% top | 0.047% and 0.121% | met |
| sustained throughput | at most 128 / `FIT_LANES` clk_qtr cycles a segment, `FIT_LANES` = 1 | 128.00 (least-squares over the workload's records) | met |
| cells | 16,000 a partition, 16,000 top, corrected in run 1 | 19,376 and 34,970 synthesized (within the limits files' bar of 48,000) | plan corrected |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.6% and 99.5%, branches 99.6% and 99.0%; the same survivors as release 1.2 | met |
| DRC and LVS | no marker, no waiver | none at either level with the kit's main rules; the kit's full deck marks only off-grid pin shapes inside one kit memory | met on the design's shapes |
| antennas across the partitions' edges | no marker | none with the kit's antenna deck, diodes counted per layer, on the top's GDS with the partitions merged (`make antenna-strict`) | met |
| equivalence of the routed netlists to the RTL | proved | both proved by the equivalence checker, `scan_en` at 0 | met |

## What is closed and what is open

Release 2.0 is signed off. One `make signoff` from a clean checkout of commit 161c2be (run 25) gave SIGNOFF PASS at both levels, the partition with `signoff/wce_position_160.toml` and the top with `signoff/wce_top_160.toml`, and every project check of the run passed: `make flat-timing` in all four cases, `make clock-report` (skew over every sink, insertion delay and crossing pairs in both modes at the slow and fast corners), `make flat-timing-fill` (the same with the GDS's fill in the extraction as grounded metal), the equivalence of both routed netlists to their RTL (`make equivalence-final`), the kit's antenna deck with diodes counted per layer on the top's GDS (`make antenna-strict`), `make check-floorplan` at both levels, `make divider-sim`, `make reset-xcheck`, `make reset-powerup`, `make trig-pulse`, `make scan-shift` at both levels, the clock-arrival tables, the hand-off views and the pin check (`make check-pins`). `signoff run --release` then passed at both levels on the same layouts. `signoff/pending` is empty.

Closed in release 2.0 (records "Speed grade of 160 MS/s", "Release 2.0 from a clean checkout", "hclk root at the east edge" and "Release 2.0 signed off" in `runs/`): the sources carry release 1.2's two-cycle `trig` pulse, which release 1.2 made as a functional ECO, and the new ID; the bench has been held fixed since commit 9516c37. The constraints take the new periods with 3% setup uncertainty on each acquisition clock, the scan ports' functional budgets of 2.5 ns, and hclk crossing bounds derived again within one clk_smp or clk_half period. Both levels close with the RTL of release 1.2, and no datapath was restructured, so the mutant draw is that of release 1.2. The partition keeps the outline of release 1.2 at a fixed core width, and the top places its pins from a table written from release 1.2's final DEF. The hclk root mux now sits beside the hclk pin at the east edge. In release 1.2 and in run 23 it sat at the west edge, and hclk crossed the die twice. hclk insertion fell from 3.71 to 2.03 ns, and `test_clk` skew in shift from 0.59 to 0.47 ns (0.600 to 0.49 ns with the fill).

The kit's full DRC deck, extra and density rules included, ran on the top's GDS of run 25 (`make kit-drc`). Its only markers are 1,024 `metal1_pin_Offgrid` shapes inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout, as on release 1.2's GDS. The sign-off command runs the main and density rules and treats the kit's memories as black boxes. `make timing-agreement` and every bad input of the project's checks were run on these layouts as well.

Open and weak:

- clk_half arrives up to 0.54 ns after clk_smp at the crossing registers of `u_position0` (func, slow), within the 0.6 ns limit but over the plan's 0.45 ns. In run 23 the same pair was 0.30 ns apart. When hclk left the west edge, the clk_smp tree came out 0.37 ns faster and clk_half only 0.14 ns faster (the clock report's means over every pin, slow corner). Flat timing holds the partitions' crossing paths (worst hold between registers +0.114 ns at the fast corner).
- The kit's full deck marks 1,024 off-grid Metal1 pin shapes (`metal1_pin_Offgrid`) inside the kit's own `RM_IHPSG13_1P_512x64_c2_bm_bist` layout, which the project does not change. The sign-off command treats the kit's memories as black boxes and leaves the extra rules out at this size.
- Fill is drawn in the GDS only. The sign-off command's timing and the delivered SPEF are extracted from the databases, which hold no fill. Only the project's `make flat-timing-fill` counts it, as grounded metal.
- The partition's own sign-off does not judge density: the partition has no TopMetal2, which the top draws over it, so it is judged on the top's GDS with the partitions' fill merged in (`[decks] density = false` at the partition, with that reason).
- Mutant survivors, the same as in release 1.2: at the partition, the lost reset on `u_selector.seg_last`, which differs only while `seg_valid` is low and shows at no port of the top; at the top, lost resets on the partition's `trig`, the ring's oldest address and the lead line, each overwritten before it is read, and `fifo_write` stuck at 1 in the formatter's ready logic, which is equivalent since the word count reaches 7 only while a record is written.
- The power-up reset check runs 22 random start states and 5 directed ones. Two recreate the start values behind the RTL's FIFO failure (the host reset low without an edge, the FIFO's write-side reset synchronizer released, the divider stopped, a stale write pointer). Three leave the clk_half or the clk_qtr reset synchronizer released while the acquisition reset is low from time 0 with no falling edge and the divider is stopped, and read STATUS during a 64-cycle acquisition reset. With the default 8-cycle reset the RTL clears those synchronizers at the first clk_half or clk_qtr edge after the release, before any port shows them, and the two such states that were tried at that length passed on the RTL. All 27 runs passed on the routed netlists of release 2.0 (the layouts of run 25), and the bad input failed on each of the 5 directed states on the RTL. The clk_qtr registers behind the synchronizer (the fit, the formatter, the segment writers' clk_qtr side) show at no port before the FIFO's write side leaves reset, and the clk_half registers other than the positions' status are not observed, so their start values are reached only by the random states. On the netlists the directed values are forced on the flops' outputs until their reset or first clock edge, which rests on the net name of the kit's cell models.
- The top-level testbench never sees two triggers of one position close enough for their pulses to merge. The interface specification argues that two accepted triggers of one position lie at least 416 clk_smp cycles apart, and the unit testbench `make trig-pulse` simulates the output register alone at every spacing.
- The row of "Where requests meet" in which a re-arm waits for a pending ring read cannot be reached from the ports. The interface specification gives the argument, and the selector's branch is excluded from coverage with it.
- The testbench asserts both resets after 300 ns of running clocks, because the simulator applies an asynchronous clear only on a falling edge. The power-up case is covered at gate level only, by `make reset-powerup`.
- The fast corner combines -40 C cells with the kit's -55 C memory views.
- The timing agreement of the flow with the sign-off command (`runs/timing_agreement.rst`) differs by up to 0.315 ns on the top's port paths. The cause found on release 1.0's layouts, the two timers' opposite OCV edges at the reference register, was not confirmed again on these layouts.

## Release

Release 2.0 is commit 161c2be (run 25). The commits after it change only documents, records, pictures and the run table, which leave the design, the constraints, the sign-off configurations and the layouts unchanged.

Release 1.2 (140 MS/s) is commit 64e5f9d, release 1.1 commit d631e5f and release 1.0 commit ac03116. The main line carries the 160 MS/s design alone: the configurations, constraints and ECO stages of release 1.2 are not in it. Release 1.2 is rebuilt from a clean checkout of its own commit with `make signoff`, and its layouts rebuild there to the byte (seen again in this release's work, for the pin table's checksum). Its limits stay in `signoff/wce_position.limits.toml` and `signoff/wce_top.limits.toml` unchanged, and its records are under `runs/release_1_2/`. Since the limits of the 160 MS/s grade are held beside them now, the sign-off command's lock check of that old commit lacks their copies and fails; no current sign-off of release 1.2 is claimed.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels, the unit testbench of the `trig` output register (`make trig-pulse`), takes the partition through global placement with its placed-design checks, the floorplan and scan check and the equivalence check, and runs the early constraint checks of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the whole sign-off of the partition and of the top with `--record`, the project's own checks on those layouts (`make antenna-strict` included), the clock-arrival tables (into `build/clock_arrival`; `make clock-arrival-tables CLOCK_TABLES=doc/clock_arrival` copies them to the tracked tables) and the hand-off views, and fails if any step failed.

Each stage of the flow (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`, with `LEVEL=wce_position` or `LEVEL=wce_top`) is redone only when the content of its inputs or settings changes, the thread count included, and counts as done only when its recipe has ended, so a stage stopped after writing its database runs again; `finish` also merges the GDS and draws its metal and Activ fill. The release runs are `signoff run signoff/wce_position_160.toml --release` and `signoff run signoff/wce_top_160.toml --release`, each with its own `--out`, after `make signoff`. `make flat-timing`, `make clock-report`, `make flat-timing-fill` and `make equivalence-final` run the flat checks and the equivalence of both routed netlists, and `make picture-small`, `make pin-picture`, `make congestion-picture` and `make divider-waves` make the pictures in `doc/images/`. `make kit-drc` runs the kit's full DRC deck on the top's GDS, and `make timing-agreement` compares the flow's timing with the sign-off command's. `make check-bad-inputs` runs the project's checks on their bad inputs in `tests/scripts/`; the flat checks, the antenna deck and the kit's full deck have theirs in `make check-flat-bad-inputs`, `make check-antenna-bad-input` and `make check-kit-drc-bad-input`.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, ImageMagick, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The congestion picture also needs Debian's `xvfb`. Everything that names those four tools is kept in `tools/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for memories, clock gates, clock muxes and synchronizers |
| `model/` | bit-exact Python reference model |
| `tb/` | the self-checking top-level testbench |
| `tests/` | vectors generated by `tests/cases/generate.py`, the unit benches of the fit and of the `trig` output register, bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and level scripts, the top's pin table; tool-specific files |
| `signoff/`, `designs/` | sign-off configurations, limits and design files |
| `scripts/` | the project's own checks, the hand-off writers and the picture generators |
| `doc/`, `runs/` | specification, interface, integration notes, design review, clock-arrival tables; run table and records |
