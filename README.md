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

Release 1.2 is the signed-off release. It adds the memory self-test and
the spare cells (specification, sections 16 and 11.8) to release 1.1. It
is commit 98fc25c, built as run 27 (runs/r27_release_1_2.rst) from RTL
frozen at 8e85293, and `signoff run --release` at that commit gave SIGNOFF
PASS for `pep_beam` (30 checks) and `pep_chip` (33 checks), with the
chip's figures recorded from run 27's final chip in the same commit.
`make signoff` from a clean clone of 98fc25c with an empty build folder
(run 28, runs/r28_release_1_2_rebuild.rst) ran from 18:05:16 to 21:21:21
UTC on 2026-12-26 and gave SIGNOFF PASS for both levels, with every
database of the chip's flow byte for byte run 27's. It ended with exit
status 2 because `make current-density` fails on the IO supplies, the one
'tool:' row (section 4); its other 17 steps passed. `signoff run
--release` on the same build then gave SIGNOFF PASS for both levels, with
every figure run 27's but the bench times. Release 1.1 (df3e35e,
run 22) is the release before it. runs/history.rst keeps the status text of
earlier READMEs.

Run 28's `make signoff` printed these verdicts, in its order:

| Step | Verdict |
|---|---|
| pep_beam to GDS and its views; pep_chip to GDS, seal ring and fill; pad list | PASS |
| `signoff run` pep_beam | PASS: SIGNOFF PASS, 30 checks passed, `frozen`, `rebuilt`, `levels` and `faults` not applicable |
| pep_chip netlist and extraction (`--only parasitics`); I/O timing table | PASS |
| `signoff run` pep_chip | PASS: SIGNOFF PASS, 33 checks passed (DRC with the kit's extra rules, 863 rules and density), `frozen` not applicable |
| scan shift, four-state reset check, flat timing, utilization, clock report | PASS |
| DC current density | FAIL: no current files for IOVDD and IOVSS ('tool:'); VDD and VSS of both levels pass |
| IO supply current, pep_beam geometry in the chip GDS, committed pad list, committed I/O timing table, hand-off views | PASS |

## 2 Targets and results

The table holds the targets of the limits files in signoff/ and of the
requirements against run 27 (release 1.2) and run 22 (release 1.1). Run 27
keeps run 25's block, which its release run judged again, and run 28
rebuilt both levels from a clean clone with every figure equal but the
bench times. Slack is
sign-off's worst over its three corners unless a corner is named.

| Target | Limit | Release 1.2, run 27 | Release 1.1, run 22 |
|---|---|---|---|
| pep_chip sign-off | SIGNOFF PASS | PASS under `--release`, 33 checks; the release leaves out the kit's extra DRC rules at this size, so `--only drc` ran them apart on the same chip (run 27's record, section 5) | PASS under `--release`, 33 checks |
| pep_beam sign-off | SIGNOFF PASS | PASS under `--release`, 30 checks (mutants 26 of 30 and 18 of 20 without the extra bench, which a release leaves out) | PASS under `--release`, 30 checks (block of run 21) |
| Die | chip <= 7,020,562 um2, beam <= 420,840 um2 | chip 3,240 x 2,166.84 um (382 rows, 51.91% at the floorplan), beam 1,000 x 420.84 um (108 rows, 55.81%) | chip 3,240 x 2,095.92 um (goal then 6,790,781 um2), beam 1,000 x 395.64 um |
| pep_chip func setup, 7.1428 ns, slow corner | >= 0 | +0.183 ns (`clk`, dispatch root to node 6); recovery +2.267 ns | +0.059 ns |
| pep_chip func and shift hold | >= 0 | +0.050 ns (fast) | +0.015 ns (fast) |
| pep_chip shift setup | >= 0 | +0.210 ns (`out_valid`) | +0.467 ns |
| pep_beam setup and hold | >= 0 | +0.698 ns (slow), +0.106 ns (fast) | +0.995 ns (slow) |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 0 pins over (worst fanout 8 of 8) | met |
| Routing, DRC, LVS | clean | clean: no short or open, LVS, DRC in the release run (591 rules) and with the kit's extra rules apart (863 rules and density) | clean, extra DRC rules under `make signoff` |
| Power, sustained workload, typical corner | <= 70 mW | 58.96 mW (pep_beam 6.534 mW) | 57.26 mW (pep_beam 6.2457 mW) |
| Static IR drop | chip <= 2.0%, beam <= 1.0% | chip 0.59%; under self-test chip 1.10% at 97.02 mW, beam 0.073% at 16.98 mW | chip 0.60%, beam 0.18% |
| DC current density, Metal1 | within the LEF limits | VDD 42.8%, VSS 42.8%; under self-test 70.2% and 69.8%; IO supplies 'tool:', `make io-supply-current` at most 9.7% | VDD 40.9%, VSS 45.3% |
| Flat timing with pads and 10 pF | no negative slack, every interface budget met | passed, both modes, three corners (func setup +0.183 ns slow, hold +0.041 ns fast) | passed |
| TDC inputs' rising-edge setup time at the pins | <= 5.50 ns | 4.63 ns (port A), 3.68 ns (port B) | 5.44 ns, 5.26 ns |
| Clock skew (specification, section 13.6) | `clk` 0.50 ns, TDC 0.40 ns, blocks 0.30 ns | `clk` 0.415 ns at the slow corner (0.286 typical, 0.223 fast); TDC 0.315 and 0.308 ns; blocks +0.081 and +0.091 ns | 0.383 ns; 0.270 and 0.182 ns; +0.131 and +0.294 ns |
| Throughput, frame close to new window | >= 100 Mevent/s, <= 272 cycles | met by the benches (sign-off `bench`) | 100 Mevent/s, 163 cycles |
| Scan shift, four-state reset check | every bit, no control output unknown | chains of 4,822 and 4,821 bits, 0 wrong; passed | 4,491 cycles, 0 wrong; passed |
| Mutants, general and control | 85% and 70% | pep_chip 96.7% and 80.0% (survivors 9, 92, 95 and 99 answered by the proofs `node_compare`, `finder_multiply`, `node_later` and `leaf_marker`, 98 by `make mutant-faults`); pep_beam 86.7% and 90.0% at the release (26 of 30, 18 of 20), and release 1.1's beam mutant 28 killed by `make record-xcheck` | pep_chip 90% and 85%, pep_beam 90% and 90% |
| Memory self-test | run time, every planted fault found, function unchanged while idle | 5,140 cycles (chip), 10,256 (beam); every planted fault found on the final netlists (13 block and 16 chip cases); no unproved point against release 1.1 with the test idle at either level | no self-test |

## 3 Build, check and release

The commands below build into build/, a link to a folder under /var/cache,
and redo a stage only when the content of its inputs changes.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: benches, coverage and mutants of both levels, pep_beam through placement with its early sign-off and floorplan and scan check, pep_chip synthesis with its early sign-off, the four-state reset and record checks |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, the I/O timing table, every project check below and the hand-off views; hours |
| `make beam-synth`, `beam-place`, `beam-final`, `beam-abstract` | pep_beam by stage to GDS, and its views |
| `make chip-synth`, `chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-final`, `chip-gds` | pep_chip by stage; `chip-eco` is the repair round on the routed chip with its closure session, `chip-gds` adds seal ring, fill and the bond pads' exit metal |
| `make views`, `pad-list`, `io-timing` | the hand-off views in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), the pad list and bond plan, and the I/O timing table |
| `make flat-timing`, `clock-report`, `scan-shift`, `reset-xcheck`, `record-xcheck` | the whole chip in OpenSTA with pads and 10 pF, clock skew and insertion, both scan chains in Verilator, the four-state reset simulation and the block's record beats in Icarus |
| `make utilization`, `current-density`, `io-supply-current`, `block-gds-check` | utilization at the floorplan, DC current density, the IO supplies' current, and each `pep_beam` copy in the chip GDS against the block's GDS |
| `make beam-check`, `chip-check`, `pad-list-check`, `io-timing-check` | a placed level against its floorplan, spare-cell and scan targets, and the committed pad list and I/O timing table against the built ones |
| `make selftest-faults`, `mutant-faults`, `proofs` | the self-test against planted SRAM faults, that bench on mutated RTL, and proofs for mutants that change nothing at a pin or register |
| `make bench`, `cases`, `model`, `power-report`, `spare-list`, `picture` | both benches through `signoff`, the generated cases, the Murphi models (outside CI), the power split by unit, the spare-cell list, the picture above |
| `make release-1.0-netlist`, `release-1.1-netlist` | older releases' synthesized netlists for the comparisons with releases 1.0 and 1.1 |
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

Open, each a row of signoff/pending or of the records of runs 27 and 28:

| Item | Figure and cause |
|---|---|
| Mutants | the block's own bench catches 26 of 30 at a release, exactly the bar, since its planted-fault bench does not count there; pep_chip 98 and release 1.1's pep_beam 28 are killed only by the project's own runs (`make mutant-faults`, and the four-state `make record-xcheck`, since Verilator folds 28's out-of-range select back into range) |
| `bench-time` | the chip bench's runs took 39.07 s together in run 27's release run, 43.75 s in its record run, 39.52 s in run 28's `make signoff` and 50.42 s in its release run beside other runs, against the 40 s they aim at; 95% of the simulated time is SPI frames at 10 MHz and TDC shots 25 us apart (run 28's record, section 3); the block's fault run, an extra bench, is left out of `gatesim` |
| `clk` setup margin | +0.183 ns on the dispatch's root path into node 6's queue A, whose enable logic global placement puts 465 um west beside node 4; the placement is not changed |
| Shift outputs | +0.210 ns on `out_valid`; the output registers sit about 1,050 um above their pads, outside the port band |
| Repeated code | the tree step's register buffer repeats the shape of the clock library's pin feed (`duplicates`); merging them reruns both levels' tree steps. The placement script's FIFO pin walk is one procedure now, and its placement and tree-step databases equal run 28's byte for byte (run 28's record, section 3) |
| `current-density` | 'tool:' sign-off writes no current file for IOVDD and IOVSS; VDD and VSS pass, `make io-supply-current` stands in |

## 5 Older releases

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
