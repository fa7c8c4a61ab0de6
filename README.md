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

The picture shows the routed `pep_chip` of run 26 (release 1.2, closure):
the pad ring, the eight FIFOs in three rows (orange, turned MX so that their
pins face north), the two `pep_beam` blocks (green) and the standard cells
(blue). `make picture` draws it from the routed database.

## 1 Status

Release 1.1 (clock gating, commit df3e35e) is the signed-off release: run
22 gave SIGNOFF PASS for both levels under `signoff run --release`.

Release 1.2 adds the memory self-test and the spare cells (specification,
sections 16 and 11.8). Its RTL is frozen at commit 8e85293, and its closure
changed no RTL. Run 26 (commits up to a1cc6d2) is its closure run of the
chip, on run 25's block. `signoff run` on the chip passed 27 checks, `drc`
with the kit's extra rules among them, with `levels` and `record` open. Its
four failed checks were rows of signoff/pending that nothing failed under
any more (`routing`, `lvs`, `slack`, `electrical`); the rows were removed,
and those checks then pass on their own (`--only`). The block gave SIGNOFF
OPEN, with only `record` open. Release 1.2 is not signed off, because the
chip's `clk` registers still spread 0.598 ns from their mean against the
specification's 0.50 ns (`make clock-report`), and because its figures
have not been recorded by a release run from one clean clone (`make
signoff`). Run 26's record in runs/ gives the causes and fixes;
runs/history.rst keeps the status text of earlier READMEs.

## 2 Targets and results

The table holds the targets of the limits files in signoff/ and of the
requirements against run 26 (release 1.2) and run 22 (release 1.1). Run 26
kept run 25's block and judged it again with the new limits and benches;
its self-test figures are run 25's. Slack is sign-off's worst over its three corners unless a corner is
named.

| Target | Limit | Release 1.2, run 26 | Release 1.1, run 22 |
|---|---|---|---|
| pep_chip sign-off | SIGNOFF PASS | 27 checks passed (`drc` with the extra rules, 4,283 s); `levels` and `record` open; `routing`, `lvs`, `slack` and `electrical` pass once their stale pending rows are removed | PASS under `--release`, 33 checks |
| pep_beam sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, `goals` among them on the new outline; `record` open (run 25's block, judged in run 26 with the new limits and benches) | PASS under `--release`, 30 checks (block of run 21) |
| Die | chip <= 7,020,562 um2, beam <= 420,840 um2 | chip 3,240 x 2,166.84 um (382 rows, 51.91% at the floorplan), beam 1,000 x 420.84 um (108 rows, 55.81%) | chip 3,240 x 2,095.92 um (goal then 6,790,781 um2), beam 1,000 x 395.64 um |
| pep_chip func setup, 7.1428 ns, slow corner | >= 0 | +0.074 ns (`clk`, dispatch root to node 6); recovery +1.723 ns | +0.059 ns |
| pep_chip func and shift hold | >= 0 | +0.059 ns (fast) | +0.015 ns (fast) |
| pep_chip shift setup | >= 0 | +0.140 ns (`out_valid`) | +0.467 ns |
| pep_beam setup and hold | >= 0 | +0.698 ns (slow), +0.106 ns (fast) | +0.995 ns (slow) |
| Slew, capacitance, fanout | Liberty and SDC limits | met; FIFO read-data pins at most 12.2 fF of wire (run 25: 66.3 fF in all) | met |
| Routing, DRC, LVS | clean | clean: no short, DRC with the kit's extra rules, LVS | clean, extra DRC rules under `make signoff` |
| Power, sustained workload, typical corner | <= 70 mW | 58.86 mW (pep_beam 6.534 mW) | 57.26 mW (pep_beam 6.2457 mW) |
| Static IR drop | chip <= 2.0%, beam <= 1.0% | chip 0.59%; under self-test chip 1.10% at 96.84 mW, beam 0.073% at 16.98 mW (run 25) | chip 0.60%, beam 0.18% |
| DC current density, Metal1 | within the LEF limits | VDD 51.9%, VSS 49.2%; under self-test 81.2% and 75.8%; IO supplies 'tool:', `make io-supply-current` 9.7% | VDD 40.9%, VSS 45.3% |
| Flat timing with pads and 10 pF | no negative slack, every interface budget met | passed, both modes, three corners | passed |
| TDC inputs' rising-edge setup time at the pins | <= 5.50 ns | 5.04 ns (port A), 3.86 ns (port B) | 5.44 ns, 5.26 ns |
| Clock skew (specification, section 13.6) | `clk` 0.50 ns, TDC 0.40 ns, blocks 0.30 ns | `clk` 0.598 ns at the slow corner (fails; 0.388 typical, 0.265 fast); TDC 0.311 and 0.338 ns; blocks +0.109 and +0.099 ns | 0.383 ns; 0.270 and 0.182 ns; +0.131 and +0.294 ns |
| Throughput, frame close to new window | >= 100 Mevent/s, <= 272 cycles | met by the benches (sign-off `bench`) | 100 Mevent/s, 163 cycles |
| Scan shift, four-state reset check | every bit, no control output unknown | chains of 4,822 and 4,821 bits, 0 wrong; passed | 4,491 cycles, 0 wrong; passed |
| Mutants, general and control | 85% and 70% | pep_chip 96.7% and 80.0% (survivors 9 and 92, answered by the proofs `node_compare` and `finder_multiply`); pep_beam 96.7% and 95.0% | pep_chip 90% and 85%, pep_beam 90% and 90% |
| Memory self-test | run time, every planted fault found, function unchanged while idle | 5,140 cycles (chip), 10,256 (beam); planted faults found on run 26's final netlist (16 chip cases); no unproved point against release 1.1 with the test idle (run 26's routed chip) | no self-test |

## 3 Build, check and release

The commands below build into build/, a link to a folder under /var/cache,
and redo a stage only when the content of its inputs changes.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: benches, coverage and mutants of both levels, pep_beam through placement with its early sign-off and floorplan and scan check, pep_chip synthesis with its early sign-off, the four-state reset check |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, the I/O timing table, every project check below and the hand-off views; hours |
| `make beam-synth`, `beam-place`, `beam-final`, `beam-abstract` | pep_beam by stage to GDS, and its views |
| `make chip-synth`, `chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-final`, `chip-gds` | pep_chip by stage; `chip-eco` is the repair round on the routed chip with its closure session, `chip-gds` adds seal ring, fill and the bond pads' exit metal |
| `make views`, `pad-list`, `io-timing` | the hand-off views in build/views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), the pad list and bond plan, and the I/O timing table |
| `make flat-timing`, `clock-report`, `scan-shift`, `reset-xcheck` | the whole chip in OpenSTA with pads and 10 pF, clock skew and insertion, both scan chains in Verilator, and the four-state reset simulation in Icarus |
| `make utilization`, `current-density`, `io-supply-current`, `block-gds-check` | utilization at the floorplan, DC current density, the IO supplies' current, and each `pep_beam` copy in the chip GDS against the block's GDS |
| `make beam-check`, `chip-check`, `pad-list-check`, `io-timing-check` | a placed level against its floorplan, spare-cell and scan targets, and the committed pad list and I/O timing table against the built ones |
| `make selftest-faults`, `mutant-faults`, `proofs` | the self-test against planted SRAM faults, that bench on mutated RTL, and proofs for mutants that change nothing at a pin or register |
| `make bench`, `cases`, `model`, `power-report`, `spare-list`, `picture` | both benches through `signoff`, the generated cases, the Murphi models (outside CI), the power split by unit, the spare-cell list, the picture above |
| `make release-1.0-netlist`, `release-1.1-netlist` | older releases' synthesized netlists for the comparisons with releases 1.0 and 1.1 |
| `signoff run signoff/pep_chip_selftest.toml --only power,ir` | the chip's power and IR drop with all twelve SRAMs under test; `pep_beam_selftest.toml` for the block |

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. A release is made from one commit in a
clean clone with build/ linked to an empty folder, in the order of `make
signoff` but under the release bars, with `--record` once the figures are
final:

    make beam-final beam-abstract chip-final chip-gds pad-list
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip.toml --only parasitics --out build/signoff/pep_chip.rc
    make io-timing FLAT_CHIP_SIGNOFF=build/signoff/pep_chip.rc
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip

## 4 Closed and open

Closed: the specification and review table, both Murphi models, the RTL,
reference model and benches with coverage and mutants in CI, scan, routing
and GDS of both levels, the hand-off views and every project check with its
fault target; release 1.2's self-test benches, its comparisons with release
1.1, floorplans, spare cells, self-test power and crossings. In run 26 the
chip's short, its recovery, hold and shift-output misses and its read-data
loads are closed at their causes (run 26's record, sections 2 to 5).

Open, each a row of signoff/pending or of run 26's record:

| Item | Figure and cause |
|---|---|
| `clock-report` | `clk` registers 0.598 ns from their mean at the slow corner against 0.50 ns: 15 registers hang on upper tree nets, a leaf stage ahead; a trial that moved them passed the report (0.479 ns) but broke setup by 0.723 ns through the repair round's hold cells (run 26's record, section 4) |
| `record`, both levels | release 1.2's figures are not written: no release run from one clean clone, and the clock report fails |
| FIFO address inputs | the repair round still buffers 56 address pins (0.401 to 0.605 ns of slew at the slow corner against its 0.40 ns bar); their drivers beside the pins are `sg13g2_o21ai_1` |
| `clk` setup margin | +0.074 ns on the dispatch's root path into node 6's queue A, whose enable logic global placement puts 465 um west beside node 4; no fix made |
| Shift outputs | +0.140 ns on `out_valid`; the output registers sit about 1,050 um above their pads, outside the port band |
| Repair round | on a trial of run 25's chip its closure session read the reset recovery path 0.285 ns better than sign-off: its own edits and routing then slowed every stage of the path; cause not found |
| `mutant-answers` | pep_beam 28 of release 1.1's draw can be neither killed nor proved equal; pep_chip 98 is killed only by `make mutant-faults` |
| Benches | the chip bench's runs take 47 s at sign-off against the 40 s they aim at; the block's fault run, an extra bench, is left out of `gatesim` |
| `current-density` | 'tool:' sign-off writes no current file for IOVDD and IOVSS; VDD and VSS pass |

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
