# Kuantan-PEP

Kuantan-PEP is the photon event merging and surface-finding chip of a
multi-beam photon-counting altimeter, one chip per beam pair, in IHP SG13G2
at 140 MHz. Two TDC ports feed eight 256x32 FIFO SRAMs, an eight-leaf merge
tree orders all channels into one stream at one event per core cycle, and
two `pep_beam` partitions histogram each shot into ping-pong 256x16 banks,
find the surface and recentre the range window. Records and a rate-limited
event stream leave on a DDR output port, and SPI holds the configuration.
The specification is [doc/specification.rst](doc/specification.rst).

![pep_chip after routing](doc/pep_chip_routed.png)

The picture shows the routed `pep_chip` of run 22 (release 1.1): the pad
ring, the eight FIFOs in three rows (orange, turned MX so that their pins
face north), the two `pep_beam` blocks (green) and the standard cells
(blue). It is made by `make picture` from the routed database.

## Status

Release 1.2, part 1 (memory self-test of the twelve SRAMs and spare cells)
is in progress and not signed off; release 1.1 stays the signed-off
release. The figures of this paragraph and the next come from run 24
(runs/r24_release_1_2_first_pass.rst), built from commits up to 02c984b.
The specification's section 16 defines the self-test (March C- with
checkerboard and solid backgrounds, every port in each direction that the
function uses, through the wrappers' functional pins), and its sections
11.2 to 11.8 the new outlines and the spare-cell plan. The RTL of release
1.2 is frozen at commit 9ae42f0: rtl/ has not changed since. Both sign-off
benches pass with their self-test runs, the planted-fault bench finds every
planted fault with the right memory, address, bits, element, background
and pass at RTL and on run 24's synthesized netlists, and the block's
comparison with release 1.1's netlist proves everything with the
controller idle.

Run 24's `pep_beam` is routed with its self-test and 11 spare clusters, and
`signoff run` passed 28 checks; `goals` is open on the new outline
(420,840 um2, 1,000 x 420.84 um) and `record` still holds run 22's row. The
beam draws 6.53 mW in the functional workload (release 1.1: 6.25 mW) and
17.03 mW while both banks are under test, with 0.073% IR drop and the
worst current density at 18.8% of the LEF limit. The self-test takes
14,344 um2 a block and 56,858 um2 at the chip, so the chip grows to 384
rows at the requirements' 52% (die 3,240 x 2,174.40 um, 7,045,056 um2).
The chip's first pass is not complete: it went through placement with 66
spare clusters and the clock tree, and its global route ended with 850
tracks of overflow, all in the FIFO field, where the placer had spread the
FIFO controller's compare logic and the read capture registers, and the
flow's antenna repair then stopped on that congestion (GRT-0232). So no routed chip, GDS, chip
sign-off, chip power (against 70 mW) or flat timing exists for release 1.2
yet, and those are the next work (run record, sections 8 and 11).

Release 1.1 (power recovery by clock gating) is commit df3e35e, built as
run 22, and is the signed-off release: `signoff run --release` gave
SIGNOFF PASS for `pep_beam` (30 checks, 6.2457 mW) and for `pep_chip` (33
checks, record compared with run 22's row, goals met with `power_mw`
57.26 mW of 70). Release 1.0 drew 99.72 mW in the same workload at the
same corner, counted the same way (specification, section 12.1). The
design holds 124 clock gates in `pep_chip` and 9 in each `pep_beam` (one
from release 1.0; specification, section 12.2); the TDC clock domains stay
ungated. The
locked benches of release 1.0 pass unchanged, and the comparison with
release 1.0's netlist leaves exactly the 1,636 bits of the narrowed
registers unproved (runs/r21_release_1_1.rst).

Run 22 was built in a clone whose build folder held run 20's stages, each
redone when its inputs' content changed: the block from its clock tree on
(its database equal to run 20's), the chip from synthesis (run 21), then
the chip's repair round, final stage and GDS again at ada67df (run 22).
Only doc/, runs/ and this README changed after ada67df, none of them a
build input. A second clone of ada67df with an empty build folder repeated
the build (below).

The project's own checks on run 22 all pass (table below): flat timing
(func slow setup +0.059 ns; TDC port A input setup 5.44 ns of its 5.50 ns
budget), the clock report, scan shift, the four-state reset check,
utilization, the pad list and I/O timing table against doc/, the block
GDS check, the IO supplies' current and the hand-off views. `make
current-density` stays open as before ('tool:', below).

`make signoff` ran from a second clone of ada67df whose build folder
started empty: the clone built both levels (the repeat above, its chip
database byte for byte run 22's), was checked out at df3e35e (docs and
runs/ only, so no stage was redone), and `make signoff` then gave SIGNOFF
PASS for `pep_beam` and `pep_chip`, the chip's DRC with the kit's extra
rules included, and every project check but `make current-density`, which
fails only on the IOVDD and IOVSS files that sign-off does not write
('tool:', below); the script ends with exit status 2 for that one failure
(2026-12-25, 16:46 to 18:19). `signoff run --release` in the same clone
gave SIGNOFF PASS for both levels with run 22's figures.

Release 1.0's RTL was frozen at commit 268fe42; release 1.1's changes are
its clock gates, whose reason is the power report of release 1.0
(specification, section 12.1). Release 1.2's RTL is frozen at commit
9ae42f0, whose changes are the self-test asked for by release 1.2's job.
From a freeze on, an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Release 1.2's first pass (run 24, commits up to 02c984b) has these figures
so far; the table after it is release 1.1's.

| Target | Limit | Run 24 | Where |
|---|---|---|---|
| pep_beam sign-off | SIGNOFF PASS | 28 checks passed; `goals` open on the new outline (signoff/pending); `record` not written for release 1.2 | run 24, `signoff run signoff/pep_beam.toml` |
| pep_chip sign-off | SIGNOFF PASS | not run: the chip's first pass stopped in global routing (850 tracks of overflow in the FIFO field) | run 24 |
| Outlines | die goals of the limits (release 1.1's) | chip 3,240 x 2,174.40 um (384 rows at 52%), beam 1,000 x 420.84 um (108 rows at 56%); both in signoff/pending until RTL freeze moves the goals | run 24 floorplans |
| Self-test area | reported | 56,858 um2 at the chip, 14,344 um2 a beam (synthesized) | run 24 |
| Self-test run time | specification, section 16.1 | 5,140 core cycles (chip), 5,200 with a port clock stopped, 10,256 (beam) | sign-off benches |
| Planted faults | each found with its memory, address, bits and element | 14 chip and 13 beam cases at RTL and on run 24's synthesized netlists | `make selftest-faults` |
| Function unchanged while idle | no unproved point | pep_beam: none on run 24's routed block; pep_chip: none on 1e467d8 placed (routed chip open) | `signoff/pep_*_vs_1_1.toml` |
| Beam power, functional workload | (chip at most 70 mW) | 6.53 mW (release 1.1: 6.25 mW); the chip's figure is open | run 24 |
| Beam under self-test | IR drop <= 1.0%, current density within the LEF limits | 17.03 mW, 0.073%, worst Metal1 at 18.8% | run 24, `signoff/pep_beam_selftest.toml`, `make current-density` |
| Mutants caught, general and control | 85% and 70% | pep_beam 87%, 90%; pep_chip 93%, 85% (485e9b3's RTL) | sign-off's mutants |

The table gives the targets against the measured results of release 1.1
(run 22, commit df3e35e, `signoff run --release` of both levels, and the
project's own checks on the same databases), with release 1.0's (run 18,
commit c6a2a5c) beside them. The bench figures come from the same release
runs.

| Target | Limit | Release 1.1 | Release 1.0 (run 18) | Where (release 1.1) |
|---|---|---|---|---|
| pep_beam sign-off | SIGNOFF PASS | PASS under `--release`, 30 checks, record compared | PASS, 30 checks | run 22 (block of run 21) |
| pep_chip sign-off | SIGNOFF PASS | PASS under `--release`, 33 checks, record compared, goals met | PASS, 32 checks | run 22 |
| pep_beam setup slack, slow corner, 7.1428 ns | >= 0 | +0.995 ns | +1.127 ns | run 22 |
| pep_beam static IR drop | <= 1.0% | 0.18% | 0.072% | run 22 |
| pep_chip setup slack, func, every corner | >= 0 | +0.059 ns (slow) | +0.361 ns | run 22 |
| pep_chip hold slack, func, every corner | >= 0 | +0.015 ns (fast) | +0.067 ns | run 22 |
| pep_chip setup slack, shift | >= 0 | +0.467 ns (slow) | +0.983 ns | run 22 |
| pep_chip hold slack, shift | >= 0 | +0.015 ns (fast) | +0.053 ns | run 22 |
| pep_chip static IR drop | <= 2.0% | 0.60% | 1.03% | run 22, fed at the supply pads |
| pep_chip DRC | clean | clean under `--release` (which leaves out the kit's extra rules); clean with the extra rules too under `make signoff` (their slowest group 3,650 s of its 21,600 s time-out) | clean, extra rules too | run 22 |
| pep_chip LVS | clean | clean, 26 items; pep_beam by its own run | clean | run 22 |
| pep_chip routing, signals on Metal1 to Metal5 | clean | clean, 0 of 55,844 nets open, 0 violations, every port pin on Metal5 | clean | run 22 |
| Chip die | <= 6,790,781 um2 | 6,790,781 um2, 3,240 x 2,095.92 um | same | run 22 |
| Throughput, both ports at 50 M words/s | >= 100 Mevent/s | 100 | 100 | chip bench, `test=workload` |
| Frame close to record and new window | <= 272 cycles | 163 | 163 | beam bench, `test=workload` |
| Coverage, lines and branches | >= 90% | pep_chip 99.6%, 99.5%; pep_beam 100%, 99.5% | 99.5%, 99.5%; 100%, 100% | run 22 release runs |
| Mutants caught, general and control | 85% and 70% | pep_chip 90%, 85%; pep_beam 90%, 90% | 90%, 80%; 90%, 95% | run 22 release runs |
| Flat timing with pads and 10 pF, both modes, three corners | no negative slack | func setup +0.059 ns (slow), hold +0.004 ns (func and shift, fast); every interface budget met | +0.307 ns, +0.053 ns | run 22, `make flat-timing` |
| TDC inputs' rising-edge setup time, slow corner | <= 5.50 ns | 5.44 ns (port A), 5.26 ns (port B) | 4.17 ns | run 22, doc/io_timing.rst |
| Clock skew and insertion | specification, section 13.6 | core rising 0.383 ns of 0.50 (slow, func); TDC 0.270 and 0.182 ns of 0.40; blocks +0.131 and +0.294 ns of 0.30 | 0.351 ns; blocks +0.108 and +0.223 ns | run 22, `make clock-report` |
| DC current density, VDD and VSS | within the LEF limits | VDD 40.9%, VSS 45.3% of the limit (Metal1); IOVDD and IOVSS without sign-off currents (open, 'tool:') | 85.9%, 62.8% | run 22, `make current-density` |
| IO supply current | within the LEF limits | at most 9.7% of the IO rails, 5.5% of each supply pad's entry metal, 7.75 mA at 3.6 V | same | run 22, `make io-supply-current` |
| Scan shift through both chains | every bit after the chain length | 4,491 cycles, 0 wrong (chains of 4,492) | 4,492 cycles (chains of 4,493) | run 22, `make scan-shift` |
| Power, sustained workload | at most 70 mW from release 1.1 | 57.26 mW (typical corner); 62.65 mW in the TDC traffic window | 99.72 mW; 102.83 mW | run 22, sign-off and `make power-report` |

## Release 1.1

Release 1.1 is commit df3e35e; its build inputs are those of ada67df (the
later commits change only doc/ and runs/). It builds with:

    git clone <this repository> pep-1.1 && cd pep-1.1 && git checkout df3e35e
    ln -s /var/cache/<folder of your own> build
    make beam-final beam-abstract chip-final chip-gds pad-list NUM_CORES=8
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip

## Release 1.0

Release 1.0 builds from its own commit, without the later changes:

    git clone <this repository> pep-1.0 && cd pep-1.0 && git checkout c6a2a5c
    ln -s /var/cache/<folder of your own> build
    make beam-final beam-abstract chip-final chip-gds NUM_CORES=8
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip.release

`make release-1.0-netlist` builds release 1.0's synthesized chip netlist
from that commit for the comparison in signoff/pep_chip_vs_1_0.toml.

## Closed and open

Closed: the specification, interface description, integration notes and
review table; both Murphi models; the RTL of both levels, frozen, and the
clock gates of release 1.1; the reference model and generated cases; both
benches with coverage and mutants in CI, the chip bench with pin checks of
its two multicycle paths and runs from ones and random register starts;
scan insertion in two balanced chains; the project's clock-tree step and
the repair round on the routed chip, which stops on any net without
parasitics, centres both blocks' clocks and moves late clock gates' and
the test clock muxes' inputs up the tree; routing and GDS of both levels
with seal ring, fill and bond pad exit metal; sign-off of both levels
under `--release` (release 1.0, run 18; release 1.1, run 22); the power
split of both releases (`make power-report`); the comparison of release
1.1's chip with release 1.0's netlist (1,636 narrowed register bits left,
each listed in the specification, section 12.2); the hand-off views (`make
views`, run 22), the pad list and bond plan (doc/pad_list.rst) and the I/O
timing table (doc/io_timing.rst), each committed with its generator and
compared by sign-off; every project check with its fault target.

Closed for release 1.2, part 1: the specification's self-test section and
the interface rows written before the RTL; the self-test RTL at both
levels, frozen at 9ae42f0; its runs in both sign-off benches; the
planted-fault bench (`make selftest-faults`, with its fault target); the
comparisons with release 1.1 (`make release-1.1-netlist`,
signoff/pep_*_vs_1_1.toml); the floorplans derived from the synthesized
netlists at 52% and 56%; the spare-cell clusters at both levels with their
check and list (`make spare-list`, doc/spare_cells.rst, the chip's from its
placed database); the self-test power configurations; each flow stage on a
copy of its scripts; one copy of the clock-tree procedures; the cause of
release 1.1's TDC input setup time and its fix in the flow (7.2 of run 24's
record, measured on a trial of run 22, not yet on a routed chip of release
1.2); the mutant proofs and tests of run 24's record, section 9.

Open for release 1.2, part 1: the chip's first pass from global routing on
(its overflow in the FIFO field first; holding the controller in a region
made it worse, so the compare must move beside each FIFO, an RTL change
after the freeze whose reason is run 24's congestion report), with the chip's sign-off in every
mode, flat timing, clock report, I/O timing table, project checks,
`power_mw` against 70 mW, the chip's self-test power, IR drop and current
density, the comparison on the routed chip and the planted-fault bench on
the final netlists; both die goals in signoff/pending; mutants 1.1 beam 28,
1.2 beam 15 and 1.2 chip 5 (run 24's record, section 9); the chip bench's
runs take 41 to 45 s against sign-off's 40 s.

Open: the IO supplies' current density in sign-off, 'tool:' sign-off
writes no current file for IOVDD and IOVSS (its ir notes: 'not analysed,
since they feed no logic cell or macro: IOVDD, IOVSS'), so `make
current-density` fails on the missing files (sign-off 1.6d, tried again on
run 22); VDD and VSS pass, and `make io-supply-current` stands in (7.75 mA
at 3.6 V, at most 9.7% of the IO rails and 5.5% of each supply pad's entry
metal, run 22). The row stood in signoff/pending until release 1.1's job
locked the pending list to tb/pending, so it is carried here.

Known weaknesses, each in the run records: sign-off's DRC copy strips the
blocks' via cells, so its extra rules show about 166 uncounted minimum-area
markers inside the blocks that the chip GDS does not have (run 18); the
mutants that sign-off leaves alive change nothing that the specification
defines at a pin or a register (run 15's record gives the reason for each,
found by reading the RTL and not proved); thin margins on run 22: func
setup +0.059 ns, hold +0.015 ns at sign-off and +0.004 ns in flat timing
(fast corner), the TDC port A input setup 5.44 ns of its 5.50 ns budget
(release 1.0: 4.17 ns), and `u_beam_b`'s registers +0.294 ns of their
0.30 ns centring budget; the GDS of a rebuilt level differs from the
earlier one in its structures' time stamps only.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module (`$PYTHON_EXE`), SymbiYosys (`sby`, for
`make proofs`), Rumur (Debian package `rumur`, for `make model` only) and
ImageMagick's `convert` (for `make picture`).

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: benches, coverage and mutants of both levels, pep_beam through placement with its early sign-off and floorplan and scan check, pep_chip synthesis with its early sign-off, the four-state reset check |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, the I/O timing table, every project check below and the hand-off views; hours |
| `make beam-final`, `make beam-abstract` | pep_beam to GDS, and its views one corner a session |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-final` | pep_chip by stage, each saved and redone only when its inputs change; `chip-eco` is the repair round on the routed chip, the blocks' clock centring first |
| `make chip-gds` | the chip GDS with seal ring, fill and the bond pads' exit metal on the top metals |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, each LEF and Liberty read back |
| `make pad-list`, `make io-timing` | the pad list and bond plan, and the I/O timing table, written from the final chip; `pad-list-check` and `io-timing-check` compare them with doc/ |
| `make scan-shift` | shifts a pattern through both scan chains in Verilator |
| `make reset-xcheck` | four-state reset simulation of `pep_chip` in Icarus |
| `make flat-timing` | the whole chip in OpenSTA with both `pep_beam` copies, pads and 10 pF, both modes, three corners, from sign-off's netlists and extraction |
| `make utilization`, `make clock-report`, `make current-density`, `make io-supply-current` | utilization at the floorplan, clock skew and insertion against the specification's budgets, DC current density against the technology LEF, and the IO supplies' current from the output loads |
| `make block-gds-check` | holds each `pep_beam` copy in the chip GDS to the block's own GDS |
| `make beam-check`, `make chip-check` | holds a placed level to its floorplan, spare-cell and scan targets (`beam-check-spares-fault` shows it failing on a block without its spares) |
| `make model` | runs both Murphi models (outside CI) |
| `make bench` | both benches through `signoff` |
| `make picture` | the layout picture above |
| `make cases` | checks that the generated bench cases are current |
| `make power-report` | sign-off's power on the whole workload and on the TDC traffic window, split by unit and register group with each group's load rate (build/power_report) |
| `make release-1.0-netlist` | release 1.0's synthesized chip netlist from its commit, for `signoff run signoff/pep_chip_vs_1_0.toml --only equiv` |
| `make release-1.1-netlist` | release 1.1's synthesized netlists of both levels from its commit, for `signoff run signoff/pep_chip_vs_1_1.toml --only equiv` and the same for `pep_beam_vs_1_1.toml` (the self-test held idle) |
| `make selftest-faults` | the memory self-test against faults planted in the SRAM model, at RTL and on the synthesized and sign-off's final netlists |
| `make mutant-faults`, `make proofs` | the planted-fault bench on mutated copies of the RTL, and the proofs for mutants that change nothing at a pin or register |
| `make spare-list` | the spare-cell clusters of both levels by region, for doc/spare_cells.rst |
| `signoff run signoff/pep_beam_selftest.toml --only power,ir` | the block's power and IR drop while both banks are under test; `pep_chip_selftest.toml` for the chip |

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. `make signoff` was last run whole on
release 1.1 (run 22), from a clone whose build folder started empty: both
levels gave SIGNOFF PASS, the chip's DRC with the kit's extra rules
included, and every project check passed but `make current-density`
('tool:', under Closed and open).

build/ is meant to be a link to a folder under /var/cache; each stage is
redone only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the chip bench and the beam bench, with their self-test runs, and the planted-fault bench of the self-test |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | generated bench inputs and their generator, and bad inputs for the project's checks |
| tests/proofs/ | proofs for mutants that change nothing at a pin or register, with their runner |
| flow/ | constraints by mode, ORFS settings and Tcl hooks |
| scripts/ | CI steps, the project's own checks, chip finishing, layout picture |
| signoff/ | limits (copied unchanged from the specification's lock), configurations and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and recorded sign-off figures |
