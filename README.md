# Bosten-WCE

Bosten-WCE is the switching-transient capture and characterization engine of a gate-driver evaluation instrument, in IHP SG13G2. Four identical partitions (`wce_position`) each take the gate voltage, drain voltage and drain current of one device under test as 16-bit samples, correct offset and gain, trigger on a switching edge, keep a 256-sample window of each channel in SRAM, and measure overshoot, 10/90% edge times and switching energy. The top (`wce_top`) fits a second-order linear predictor to 128 samples of the ringing after each edge and returns 8-word records on a 32-bit stream on the host clock, with an AHB-Lite slave for configuration. The design has 17 SRAMs and two signed-off modes, functional and scan shift.

This is release 2.0, the 160 MS/s grade: clk_smp at 160 MHz, clk_half at 80 MHz and clk_qtr at 40 MHz, with hclk at 50 MHz and test_clk at 25 MHz as before. It is a drop-in for release 1.2 (140 MS/s), with the same function at every port, the same ports, partitions, memories and scan structure, the same die and pin positions, and the same partition outline. ID reads 0x5743_4503, so that host software can tell the grades apart.

![wce_top after routing: partitions, memories, the top's logic by hierarchy and the clock trunk](doc/images/wce_top_small.png)

The picture is the top's final layout, drawn by `make picture-small`. The full layout (`doc/images/wce_top.png`), the partition (`doc/images/wce_position.png`) and the pin map (`doc/images/wce_top_pins.png`) are beside it. The specification is in `doc/` (start with `doc/specification.rst`, then `doc/interface.rst`), the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst`, and the record of the runs in `runs/`.

## Targets and results

Every figure is from run 23, one `make signoff` from a clean checkout of commit 636509f (the record "Release 2.0 from a clean checkout" in `runs/`), whose layouts are those of run 22 to the byte (the record "Speed grade of 160 MS/s"). Slack is the worst over both modes and the slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | result |
|---|---|---|---|
| sign-off command, partition (`signoff/wce_position_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |
| sign-off command, top (`signoff/wce_top_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| clk_smp, clk_half, clk_qtr, hclk, test_clk | 160, 80, 40, 50, 25 MHz | setup +0.330 ns (partition), +1.123 ns (top); hold +0.096, +0.044 ns | met |
| flat timing across both levels | no negative slack | worst setup +0.247 ns (func, slow), worst hold +0.055 ns (ports on the view, shift, fast) | met |
| trigger latency and pulse | at most 7 clk_smp cycles; high for two cycles | 6 to the rise, exactly two cycles high, asserted in every bench run | met |
| ID | 0x5743_4503, layout revision in bits 7:0 | 0x5743_4503, asserted in the bench | met |
| west and east port budgets | 3.2 / 2.9 ns; 9 / 8 ns | met in the top's timing, and the clocks check holds the port registers to their window | met |
| insertion delay, every clock | at most 5.1 ns | 3.79 ns (test_clk in shift, slow corner), 3.71 ns (clk_half and hclk in func) | met |
| skew within a domain, every sink of both levels | 0.6 ns (plan 0.45) | 0.59 ns (test_clk in shift, slow corner), 0.38 ns (clk_half, func, slow) | met, test_clk 10 ps from the limit |
| divided clocks against clk_smp at crossing registers | 0.6 ns | 0.30 ns (clk_half against clk_smp, func, slow) | met |
| partition outline | at most 1,260,000 um2, 53% utilization, outline of release 1.2 | 1,603.2 x 778.68 um, 1,248,380 um2, cells and memories 52.2% of the core | met |
| top outline, aspect and pins | at most 8,600,000 um2, about 1.3:1, die and pins of release 1.2 | 2,573.28 x 3,315.06 um, 8,530,578 um2, 1.29:1; 352 pins from the table of release 1.2 | met |
| channels between partitions | at most 40 um | 37.8 um, 216-row pitch | met |
| global routing before detailed routing | no overflow | 0 at both levels, and no detailed-routing violation | met |
| static IR drop | 2.5%, shared 1.5% partition and 1.0% top | 0.047% and 0.101% | met |
| sustained throughput | at most 128 / `FIT_LANES` clk_qtr cycles a segment, `FIT_LANES` = 1 | 128.00 (least-squares over the workload's records) | met |
| cells | 16,000 a partition, 16,000 top, corrected in run 1 | 19,376 and 34,970 synthesized (within the limits files' bar of 48,000) | plan corrected |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.6% and 99.5%, branches 99.6% and 99.0%; the same survivors as release 1.2 | met |
| DRC and LVS | no marker, no waiver | none at either level with the kit's main rules | met |
| antennas across the partitions' edges | no marker | none with the kit's antenna deck, diodes counted per layer, on the top's GDS with the partitions merged (`make antenna-strict`) | met |
| equivalence of the routed netlists to the RTL | proved | both proved by the equivalence checker, `scan_en` at 0 | met |

## What is closed and what is open

Both levels give SIGNOFF PASS in one `make signoff` from a clean checkout of commit 636509f (run 23), the partition with `signoff/wce_position_160.toml` and the top with `signoff/wce_top_160.toml`. Every project check of that run passed but one, which is named below. These passed: `make flat-timing` in all four cases, `make clock-report` (skew over every sink, insertion delay and crossing pairs in both modes at the slow and fast corners), the equivalence of both routed netlists to their RTL (`make equivalence-final`), the kit's antenna deck with diodes counted per layer on the top's GDS (`make antenna-strict`), `make check-floorplan` at both levels, `make divider-sim`, `make reset-xcheck`, `make reset-powerup`, `make trig-pulse`, `make scan-shift` at both levels, the clock-arrival tables and the hand-off views. `signoff run --release` then passed at both levels on the same layouts (30 and 31 checks). The bad inputs of the project's checks (`make check-bad-inputs`) were run on the layouts of run 22, and each failed its check, except that of the timing agreement, which needs `make timing-agreement` and was not run for release 2.0.

**Not signed off.** The one miss, listed in `signoff/pending`, is the clock report with the GDS's fill in the extraction as grounded metal (`make flat-timing-fill`): the skew of `test_clk` over every sink in shift at the slow corner reads 0.600 ns and fails the 0.6 ns limit, while the same report without the fill, as the sign-off command extracts, gives 0.59 ns. The latest sinks are the hclk registers, whose tree came out 3.7 ns deep (3.1 ns in release 1.2). A trial with a `test_clk` trunk of six stages instead of four made the hclk tree 0.3 ns shorter and gave 0.48 ns with the fill, but it has not been through the sign-off command or a clean run, so the committed flow keeps four stages. Until that fix is signed off, release 2.0 is not signed off in full.

Closed in release 2.0 (records "Speed grade of 160 MS/s" and "Release 2.0 from a clean checkout" in `runs/`): the sources carry release 1.2's two-cycle `trig` pulse, which release 1.2 made as a functional ECO, and the new ID; the bench has been held fixed since (commit 9516c37). The constraints take the new periods with 3% setup uncertainty on each acquisition clock, the scan ports' functional budgets of 2.5 ns, and hclk crossing bounds derived again within one clk_smp or clk_half period. Both levels close with the RTL of release 1.2: no datapath was restructured, so the mutant draw is that of release 1.2. The partition keeps the outline of release 1.2 at a fixed core width, and the top places its pins from a table written from release 1.2's final DEF.

Open and weak:

- The kit's full deck, extra rules included, has not been run on the GDS of release 2.0. On release 1.2's GDS it gave 1,024 `metal1_pin_Offgrid` markers, all inside the kit's `RM_IHPSG13_1P_512x64_c2_bm_bist` layout. The sign-off command runs the main rules and the density rules, and treats the kit's memories as black boxes.
- Without the fill, the skew of `test_clk` over every sink in shift at the slow corner is 0.59 ns, within 10 ps of the 0.6 ns limit, and the top's worst hold slack is +0.044 ns (shift, fast), against +0.128 ns in release 1.2. Both pass. The hclk tree's 3.71 ns in func is over the plan's budget of 3.5 ns, though within the 5.1 ns limit.
- The timing agreement of the flow with the sign-off command (`make timing-agreement`, `runs/timing_agreement.rst`) is that of release 1.x and was not redone for release 2.0.
- Fill is drawn in the GDS only. The sign-off command's timing and the delivered SPEF are extracted from the databases, which hold no fill. Only the project's `make flat-timing-fill` counts it, as grounded metal.
- The partition's own sign-off does not judge density: the partition has no TopMetal2, which the top draws over it, so it is judged on the top's GDS with the partitions' fill merged in (`[decks] density = false` at the partition, with that reason).
- Mutant survivors, the same as in release 1.2: at the partition, the lost reset on `u_selector.seg_last`, which differs only while `seg_valid` is low and shows at no port of the top; at the top, lost resets on the partition's `trig`, the ring's oldest address and the lead line, each overwritten before it is read, and `fifo_write` stuck at 1 in the formatter's ready logic, which is equivalent since the word count reaches 7 only while a record is written.
- The power-up reset check runs 24 random start states of the routed netlists. Its bad input, the RTL, whose clears act only on a falling edge, shows stale records in one start state of 64 at 6.25 ns (one in 4 at 7.143 ns), so the bad input now runs 64. A fault of the same kind in a netlist would be caught by the check's 24 states only with some probability.
- The top-level testbench never sees two triggers of one position close enough for their pulses to merge. The interface specification argues that two accepted triggers of one position lie at least 416 clk_smp cycles apart, and the unit testbench `make trig-pulse` simulates the output register alone at every spacing.
- The row of "Where requests meet" in which a re-arm waits for a pending ring read cannot be reached from the ports. The interface specification gives the argument, and the selector's branch is excluded from coverage with it.
- The testbench asserts both resets after 300 ns of running clocks, because the simulator applies an asynchronous clear only on a falling edge. The power-up case is covered at gate level only, by `make reset-powerup`.
- The fast corner combines -40 C cells with the kit's -55 C memory views.
- A layout stage that is stopped after its database is written but before the stage ends is not redone by make, since its content stamp already matches. Remove the stage's database after such a stop.

## Release

The candidate of release 2.0 is commit 636509f (run 23). It is not released while the miss above stands. The commits after it change only documents, records, pictures, the run table and the project's check scripts and bad inputs, which leave the design, the constraints, the sign-off configurations and the layouts unchanged.

Release 1.2 (140 MS/s) is commit 64e5f9d, release 1.1 commit d631e5f and release 1.0 commit ac03116. The main line carries the 160 MS/s design alone: the configurations, constraints and ECO stages of release 1.2 are not in it. Release 1.2 is rebuilt and signed off from a clean checkout of its own commit with `make signoff`, and its layouts rebuild there to the byte. Its limits stay in `signoff/wce_position.limits.toml` and `signoff/wce_top.limits.toml` unchanged. Since the limits of the 160 MS/s grade are held beside them now, the sign-off command's lock check of that old commit lacks their copies and fails; no current sign-off of release 1.2 is claimed.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels, the unit testbench of the `trig` output register (`make trig-pulse`), takes the partition through global placement with its placed-design checks, the floorplan and scan check and the equivalence check, and runs the early constraint checks of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the whole sign-off of the partition and of the top with `--record`, the project's own checks on those layouts (`make antenna-strict` included), the clock-arrival tables (into `build/clock_arrival`; `make clock-arrival-tables CLOCK_TABLES=doc/clock_arrival` copies them to the tracked tables) and the hand-off views, and fails if any step failed.

Each stage of the flow (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`, with `LEVEL=wce_position` or `LEVEL=wce_top`) is redone only when the content of its inputs or settings changes, the thread count included; `finish` also merges the GDS and draws its metal and Activ fill. The release runs are `signoff run signoff/wce_position_160.toml --release` and `signoff run signoff/wce_top_160.toml --release`, each with its own `--out`, after `make signoff`. `make flat-timing`, `make clock-report`, `make flat-timing-fill` and `make equivalence-final` run the flat checks and the equivalence of both routed netlists, and `make picture-small`, `make pin-picture`, `make congestion-picture` and `make divider-waves` make the pictures in `doc/images/`. `make check-bad-inputs` runs every project check on its bad inputs in `tests/scripts/`.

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
