# Bosten-WCE

Bosten-WCE is the switching-transient capture and characterization engine of a gate-driver evaluation instrument, in IHP SG13G2. Four identical partitions (`wce_position`) each take the gate voltage, drain voltage and drain current of one device under test as 16-bit samples, correct offset and gain, trigger on a switching edge, keep a 256-sample window of each channel in SRAM, and measure overshoot, 10/90% edge times and switching energy. The top (`wce_top`) fits a second-order linear predictor to 128 samples of the ringing after each edge and returns 8-word records on a 32-bit stream on the host clock, with an AHB-Lite slave for configuration. The design has 17 SRAMs and two signed-off modes, functional and scan shift.

This is release 2.1 of the 160 MS/s grade: clk_smp at 160 MHz, clk_half at 80 MHz and clk_qtr at 40 MHz, with hclk at 50 MHz and test_clk at 25 MHz. It is release 2.0 with spare cells, revision cells and a metal-only change stage designed into its base layers, and a drop-in for release 2.0: the same function at every port, the same ports, partitions, memories and scan structure, the same die, pins and partition outline, and the same limits. ID reads 0x5743_4504.

![wce_top after routing: partitions, memories, the top's logic by hierarchy, the clock trunk and the spare islands](doc/images/wce_top_small.png)

The picture is the top's final layout, drawn by `make picture-small`, with each spare island marked. The full layout (`doc/images/wce_top.png`), the partition (`doc/images/wce_position.png`) and the pin map (`doc/images/wce_top_pins.png`) are beside it. The specification is in `doc/` (start with `doc/specification.rst`, then `doc/interface.rst`), the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst`, and the record of the runs in `runs/`.

## Targets and results

Every figure is from run 35, one `make signoff` from a clean checkout of commit 8693b10 (the record "Release 2.1, second candidate" in `runs/`), unless the row names another run. Slack is the worst over both modes and the slow, typical and fast corners, with extracted parasitics and 5% OCV. Release 2.0's figures are those of run 25.

| target | specification | measured | release 2.0 | result |
|---|---|---|---|---|
| sign-off command, partition (`signoff/wce_position_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run PASS, 30 checks | SIGNOFF PASS | met |
| sign-off command, top (`signoff/wce_top_160.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run PASS, 31 checks | SIGNOFF PASS | met |
| clk_smp, clk_half, clk_qtr, hclk, test_clk | 160, 80, 40, 50, 25 MHz | setup +0.219 ns (partition), +0.740 ns (top); hold +0.079, +0.110 ns | +0.330, +1.244; +0.096, +0.047 ns | met |
| flat timing across both levels | no negative slack | worst setup +0.255 ns (func, slow), worst hold +0.112 ns (func and shift, fast) | +0.247, +0.068 ns | met |
| flat timing with the GDS's fill | no negative slack | setup +0.140 ns (func, slow), hold +0.118 ns; the clock report with the fill passes | +0.184, +0.068 ns | met |
| ID | 0x5743_4504, layout revision in bits 7:0 | 0x5743_4504, asserted in the bench, which fails on the revision of release 2.0 | 0x5743_4503 | met |
| insertion delay, every clock | at most 5.1 ns (plan 4.5 ns, hclk 3.5 ns) | 3.85 ns (clk_smp, func, slow), 3.87 ns (test_clk in shift, slow), 3.05 ns (hclk) | 3.57, 3.45, 2.03 ns | met |
| skew within a domain, every sink of both levels | 0.6 ns (plan 0.45) | 0.39 ns (test_clk in shift, slow), 0.25 ns (clk_smp, func, slow) | 0.47, 0.45 ns | met |
| divided clocks against clk_smp at crossing registers | 0.6 ns (plan 0.45) | clk_half 0.088 ns (func, slow), 0.138 ns (fast), 0.222 ns (shift, slow) | 0.54 ns | met |
| spare islands, partition | at most 0.6 point of utilization, 53% after the tree and repair, an island within 200 um of every cell | 26 islands, 601 cells, 6,795 um2 (0.57 point), 52.70%, 189.5 um at most | none | met |
| spare islands, top | 1.5 to 3% of the top's cells, an island within 200 um of every cell | 73 islands, 1,692 of 48,616 cells (3.48%), 192.8 um at most | none | share missed |
| metal-only change stage (trial, run 36) | only the patch's nets rerouted, only metal and via layers changed | 11 nets rerouted, exactly the patch's; 13 layers changed, all metal, via or metal fill; layout in 21 s, 506 s with the GDS | | met |
| partition outline | at most 1,260,000 um2, 53% utilization, outline of release 1.2 | 1,603.2 x 778.68 um, 1,248,380 um2 | the same | met |
| top outline, aspect and pins | at most 8,600,000 um2, about 1.3:1, die and pins of release 1.2 | 2,573.28 x 3,315.06 um, 1.29:1; 352 pins, held to the table of release 1.2 by `make check-pins` | the same | met |
| global routing before detailed routing | no overflow | 0 at both levels, and no detailed-routing violation | the same | met |
| static IR drop | 1.5% partition, 1.0% top | 0.066% and 0.161% | 0.047%, 0.121% | met |
| power | (figure) | 19.76 mW a partition, 101.27 mW the top with its partitions | 18.97, 95.18 mW | |
| sustained throughput | at most 128 / `FIT_LANES` clk_qtr cycles a segment, rounded up | 128.00 | 128.00 | met |
| DRC and LVS | no marker, no waiver | none at either level with the kit's main rules; the kit's full deck (`make kit-drc`, 168 min) marks only 1,024 off-grid pin shapes inside one kit memory | markers inside one kit memory only | met on the design's shapes |
| antennas across the partitions' edges | no marker | none with the kit's antenna deck, diodes counted per layer, on the top's GDS with the partitions merged (`make antenna-strict`) | none | met |
| equivalence of the routed netlists to the RTL | proved | both proved, `scan_en` at 0 | the same | met |

## What is closed and what is open

Release 2.1 is not signed off in full. One `make signoff` from a clean checkout of commit 8693b10 (run 35) gave SIGNOFF PASS at both levels, the partition with `signoff/wce_position_160.toml` (28 checks) and the top with `signoff/wce_top_160.toml` (29 checks), and every project check passed, flat timing and the clock report with the GDS's fill included, except the top's share of spare cells, which stands in `signoff/pending` (`make spare-report`, 3.48% against the plan's 3%). That run found no lock beside its checkout to compare; `signoff lock` passed in the same checkout, and `signoff run --release` then passed at both levels on the same layouts (30 and 31 checks), each with its own `--out` and comparing the lock. The trial metal-only change was built on these layouts, and its checks, its judgement and its own sign-off configuration (`signoff/wce_top_160_trial.toml`, frozen table included, SIGNOFF PASS with 31 checks) pass (record "Release 2.1, second candidate").

Closed in release 2.1 (records "Spare islands and revision cells", "Balanced partition trees", "Release 2.1, second candidate" and "Trial metal-only change" in `runs/`): the testbench's expected ID changed first, and the RTL reads bits 7:0 of ID from eight revision cells, kit tie cells behind a wrapper that takes the bit as a parameter. Both levels carry spare islands (the specification's Spare cells) whose flops are clocked, reset and stitched into the chains as used flops are, and which the clock report, the scan shift and the hand-off's spare list count. The metal-only change stage (`make metal-change`, `make metal-check`, `make metal-judge`) and its trial on the release layouts pass. The power-up check's directed start states also release the clk_half and clk_qtr reset synchronizers. Flat timing with the GDS's fill passes: the partition's clk_half tree was 0.6 ns deeper than its clk_smp tree, so the partition, hardened with both pins at zero, gave its paths from clk_smp into clk_half hold delay that the top, which balances the registers, did not need; buffers at the partition's clk_smp pin now make the two trees equally deep. The same difference was the cause of the crossing pair of release 2.0, and with it gone the top brings both clocks to the partitions' pins together: clk_half against clk_smp at the crossing registers is 0.088 ns, and every insertion delay is within the plan's 4.5 ns.

Open and weak:

- The top's spare cells are 3.48% of its cells, over the plan's 3%. Covering every row of the top within 195 um takes 73 islands on the staggered grid, and an island of the plan's mix holds at least 23 cells, so 3% would allow about 63. Islands that covered only the cells placed when they go in left later repair cells up to 585 um away, and centres chosen greedily needed 91 to 95 islands (records "Release 2.1 from a clean checkout" and "Balanced partition trees").
- The top's clock trees change throughout with small changes of the placement. Placing the revision pairs of the 0 bits beside the ID read-path gate raised the chain ends' target at the tree step from 3.85 to 4.99 ns and was dropped, so those pairs still stand at the west edge, about 1.9 mm from the gate, and changing such a bit reroutes that long wire.
- The hclk tree reaches spare islands 31 to 33 in the middle channel, whose hclk flops draw the synchronizer `u_ring.g_ack_sync[2]` into the channel.
- Antennas on a changed net were mended neither by bridges nor by an island diode in the trial, since none was needed; the diode path ran only as a forced test on release 2.0's top, which has no spares.
- In run 35 the sign-off command found no lock to compare, since none stood beside the clean checkout's folder when the run began; `signoff lock` passed there once it did, and the release runs compared it.
- The sign-off command writes simulation models only for kit cells with inputs, so `tb/tie_cells.v` models the two tie cells, named under `[sim] models` and, for the partition's runs through the top, among its testbench files.
- The kit's full deck marks only off-grid Metal1 pin shapes inside the kit's own `RM_IHPSG13_1P_512x64_c2_bm_bist` layout, as in releases 1.2 and 2.0: 1,024 `metal1_pin_Offgrid` markers on the top's GDS of run 33, which run 35 rebuilt byte for byte (sha256 2ba78d6f14bf029f), and nothing else.
- Fill is drawn in the GDS only; the sign-off command's timing and the delivered SPEF are extracted without it, and `make flat-timing-fill` bounds its effect.
- The partition's own sign-off does not judge density, which the top's does on the whole die with the partitions' fill merged in.
- Mutant survivors as in release 1.2 and 2.0: the lost reset on `u_selector.seg_last` at the partition; at the top lost resets on the partition's `trig`, the ring's oldest address and the lead line, and `fifo_write` stuck at 1 in the formatter's ready logic.
- The power-up reset check runs 22 random start states and 5 directed ones. Three of these leave the clk_half or the clk_qtr reset synchronizer released and read STATUS during a 64-cycle acquisition reset; with the default 8-cycle reset the RTL clears those synchronizers before any port shows them. The clk_qtr registers behind their synchronizer and the clk_half registers other than the positions' status are reached only by the random states. On the netlists the directed values are forced on the flops' outputs until their reset or first clock edge, which rests on the net name of the kit's cell models.
- The top-level testbench never sees two triggers of one position close enough for their pulses to merge; `make trig-pulse` simulates the output register alone at every spacing. The re-arm that waits for a pending ring read cannot be reached from the ports and is excluded from coverage with the interface specification's argument.
- The fast corner combines -40 C cells with the kit's -55 C memory views.
- The timing agreement (`make timing-agreement` on run 35's sign-off folders, `runs/timing_agreement.rst`) puts the flow within 0.071 ns of the sign-off command between registers. On the top's port paths the two differ by up to 0.410 ns (`res_data[16]`, hold, shift, slow corner), and the cause found on release 1.0's layouts, opposite edges of the on-chip variation at the budgets' reference register, was not confirmed again. Every port path meets both readings.

## Release

Release 2.1 is not signed off in full; its candidate is commit 8693b10 (run 35), whose only miss is the top's spare share. The first candidate, commit acfa99b (run 28), missed flat timing with the fill as well. Release 2.0 is commit 161c2be (run 25). The commits after release 2.0 up to its record change documents, records, pictures and the run table, and commit 0d07851 also changed the `kit-drc` target's handling of the deck's exit code, which no layout reads. Release 2.0 stays buildable from its own commit: `make signoff` in a clean checkout of 161c2be rebuilds and signs it off as run 25 did, and `signoff lock` passes there (checked again on a checkout of 161c2be), since the lock holds the limits alone and they are unchanged.

Release 1.2 (140 MS/s) is commit 64e5f9d, release 1.1 commit d631e5f and release 1.0 commit ac03116. Release 1.2 is rebuilt from a clean checkout of its own commit with `make signoff`. Its limits stay in `signoff/wce_position.limits.toml` and `signoff/wce_top.limits.toml` unchanged, and its records are under `runs/release_1_2/`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) at both levels, the unit testbench of the `trig` output register (`make trig-pulse`), the unit testbench of the fit and the formatter at one, two and three lanes (`make fit-unit`), takes the partition through global placement with its placed-design checks, the floorplan and scan check and the equivalence check, and runs the early constraint checks of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the whole sign-off of the partition and of the top with `--record`, the project's own checks on those layouts (`make antenna-strict` and `make spare-report` at both levels included), the clock-arrival tables (into `build/clock_arrival`; `make clock-arrival-tables CLOCK_TABLES=doc/clock_arrival` copies them to the tracked tables) and the hand-off views with the spare lists, and fails if any step failed.

Each stage of the flow (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`, with `LEVEL=wce_position` or `LEVEL=wce_top`) is redone only when the content of its inputs or settings changes, the thread count included, and counts as done only when its recipe has ended, so a stage stopped after writing its database runs again; `finish` also merges the GDS and draws its metal and Activ fill. The release runs are `signoff run signoff/wce_position_160.toml --release` and `signoff run signoff/wce_top_160.toml --release`, each with its own `--out`, after `make signoff`. The metal-only change of `eco/trial` is built on the top's release layout by `make metal-synth metal-change metal-check`, judged by `make metal-judge` and by `signoff run signoff/wce_top_160_trial.toml` (the specification's Metal-only changes). `make flat-timing`, `make clock-report`, `make flat-timing-fill` and `make equivalence-final` run the flat checks and the equivalence of both routed netlists, and `make picture-small`, `make pin-picture`, `make congestion-picture` and `make divider-waves` make the pictures in `doc/images/`. `make kit-drc` runs the kit's full DRC deck on the top's GDS, and `make timing-agreement` compares the flow's timing with the sign-off command's. `make check-bad-inputs` runs the project's checks on their bad inputs in `tests/scripts/`; the flat checks, the antenna deck, the kit's full deck and the metal-only change stage have theirs in `make check-flat-bad-inputs`, `make check-antenna-bad-input`, `make check-kit-drc-bad-input` and `make metal-bad-inputs` (the last on release 2.0's top and its test change in `tests/metal_change/release_2_0`, with `METAL_RELEASE` and `METAL_BUILD` naming those builds).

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
