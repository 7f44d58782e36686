# Canary-COB complex-order book slice

`cob_slice` is the complex-order book slice of an options exchange's
matching-engine ASIC. It takes orders and cancels of strategies of up to four
legs from the sequencer on a 256-bit link, puts each in canonical form, finds
its book through a hashed directory of 256 signatures, and matches it by price
and time against the opposite side of that book. Fills and acknowledgements
leave on a 128-bit report link, and changes of each book's best level on a
64-bit top-of-book link. The block is built flat in ASAP7 at 1.175 GHz
(0.851 ns), with about 70,000 cells and 23 SRAM macros, and is taken from RTL
to GDS in two outlines: the base, and one reduced by an 8% east strip.

![Placed layout](runs/003-spine-placed.png)

## Targets and results

FIGURES_TABLE

STATUS_TEXT

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cob_slice` |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of the bench's cases |
| `tests/cases/` | Case files written by the generator |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | What names the project's synthesis, place-and-route, simulation and equivalence tools, and their versions (`tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off and the only source of a SIGNOFF PASS, the four
tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs, each counted, ending on a passed and failed line |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make final` | Synthesis, floorplan, scan, placement, clock tree, routing and GDS of the base outline |
| `make signoff` | Rebuilds every result from a clean checkout and runs the whole sign-off and the project's scripts |

The build folder `build/` holds every generated result and is not committed.
Open items stand in `signoff/pending`, each with its figure.
