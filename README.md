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

The picture shows the routed `pep_chip` (run 13): the pad ring, the eight
FIFOs in three rows (orange, turned MX so that their pins face north), the two
`pep_beam` blocks (green) and the standard cells (blue). It is made by
`make picture` from the routed database.

## Status

Both levels pass the `signoff` command, and the design is **not signed
off**, because three of the project's own checks fail (flat timing, the
clock report and, for want of sign-off's currents, the IO supplies' current
density). `pep_beam` gives SIGNOFF PASS (run 10, and again in run 15).
`pep_chip` gives SIGNOFF PASS in run 14: its whole `signoff run`, made with
`--record`, passed every check, and its figures are the chip's row of
runs/signoff.csv. Run 14's database comes from run 13's routed chip (built
at commit 8f1a601) and the repair round of commit 7b7b99e; its sign-off ran
in a checkout of commit 1c752b4, whose flow is the same.

Run 15 is `make signoff` from a clean checkout of commit 1c752b4. It
rebuilt both levels to GDS, gave SIGNOFF PASS for `pep_beam` and SIGNOFF
OPEN for `pep_chip` (every check passed except `record`, since that clone
held no chip row yet), and passed the scan shift, the four-state reset
check and utilization. The rebuilt databases are not identical to runs 10
and 14, although the flow's thread count is pinned; every main figure lies
within the record's bounds by a comparison of the reports (the command did
not compare them).

Flat timing of the whole chip finds misses that the block's timing views
hide: on run 15, hold by 0.018 ns from `pep_beam`'s register read data into
the chip's register hub, and on run 14, with sign-off's own extraction,
setup by 0.041 ns on one scan data input inside a block. Both extractions
leave 58 to 66 routed nets without parasitics. These and the clock report's
spreads stand in signoff/pending with their figures.

The RTL is frozen at commit 268fe42 (runs/runs.rst, RTL freeze). From then
on an RTL change needs a reason from a report, a review or a failing test.

The table gives the targets against the measured results. The block's
figures come from run 10 (block built at commit b2c317b), the chip's from
run 14 (built at 8f1a601 with the repair round of 7b7b99e, signed off at
1c752b4), the own checks' from run 15 (`make signoff` at 1c752b4), and the
bench figures from the commit that lands this README.

| Target | Limit | Measured | Where |
|---|---|---|---|
| pep_beam sign-off | SIGNOFF PASS | PASS, 30 checks with record | runs 10 and 15 |
| pep_chip sign-off | SIGNOFF PASS | PASS, 30 checks with record | run 14 |
| pep_beam setup slack, slow corner, 7.1428 ns | >= 0 | +1.127 ns | run 10 |
| pep_beam hold slack, every corner | >= 0 | +0.125 ns | run 10 |
| pep_beam static IR drop | <= 1.0% | 0.072% | run 10 |
| pep_chip setup slack, func, every corner | >= 0 | +0.036 ns (slow) | run 14 |
| pep_chip hold slack, func, every corner | >= 0 | +0.077 ns (fast) | run 14 |
| pep_chip setup slack, shift | >= 0 | +0.928 ns (slow) | run 14 |
| pep_chip hold slack, shift | >= 0 | +0.060 ns (fast) | run 14 |
| pep_chip slew, capacitance, fanout | within limits | within limits | run 14 |
| pep_chip port skew and clock slew | 0.5 / 0.6 ns, 150 ps | within limits | run 14 |
| pep_chip static IR drop | <= 2.0% | 1.03% (VDD) | run 14, fed at the supply pads |
| pep_chip DRC | clean | clean (672 Pad.fR markers at the bond pads not counted) | run 14 |
| pep_chip LVS | clean | clean, 26 items; pep_beam by its own run | run 14 |
| pep_chip routing | clean, signals on Metal1 to Metal5 | clean | run 14 |
| Throughput, both ports at 50 M words/s | >= 100 Mevent/s | 100 | chip bench, `test=workload` |
| Frame close to record and new window | <= 272 cycles | 163 | beam bench, `test=workload` |
| Coverage, lines and branches | >= 90% | pep_chip 99.5%, 99.5%; pep_beam 100%, 100% | CI on the landing commit |
| Mutants caught, general and control | 85% and 70% | pep_chip 90%, 80%; pep_beam 90%, 95% | CI on the landing commit |
| Chip die (52% at the first floorplan) | from the frozen netlist | 3,240 x 2,095.92 um | specification 11.2 |
| Flat timing with pads and 10 pF, both modes | no negative slack | hold -0.018 ns (slow), -0.014 ns (fast) in both modes; every interface budget met; 58 nets without parasitics (open) | run 15, `make flat-timing` |
| Clock skew at the chip's registers | 0.3 ns core, 0.4 ns port clocks | 0.372 ns rising, 0.819 ns falling, tdc_b falling 0.989 ns (open) | run 15, `make clock-report` |
| DC current density, VDD and VSS | within the LEF limits | 72.4% and 76.2% (Metal1); IO supplies without currents (open) | run 15, `make current-density` as corrected at the landing commit |
| Scan shift through both chains | every bit after the chain length | 4,492 cycles, 0 wrong | run 15, `make scan-shift` |

## Closed and open

Closed: the specification, interface description and review table (rows
R1 to R23, the second review's six cases among them); both Murphi models;
the RTL of both levels, frozen; the reference model and generated cases;
both benches with coverage and mutants in CI; scan insertion in two
balanced chains through the chip and both blocks, with its shift simulation;
the project's clock-tree step (macro clock pins set against the registers'
mean arrival, the falling-edge port registers on branches of their own,
constraints read again after the tree, repair), shift-mode hold repair
after the tree, and the repair round on the routed chip; routing and GDS of
both levels; the chip's seal ring and fill (reaching inside the blocks);
sign-off of both levels (SIGNOFF PASS, runs 10 and 14) with the figures
recorded; `make signoff` from a clean checkout (run 15); the project's
checks for utilization, clock skew and insertion, current density, flat
timing and the floorplan and scan targets, each with its fault target.

Open, each in signoff/pending: flat timing (hold and setup misses that the
block's views hide, and routed nets that neither extraction covers), the
clock report (the core's falling-edge registers, `tdc_b_clk`'s
falling-edge registers and the blocks' registers against the chip's mean),
and the current density of the IO supplies, for which sign-off writes no
current file (a 'tool:' row). The rebuilt databases of run 15 differ
slightly from runs 10 and 14; the cause was not traced.

signoff/pending lists every open item with its figure and reason.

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
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, and every project check below; hours |
| `make beam-final`, `make beam-abstract` | pep_beam to GDS, and its views one corner a session |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-final` | pep_chip by stage, each saved and redone only when its inputs change; `chip-eco` is the repair round on the routed chip |
| `make chip-gds` | the chip GDS with seal ring and fill |
| `make scan-shift` | shifts a pattern through both scan chains in Verilator |
| `make reset-xcheck` | four-state reset simulation of `pep_chip` in Icarus |
| `make flat-timing` | the whole chip in OpenSTA with both `pep_beam` copies, pads and 10 pF, both modes, slow and fast |
| `make utilization`, `make clock-report`, `make current-density` | utilization at the floorplan, clock skew and insertion delay, DC current density against the technology LEF |
| `make beam-check`, `make chip-check` | holds a placed level to its floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI) |
| `make bench` | both benches through `signoff` |
| `make picture` | the layout picture above |
| `make cases` | checks that the generated bench cases are current |

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. `make signoff` was run whole from a clean
checkout of commit 1c752b4 (run 15, 3 h 22 min); its own checks' figures
are the ones in the table above.

build/ is meant to be a link to a folder under /var/cache; each stage is
redone only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the chip bench and the beam bench |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | generated bench inputs and their generator, and bad inputs for the project's checks |
| flow/ | constraints by mode, ORFS settings and Tcl hooks |
| scripts/ | CI steps, the project's own checks, chip finishing, layout picture |
| signoff/ | locked limits, configurations and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and recorded sign-off figures |
