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

STATUS_PLACEHOLDER

## Targets and results

The table gives the targets against the measured results. The block's
figures come from run 17 (`signoff run --release` of the block rebuilt from
a clean clone, identical to run 10's signed-off block), the chip's from
run 17 unless another run is named, and the bench figures from the commit
that lands this README.

TABLE_PLACEHOLDER

## Closed and open

CLOSED_PLACEHOLDER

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
| `make signoff RUN_LABEL="run N"` | both levels from the RTL to GDS, `signoff run` on each, the I/O timing table named after the run, every project check below and the hand-off views; hours |
| `make beam-final`, `make beam-abstract` | pep_beam to GDS, and its views one corner a session |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-eco`, `chip-final` | pep_chip by stage, each saved and redone only when its inputs change; `chip-eco` is the repair round on the routed chip, the blocks' clock centring first |
| `make chip-gds` | the chip GDS with seal ring, fill and the bond pads' exit metal on the top metals |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, each LEF and Liberty read back |
| `make pad-list`, `make io-timing RUN_LABEL="run N"` | the pad list and bond plan, and the I/O timing table, written from the final chip; `pad-list-check` and `io-timing-check` compare them with doc/ |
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

Each project check has a `-fault` target that runs it on a bad input and
succeeds only if the check fails. `make signoff` was last run whole from a
clean checkout at commit 1c752b4 (run 15, 3 h 22 min). Run 17 ran its steps
one by one in a clean clone, with `signoff run --release` for both levels
(runs/r17_release.rst).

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
