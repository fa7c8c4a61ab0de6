# Kuantan-PEP

Kuantan-PEP is the photon event merging and surface-finding chip of a
multi-beam photon-counting altimeter, one chip per beam pair, in IHP SG13G2
at 140 MHz. Two TDC ports feed eight 256x32 FIFO SRAMs, an eight-leaf merge
tree orders all channels into one stream at one event per core cycle, and
two `pep_beam` partitions histogram each shot into ping-pong 256x16 banks,
find the surface and recentre the range window. Records and a rate-limited
event stream leave on a DDR output port, SPI holds the configuration, and an
at-speed self-test covers the twelve SRAMs. The Kuantan-PEP specification
and the integration notes are in doc/.

![pep_chip after routing](doc/pep_chip_routed.png)

The picture shows the routed `pep_chip` of run 27 (release 1.2): the pad
ring, the eight FIFOs in three rows (orange, turned MX so that their pins
face north), the two `pep_beam` blocks (green) and the standard cells
(blue). `make picture` draws it from the routed database.

## 1 Status

Release 1.3 is ECO 1 on release 1.2's routed chip, a metal-only change that adds CONTROL[4], which takes the marker-missing
bits STATUS[9:8] off the `status` pin (specification, sections 9 and
11.8). It is commit 287d258, built as runs 29 and 30
(runs/r30_release_1_3_eco1.rst). `signoff run --release` at that commit
gave SIGNOFF PASS for `pep_beam` (30 checks) and for the changed chip
`pep_chip_eco` (34 checks, `frozen` among them), with the chip's figures
recorded from the same chip. The comparison with release 1.2's final
netlist with CONTROL[4] at its reset value, the ECO's equivalence with the
patched RTL and the GDS layer comparison pass. On the changed chip, the
floorplan, spare and scan check, both scan chains, the four-state reset
check, flat timing, the clock report, the IO supply current, the block
geometry, the committed pad list and I/O timing table, the hub proof, the
planted-fault bench at RTL, synthesis and final netlist, and the hand-off
views passed; current density passes for VDD and VSS and fails only on the
IO supplies' missing current files, the 'tool:' row as for release 1.2. The
kit's extra DRC rules ran apart on the same GDS (`--only drc`): 863 rules
and density, no violation, in 6,140 s. `make signoff` from a clean clone of 287d258 has not
been run, so release 1.3's sign-off is not complete, and release 1.2
(98fc25c) stays the signed-off release until that run agrees.

The change uses seven spare cells: the flop of cluster 48 and six gates of
cluster 47 at the register hub (eco/spares.txt, doc/spare_cells.rst). It
changes seven masks, Metal1 to Metal4 and Via1 to Via3, with their fill;
every other layer, the seal ring and `pep_beam` are release 1.2's.
Twenty-three nets were routed again, with every other wire held, and no
cell was added, moved, resized or removed.

Release 1.2 (commit 98fc25c, run 27) stays buildable from the same commit:
run 29 rebuilt its chip with `make` at 0e27cf7 and every database equals
run 27's byte for byte, and release 1.3's scripts leave its files as they
are. Release 1.2 was signed off by run 27 and rebuilt from a clean clone
by run 28 (runs/r28_release_1_2_rebuild.rst). runs/history.rst keeps the
status text of earlier READMEs.

## 2 Targets and results

The table holds the targets of the limits files in signoff/, the ECO's own
goals and the requirements, for release 1.3 (runs 29 and 30, sign-off at
287d258) against release 1.2 (run 27). Both releases share the block of
run 25, which each release run judged again. Slack is sign-off's worst over
its three corners unless a corner is named.

| Target | Limit | Release 1.3, run 30 | Release 1.2, run 27 |
|---|---|---|---|
| Chip sign-off | SIGNOFF PASS | `pep_chip_eco` PASS under `--release`, 34 checks; the kit's extra DRC rules apart with `--only drc`, 863 rules and density, passed | `pep_chip` PASS under `--release`, 33 checks; extra rules apart, 863 rules and density |
| pep_beam sign-off | SIGNOFF PASS | PASS under `--release`, 30 checks, at 287d258 | PASS under `--release`, 30 checks |
| Metal-only change | base layers, pins and outline frozen; Via4 to TopMetal2 unchanged | `frozen` 11 of 11; GDS layer comparison: only Metal1 to Metal4 and Via1 to Via3 changed (10 layer and datatype pairs), nothing in the seal ring's band | - |
| ECO goals | nets rerouted <= 23 (the plan's), cells added, removed, moved, resized 0 | 23; 0, 0, 0, 0 | - |
| Equal to release 1.2 with CONTROL[4] at reset | no unproved point | passed, 6 of 6 items (signoff/pep_chip_vs_1_2.toml) | - |
| Die | chip <= 7,020,562 um2, beam <= 420,840 um2 | release 1.2's | chip 3,240 x 2,166.84 um, beam 1,000 x 420.84 um |
| pep_chip func setup, 7.1428 ns, slow corner | >= 0 | +0.183 ns | +0.183 ns |
| pep_chip func and shift hold | >= 0 | +0.050 ns (fast) | +0.050 ns (fast) |
| pep_chip shift setup | >= 0 | +0.210 ns | +0.210 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19 items) | met |
| Routing, DRC, LVS, antennas | clean | clean in the release run (router 0 violations, LVS 25 items, DRC without the extra rules) | clean |
| Power, sustained workload, typical corner | <= 70 mW | 58.96 mW | 58.96 mW |
| Static IR drop | chip <= 2.0% | 0.59% | 0.59% |
| Flat timing with pads and 10 pF | no negative slack, every interface budget met | passed, both modes, three corners: func setup +0.183 ns slow, hold +0.041 ns fast (as release 1.2), every port budget met | passed |
| Scan shift | every bit of both chains | 4,824 and 4,822 bits compared (chains of 4,821 and 4,823 flops), 0 wrong | 4,822 and 4,821, 0 wrong |
| Four-state reset check | no control output unknown | passed on the patched RTL | passed |
| Mutants, general and control | 85% and 70% | pep_chip_eco 96.7% and 80.0%; no drawn mutant on the patch's lines (section 4) | 96.7% and 80.0% |
| Status mask | every STATUS bit but 9:8 drives the pin with CONTROL[4] set, all with it clear | hub proof passed, five wrong hubs rejected; planted-fault bench: a failed self-test raises the pin with CONTROL[4] set (16 chip cases at RTL and synthesis) | - |

## 3 Build, check and release

The commands below build into build/, a link to a folder under /var/cache,
and redo a stage only when the content of its inputs changes.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: benches, coverage and mutants of both levels, pep_beam through placement with its early sign-off and floorplan and scan check, pep_chip synthesis with its early sign-off, the four-state reset and record checks |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, the I/O timing table, every project check below and the hand-off views; hours |
| `make beam-synth`, `beam-place`, `beam-final`, `beam-abstract` | pep_beam by stage to GDS, and its views |
| `make chip-synth`, `chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-route-fix`, `chip-final`, `chip-gds` | pep_chip by stage; `chip-eco` is the repair round on the routed chip with its closure session, `chip-route-fix` routes again the nets of the round's last DRC report and fails on any violation left, `chip-gds` adds seal ring, fill and the bond pads' exit metal |
| `make views`, `pad-list`, `io-timing` | the hand-off views in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), the pad list and bond plan, and the I/O timing table |
| `make flat-timing`, `clock-report`, `scan-shift`, `reset-xcheck`, `record-xcheck` | the whole chip in OpenSTA with pads and 10 pF, clock skew and insertion, both scan chains in Verilator, the four-state reset simulation and the block's record beats in Icarus |
| `make utilization`, `current-density`, `io-supply-current`, `block-gds-check` | utilization at the floorplan, DC current density, the IO supplies' current, and each `pep_beam` copy in the chip GDS against the block's GDS |
| `make beam-check`, `chip-check`, `pad-list-check`, `io-timing-check` | a placed level against its floorplan, spare-cell and scan targets, and the committed pad list and I/O timing table against the built ones |
| `make selftest-faults`, `mutant-faults`, `proofs` | the self-test against planted SRAM faults (with CONTROL[4] set as well), that bench on mutated RTL, and proofs for mutants that change nothing at a pin or register |
| `make bench`, `cases`, `model`, `power-report`, `spare-list`, `picture` | both benches through `signoff`, the generated cases, the Murphi models (outside CI), the power split by unit, the spare-cell list, the picture above |
| `make release-1.0-netlist`, `release-1.1-netlist` | older releases' synthesized netlists for the comparisons with releases 1.0 and 1.1 |
| `make hub-proof`, `hub-proof-fault`, `selftest-faults-hub-fault` | the CONTROL[4] status mask proof over the register hub, and its rejection of five wrong hubs; the planted-fault bench's rejection of a hub that takes the failed self-test off the pin |
| `signoff run signoff/pep_chip_selftest.toml --only power,ir` | the chip's power and IR drop with all twelve SRAMs under test; `pep_beam_selftest.toml` for the block |

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. A release is made from one commit with
build/ linked to an empty folder, in the order of `make signoff` but under
the release bars. `--release` compares the figures with runs/signoff.csv
and refuses `--record`, so each level's figures are written first by a run
of their own checks, committed with the I/O timing table, and the release
runs then read that commit:

    make beam-final beam-abstract chip-final chip-gds pad-list
    signoff run signoff/pep_chip.toml --only parasitics --out build/signoff/pep_chip.rc
    make io-timing FLAT_CHIP_SIGNOFF=build/signoff/pep_chip.rc
    cp build/io_timing/io_timing.rst doc/
    signoff run signoff/pep_beam.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions --out build/signoff/pep_beam.record
    signoff run signoff/pep_chip.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions --out build/signoff/pep_chip.record
    git commit doc/io_timing.rst runs/signoff.csv
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip

## 4 Closed and open

Closed: the specification and review table, both Murphi models, the RTL,
reference model and benches with coverage and mutants in CI, scan, routing
and GDS of both levels, the hand-off views and every project check with its
fault target; release 1.2's self-test, spare cells, comparisons with
release 1.1 and the review findings C1 to C9 at their causes (doc,
design_review.rst). Run 27 closed the last misses of run 26: no macro input
takes a slew buffer after routing, no register hangs on an upper tree net
(`make clock-report` passes), and the repair round's extraction now weighs
the wires as sign-off does, so its last view equals sign-off's.

Release 1.3 closed ECO 1 and the review findings E1 to E8 with the runs
and tests that cover them (doc, design_review.rst), but for the points
below.

Open, each a row of signoff/pending or of the records of runs 27, 28 and
30:

| Item | Figure and cause |
|---|---|
| `make signoff` of release 1.3 | not run from a clean clone of 287d258 (about five hours, beyond this session); the release's steps ran one by one in one build folder (run 30's record, sections 5 to 7) |
| Tapped nets routed whole | the method keeps a tapped net's wiring and routes only its new branch; the router skips a net that keeps special wiring, and wiring held under another name gave cut shorts at the pins (run 30's record, section 3), so each net that gets a new pin was routed again whole with every other wire held. All ten had their wiring on Metal1 to Metal4 only, so the masks rule holds, and the 23 nets are the plan's `nets_rerouted` |
| Comparison with release 1.2 | holding the new flop's clock and reset low left `status` and `local_rdata[4]` unproved, since equiv starts the flop from any state; the three spare inputs that read it are held at its reset value as well, where release 1.2 ties them low |
| Mutants of the patch's lines | sign-off's draw put none there; 22 hand-made mutants ran once outside the repository (20 killed by the chip bench, the other two by the hub proof), not a committed check |
| Spare flop | the register hub's own cluster (47) has its flop's output under another net's Metal2, so the flop is cluster 48's, 190 um east; the control wiring is longer, with positive slack |
| Mutants | the block's own bench catches 26 of 30 at a release, exactly the bar, since its planted-fault bench does not count there; pep_chip 98 and release 1.1's pep_beam 28 are killed only by the project's own runs (`make mutant-faults`, and the four-state `make record-xcheck`, since Verilator folds 28's out-of-range select back into range) |
| `bench-time` | the chip bench's runs took 39.07 s together in run 27's release run, 43.75 s in its record run, 39.52 s in run 28's `make signoff` and 50.42 s in its release run beside other runs, against the 40 s they aim at; release 1.3's patched bench took 52.7 s in its release run on a busy machine, and adds about 0.35 s at best (an estimated 39.2 s on a quiet machine); 95% of the simulated time is SPI frames at 10 MHz and TDC shots 25 us apart (run 28's record, section 3); the block's fault run, an extra bench, is left out of `gatesim` |
| `clk` setup margin | +0.183 ns on the dispatch's root path into node 6's queue A, whose enable logic global placement puts 465 um west beside node 4; the placement is not changed |
| Shift outputs | +0.210 ns on `out_valid`; the output registers sit about 1,050 um above their pads, outside the port band |
| Repeated code | the tree step's register buffer repeats the shape of the clock library's pin feed (`duplicates`); merging them reruns both levels' tree steps. ECO 1's hub proof repeats the hub's port map, as the other proofs do, and eco/eco_wiring.py walks a path's segments twice (its rectangles and its special wiring); merging the latter changes the ECO stage's inputs and reruns it. The placement script's FIFO pin walk is one procedure now, and its placement and tree-step databases equal run 28's byte for byte (run 28's record, section 3) |
| `current-density` | 'tool:' sign-off writes no current file for IOVDD and IOVSS; VDD and VSS pass, `make io-supply-current` stands in |

## 5 Older releases

Release 1.3 (ECO 1, CONTROL[4] by spare cells on release 1.2's routed
chip) is commit 287d258; run 30's release runs gave SIGNOFF PASS for
`pep_beam` and `pep_chip_eco` there (runs/r30_release_1_3_eco1.rst), and
`make signoff` of that commit from a clean clone was never run. Release
1.4 has CONTROL[4] in rtl/, so the ECO's stages and checks are no longer
part of the build or CI. They stay in the tree (eco/, flow/eco*.mk,
signoff/pep_chip_eco.toml and pep_chip_vs_1_2.toml, designs/pep_chip_eco.json)
and run at commit ba9af3f, whose Makefile still includes them:

    git checkout ba9af3f
    make beam-final beam-abstract chip-final chip-gds NUM_CORES=8
    make eco-src eco-synth eco-chip eco-gds eco-pad-list
    signoff run signoff/pep_chip_eco.toml --only parasitics --out build/signoff/pep_chip_eco.rc
    make eco-io-timing
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip_eco.toml --release --out build/signoff/pep_chip_eco

Release 1.2 (the memory self-test, 58.96 mW) is commit 98fc25c. Run 27
signed it off, and run 28 rebuilt it with `make signoff` from a clean clone
(runs/r28_release_1_2_rebuild.rst). It builds at that commit as below.

    git checkout 98fc25c
    make signoff SIGNOFF_CORES=8

Release 1.1 (clock gating, 57.26 mW) is commit df3e35e, whose build inputs
are those of ada67df, and run 22 signed it off. Release 1.0 (99.72 mW) is
commit c6a2a5c, and run 18 signed it off. In both runs `signoff run
--release` and `make signoff` gave SIGNOFF PASS for both levels. Each
release builds in a clone of its commit with build/ linked to an empty
folder. `make signoff` writes the I/O timing table that the chip's
`rebuilt` check compares, so it comes first, and release 1.0's table names
its run. A later `make signoff` of release 1.0's design from a clean
checkout did not finish the chip's extra DRC rules in time (run 21's
record, section 8).

    git checkout df3e35e
    make beam-final beam-abstract chip-final chip-gds pad-list NUM_CORES=8
    make signoff SIGNOFF_CORES=8
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam.release
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip.release

    git checkout c6a2a5c
    make beam-final beam-abstract chip-final chip-gds NUM_CORES=8
    make signoff RUN_LABEL="run 18" SIGNOFF_CORES=8
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam.release
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip.release

`signoff run` at either commit now fails its `lock` check, and for that
reason alone, because the limits copies there no longer equal the locked
limits. Release 1.1's copies hold the old die goals (chip 6,790,781 um2,
block 395,640 um2), and release 1.0's hold the same die goals and no power
goal. A failed `lock` leaves every other check unrun (sign-off 1.6d), so
these runs end in SIGNOFF FAIL without judging the layouts, and `--only`
gives SIGNOFF PARTIAL at best. The verdicts of runs 18 and 22 stand as
their records give them.

## 6 Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module (`$PYTHON_EXE`), SymbiYosys (`sby`, for
`make proofs`), Rumur (Debian package `rumur`, for `make model` only) and
ImageMagick's `convert` (for `make picture`). Sign-off analyses no current
for the IO supplies, so their current density is a 'tool:' row in
signoff/pending, with `make io-supply-current` standing in.
