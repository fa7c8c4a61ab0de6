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

The picture shows the routed `pep_chip` of run 18 (release 1.0): the pad
ring, the eight FIFOs in three rows (orange, turned MX so that their pins
face north), the two `pep_beam` blocks (green) and the standard cells
(blue). It is made by `make picture` from the routed database.

## Status

Release 1.0 is commit c6a2a5c, built as run 18, and is the signed-off
release. In a fresh clone of that commit with an empty build folder,
`signoff run --release` gave SIGNOFF PASS for `pep_beam` (30 checks) and for
`pep_chip` (32 checks, record compared with run 16's figures, goals met).

`make signoff` at release 1.0 passed both levels in run 18 in a folder
whose layout stages were already built. Run once more from a clean checkout
of d70d604 with an empty build folder, on another machine of the same kind,
as `make signoff RUN_LABEL="release check"` (343 min, every layout stage
rebuilt, every figure equal to run 18's), it gave SIGNOFF PASS for
`pep_beam` and SIGNOFF FAIL for `pep_chip` on `drc` (group 0 of the kit's
extra rules had not finished after 180 min) and on `rebuilt`
(doc/io_timing.rst differed only in the run's name). Both causes are fixed
on main since: the table names no run, the final fillers are placed widest
first, and sign-off's patience is 6 (run 19/20 record, section 4). A
`make signoff` from a clean checkout has not been run since.

Release 1.1 (power recovery by clock gating, `power_mw` of `pep_chip` at
most 70 mW) is not made, and main is not signed off. Main holds the gated
design: 132 clock gates in `pep_chip` and 8 more in each `pep_beam`
(specification, section 12.2). Its latest build, run 20 (d05694a, fresh
clone, empty build folder), meets the power goal with 58.61 mW (99.72 mW in
release 1.0), and `pep_beam` gives SIGNOFF PASS under `--release` at
6.246 mW. `pep_chip` gives SIGNOFF FAIL under `--release` (30 checks pass, the power
goal, DRC and LVS among them) on `slack` (func
setup -0.457 ns at the slow corner), `electrical` (slew on one FIFO read
address and one leaf register, capacitance on one FIFO output, fanout 16
on two gated branch roots) and `clocks` (port registers 1.40 ns from their
mean in shift, against 1.2 ns). The earlier build, run 19, failed only on
the die area, one SRAM input's slew and the items that need the committed
views; its power was 55.55 mW. The locked benches of release 1.0 pass
unchanged, and the comparison with release 1.0's netlist leaves exactly
the 1,636 bits of the narrowed registers unproved. The pending list is
locked to one row (`*`) while this work goes on.

The project's own checks on run 20: scan shift and utilization pass; flat
timing fails func slow setup (-0.457 ns) and the TDC port A input setup
budget (5.63 ns against 5.50 ns); the clock report fails `tdc_b_clk` in
func (0.459 ns of 0.40) and `clk` in shift (1.763 ns of 1.50). `make
current-density` stays open as before ('tool:', below). The figures of
this section come from run 20 unless named otherwise
(runs/r19_release_1_1.rst).

The RTL is frozen at commit 268fe42 (runs/runs.rst, RTL freeze). From then
on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table gives the targets against the measured results of release 1.0
(run 18, commit c6a2a5c, `signoff run --release` of both levels in a fresh
clone with an empty build folder, and the project's own checks on the same
databases). Its block is identical to run 10's signed-off block, and the
bench figures come from the same release runs.

| Target | Limit | Measured | Where |
|---|---|---|---|
| pep_beam sign-off | SIGNOFF PASS | PASS under `--release`, 30 checks, record compared | run 18 |
| pep_chip sign-off | SIGNOFF PASS | PASS under `--release`, 32 checks, record compared, goals met | run 18 |
| pep_beam setup slack, slow corner, 7.1428 ns | >= 0 | +1.127 ns | run 18 |
| pep_beam static IR drop | <= 1.0% | 0.072% | run 18 |
| pep_chip setup slack, func, every corner | >= 0 | +0.361 ns (slow) | run 18 |
| pep_chip hold slack, func, every corner | >= 0 | +0.067 ns (fast) | run 18 |
| pep_chip setup slack, shift | >= 0 | +0.983 ns (slow) | run 18 |
| pep_chip hold slack, shift | >= 0 | +0.053 ns (fast) | run 18 |
| pep_chip static IR drop | <= 2.0% | 1.03% (VDD) | run 18, fed at the supply pads |
| pep_chip DRC | clean | clean under `--release` (which leaves out the extra rules) and under `make signoff` with the extra rules | run 18 |
| pep_chip LVS | clean | clean, 26 items; pep_beam by its own run | run 18 |
| pep_chip routing, signals on Metal1 to Metal5 | clean | clean, every port pin on Metal5, no wire on TopMetal1 or TopMetal2 | run 18 |
| Chip die | <= 6,790,781 um2 | 6,790,781 um2, 3,240 x 2,095.92 um | run 18 |
| Throughput, both ports at 50 M words/s | >= 100 Mevent/s | 100 | chip bench, `test=workload` |
| Frame close to record and new window | <= 272 cycles | 163 | beam bench, `test=workload` |
| Coverage, lines and branches | >= 90% | pep_chip 99.5%, 99.5%; pep_beam 100%, 100% | run 18 release |
| Mutants caught, general and control | 85% and 70% | pep_chip 90%, 80%; pep_beam 90%, 95% | run 18 release |
| Flat timing with pads and 10 pF, both modes, three corners | no negative slack | func setup +0.307 ns (slow), hold +0.053 ns (shift, fast); every interface budget met | run 18, `make flat-timing` |
| Clock skew and insertion | specification, section 13.6 | core rising 0.351 ns of 0.50 (slow, func); blocks +0.108 and +0.223 ns of 0.30 | run 18, `make clock-report` |
| DC current density, VDD and VSS | within the LEF limits | VDD 85.9%, VSS 62.8% of the limit (Metal1); IOVDD and IOVSS without sign-off currents (open, 'tool:') | run 18, `make current-density` |
| IO supply current | within the LEF limits | at most 9.7% of the IO rails, 5.5% of each supply pad's entry metal, 7.75 mA at 3.6 V | run 18, `make io-supply-current` |
| Scan shift through both chains | every bit after the chain length | 4,492 cycles, 0 wrong | run 18, `make scan-shift` |
| Power, sustained workload | at most 70 mW from release 1.1 | 99.7 mW (typical corner); the gated design of main: 58.61 mW (run 20), not signed off | run 18; run 20 |

## Release 1.0

Release 1.0 builds from its own commit, without this branch's later
changes:

    git clone <this repository> pep-1.0 && cd pep-1.0 && git checkout c6a2a5c
    ln -s /var/cache/<folder of your own> build
    make beam-final beam-abstract chip-final chip-gds NUM_CORES=8
    signoff run signoff/pep_beam.toml --release --out build/signoff/pep_beam
    signoff run signoff/pep_chip.toml --release --out build/signoff/pep_chip.release

`make release-1.0-netlist` on main builds release 1.0's synthesized chip
netlist from that commit for the comparison in
signoff/pep_chip_vs_1_0.toml.

## Closed and open

Closed: the specification, interface description, integration notes and
review table; both Murphi models; the RTL of both levels, frozen; the
reference model and generated cases; both benches with coverage and mutants
in CI, the chip bench with pin checks of its two multicycle paths and runs
from ones and random register starts; scan insertion in two balanced chains;
the project's clock-tree step and the repair round on the routed chip, which
now stops on any net without parasitics and centres both blocks' clocks;
routing and GDS of both levels with seal ring, fill and bond pad exit
metal; sign-off of both levels under `--release` (release 1.0, run 18);
rebuilds that repeat byte for byte; the hand-off views (`make views`), the
pad list and bond plan (doc/pad_list.rst) and the I/O timing table
(doc/io_timing.rst), each committed with its generator and compared by
sign-off; every project check with its fault target.

Open, release 1.1: the chip's `--release` on the gated design (`slack`,
`electrical`, `clocks` in run 20), the TDC input setup budget and two clock
report budgets, `make signoff` from a clean checkout with the extra DRC
rules, the hand-off views of the gated design, and runs/signoff.csv's chip
row, which is still run 16's (the gated chip's figures were not recorded,
because they fail).

Open: the IO supplies' current density in sign-off, 'tool:' sign-off
writes no current file for IOVDD and IOVSS (its ir notes: 'not analysed,
since they feed no logic cell or macro: IOVDD, IOVSS'), so `make
current-density` fails on the missing files (sign-off 1.6d, run 18); VDD
and VSS pass, and `make io-supply-current` stands in (7.75 mA at 3.6 V, at
most 9.7% of the IO rails and 5.5% of each supply pad's entry metal, run
18). The row stood in signoff/pending until release 1.1's job locked the
pending list to tb/pending. `make signoff` fails `pep_chip` from a clean
checkout (see Status). Known weaknesses,
each in the run records: sign-off's DRC copy strips the blocks' via cells,
so its extra rules show 166 uncounted minimum-area markers inside the
blocks that the chip GDS does not have (run 18); the mutants that sign-off
leaves alive change nothing that the specification defines at a pin or a
register (run 15's record gives the reason for each, found by reading the
RTL and not proved); the repair round's block clock buffers
(`sg13g2_buf_4`) draw one more clock-slew buffer (`u_beam_b` +0.223 ns of
its 0.30 ns centring budget in run 18, +0.251 ns in run 20). The
`frame_close` SPEF join and the supply pad names are fixed on main (run
20).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model` only) and ImageMagick's `convert` (for
`make picture`).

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
| `make beam-check`, `make chip-check` | holds a placed level to its floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI) |
| `make bench` | both benches through `signoff` |
| `make picture` | the layout picture above |
| `make cases` | checks that the generated bench cases are current |
| `make power-report` | sign-off's power on the whole workload and on the TDC traffic window, split by unit and register group with each group's load rate (build/power_report) |
| `make release-1.0-netlist` | release 1.0's synthesized chip netlist from its commit, for `signoff run signoff/pep_chip_vs_1_0.toml --only equiv` |

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. `make signoff` was run whole in run 18 (189 min at 8
threads, layout stages already built), and passed; from a clean checkout
with an empty build folder it fails `pep_chip` on `drc` (time-out) and
`rebuilt` (the run's name in doc/io_timing.rst), as Status says.

build/ is meant to be a link to a folder under /var/cache; each stage is
redone only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the chip bench and the beam bench, and the pending list (both locked for release 1.1) |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | generated bench inputs and their generator, and bad inputs for the project's checks |
| flow/ | constraints by mode, ORFS settings and Tcl hooks |
| scripts/ | CI steps, the project's own checks, chip finishing, layout picture |
| signoff/ | locked limits and configurations |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and recorded sign-off figures |
