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

The picture shows the routed `pep_chip` of run 31 (release 1.4): the pad
ring, the eight FIFOs in three rows (orange, turned MX so that their pins
face north), the two `pep_beam` blocks (green) and the standard cells
(blue). `make picture` draws it from the routed database.

## 1 Status

Release 1.4 is commit c6655e2, built as run 31 (runs/r31_release_1_4.rst)
with `make` in a fresh clone whose build/ was an empty folder. It mends two
faults of `pep_beam`: the recentring update now takes WIN_START, WIN_SHIFT
and STEP_LIMIT as they are at the update edge, where a WIN_START write one
edge before it was lost (specification, section 6.5), and a second marker
of a channel already in the set being collected sets BEAM_STATUS[0] while a
frame is open (section 6.2). The step needs more logic than the spare cells
hold, so both levels were laid out again, and CONTROL[4], which release 1.3
added by a metal-only ECO, is now built from rtl/. `signoff run
--release` at c6655e2 gave SIGNOFF PASS for `pep_beam` (30 checks) and
`pep_chip` (33 checks), with the figures recorded from the same layouts.
The kit's extra DRC rules ran apart on the same chip (`--only drc`): 863
rules and density, no violation, in 3,288 s. The project's checks on the result passed (flat timing, clock
report, I/O timing table, scan shift through both chains, four-state reset
and record checks, floorplan and scan checks, block geometry, pad list, IO
supply current, hand-off views, the planted-fault self-test bench at RTL, synthesis and final netlists of both levels); current density passes
for VDD and VSS and fails only on the IO supplies' missing current files,
the standing 'tool:' row. Run 32 (runs/r32_release_1_4_rebuild.rst) then
ran `make signoff` on c6655e2 in a fresh clone with an empty build folder
(202 minutes). Every chip database equals run 31's byte for byte, both
levels gave SIGNOFF PASS (the chip with the kit's extra DRC rules, 863
rules and density), and every project check passed but current density on
the IO supplies. Release 1.4 is the signed-off release, with the open items
of section 4.

Since release 1.4 the specification states in which cycles the threshold
reads THR_SCALE and THR_OFFSET (section 6.4), which the beam bench now
checks, and counts the beam self-test's run time from the edge that samples
the start write (section 16.1), as the bench measures it. The RTL is
unchanged.

Release 1.3 (287d258) and release 1.2 (98fc25c) are listed in section 5.
Release 1.3's `make signoff` from a clean clone was never run.

## 2 Targets and results

The table holds the targets of the limits files in signoff/ and the
requirements, for release 1.4 (run 31, sign-off at c6655e2) against
release 1.2 (run 27), whose figures release 1.3 kept. Slack is sign-off's
worst over its three corners unless a corner is named.

| Target | Limit | Release 1.4, run 31 | Release 1.2, run 27 |
|---|---|---|---|
| Chip sign-off | SIGNOFF PASS | PASS under `--release`, 33 checks; the kit's extra DRC rules apart with `--only drc`, 863 rules and density, passed | PASS under `--release`, 33 checks; extra rules apart, 863 rules and density |
| pep_beam sign-off | SIGNOFF PASS | PASS under `--release`, 30 checks | PASS under `--release`, 30 checks |
| `make signoff` from a clean clone | SIGNOFF PASS at every level, project checks pass | run 32: both levels PASS, databases equal to run 31's; project checks pass but current density on the IO supplies ('tool:') | run 28: the same, equal to run 27 |
| Die | chip <= 7,020,562 um2, beam <= 420,840 um2 | chip 3,240 x 2,159.28 um (6,996,067 um2), beam 1,000 x 413.28 um | chip 3,240 x 2,166.84 um, beam 1,000 x 420.84 um |
| pep_beam setup and hold | >= 0 | +0.803 ns (slow), +0.091 ns (fast) | +0.698 ns, +0.106 ns |
| pep_chip func setup, 7.1428 ns, slow corner | >= 0 | +0.113 ns | +0.183 ns |
| pep_chip func and shift hold | >= 0 | +0.053 ns (fast) | +0.050 ns (fast) |
| pep_chip shift setup | >= 0 | +0.106 ns | +0.210 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19 items) | met |
| Routing, DRC, LVS, antennas | clean | clean in the release run (router 0 violations, LVS 26 items, DRC without the extra rules); the route-fix stage cleared the repair round's one Metal5 short | clean |
| Power, sustained workload, typical corner | <= 70 mW | 60.32 mW (beam 6.33 mW a copy) | 58.96 mW (beam 6.53 mW) |
| Static IR drop | chip <= 2.0%, beam <= 1.0% | chip 0.61%, beam 0.09% | 0.59% |
| Flat timing with pads and 10 pF | no negative slack, every interface budget met | passed, both modes, three corners: func setup +0.113 ns slow, hold +0.053 ns fast, shift setup +0.106 ns, every port budget met | passed |
| Scan shift | every bit of both chains | chains of 4,770 flops, 4,769 bits compared after their delay each, 0 wrong | 4,822 and 4,821, 0 wrong |
| Four-state reset and record checks | no control output unknown | passed | passed |
| Mutants, general and control | 85% and 70% | pep_beam 90.0% and 85.0% (27 of 30 caught); pep_chip 96.7% and 80.0% | pep_beam 86.7% (26 of 30); pep_chip 96.7% and 80.0% |
| Recentring writes, duplicate markers | specification 6.2, 6.5 | 15 of 15 write cases, 4 of 4 duplicate sets, 3 of 3 late chip markers; 6, 4 and 3 of them fail on the RTL before the mends | - |
| Status mask (CONTROL[4]) | every STATUS bit but 9:8 drives the pin with CONTROL[4] set | hub proof passed, five wrong hubs rejected; planted-fault bench with CONTROL[4] set | release 1.3 only |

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
    signoff run signoff/pep_chip.toml --only drc --out build/signoff/pep_chip.drc

## 4 Closed and open

Closed: the specification and review table, both Murphi models, the RTL,
reference model and benches with coverage and mutants in CI, scan, routing
and GDS of both levels, the hand-off views and every project check with its
fault target; the self-test, spare cells and the review findings C1 to C9
and E1 to E8 at their causes (doc, design_review.rst). Release 1.4 closes
the recentring writes and duplicate markers of `pep_beam` with the tests
that show them, and the documents' twelve gaps and false statements
(STOP_TIMEOUT's range among them, specification section 5.4).

Open, each a row of signoff/pending or of run 31's record:

| Item | Figure and cause |
|---|---|
| Route-fix stage | the repair round left one Metal5 short; the stage moved one named wire buffer (`wire8840`) beside FIFO A2 and routed its two nets again. The move is written for run 31's netlist and fails if the cell is missing; the stage itself routes any net of the round's last DRC report again and fails on what is left |
| `clk` setup margin | +0.113 ns func at the slow corner, the tree's compare and refill loop at the root's input queue A, whose cells spread over 485 um between node 4 and the root's select logic (six wire buffers, 1.37 ns); +0.106 ns shift, `out_valid` at its pad behind a hold delay cell. Both read from run 31's release reports; the placement is unchanged (run 31's record, section 3) |
| `bench-time` | the chip bench took 39.8 s in run 31's release run, 44 s in its record run beside other runs and 35.7 s in run 32, against 40 s |
| Mutants | pep_chip's draw leaves the survivors of release 1.2 (9, 92, 95, 98 and 99, within the bars), which the proofs of `make proofs` and `make mutant-faults` answer (both passed on release 1.4's rtl/). The block's bench catches 27 of 30 at the release, 29 of 30 with its planted-fault bench in run 32 |
| Comparisons with older releases | `pep_beam` now differs from releases 1.1 to 1.3 by design (specification, sections 6.2 and 6.5), so the comparison configurations with releases 1.0, 1.1 and 1.2 were not run for release 1.4; the chip's `equiv` and `rtl` compare its netlist with its own RTL |
| STOP_TIMEOUT range | the specification now states 2.8 x (FLOOR_IDLE + 6) to 1,100 core cycles; the register takes any value and does not refuse one outside it |
| Repeated code | the tree step's register buffer repeats the shape of the clock library's pin feed; the recentring formula stands in both benches' models; the hub fault targets of the Makefile and flow/selftest.mk repeat those of release 1.3's flow/eco_checks.mk, which stays in the tree for ba9af3f (`duplicates`) |
| `current-density` | 'tool:' sign-off writes no current file for IOVDD and IOVSS (tried again on run 31); VDD and VSS pass, `make io-supply-current` stands in |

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
