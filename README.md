# Canary-COB complex-order book slice

`cob_slice` is the complex-order book slice of an options exchange's
matching-engine ASIC. It takes orders and cancels of strategies of up to four
legs from the sequencer on a 256-bit link, puts each in canonical form, finds
its book through a hashed directory of 256 signatures, and matches it by price
and time against the opposite side of that book. Fills and acknowledgements
leave on a 128-bit report link, and changes of each book's best level on a
64-bit top-of-book link. The block is built flat in ASAP7 at 1.175 GHz
(0.851 ns), with about 72,000 cells and 23 SRAM macros, and is taken from RTL
to GDS in two outlines: the base, and one reduced by an 8% east strip.

![Placed layout of the base outline](runs/008-signoff-placed.png)

## Targets and results

The table gives each target of the specification against the figure
measured on the base outline, by the run named in the last column (records
in `runs/`). Run 008 is the first whole sign-off, on the layout of commit
540d672.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.851 ns, slack at least 0 | setup +61.8 ps | 008, sign-off `slack` |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 | +6.3 ps (FF) | 008, sign-off `slack` |
| Throughput | at most 2.0 cycles per order | 1.994 | bench `workload` |
| First report on an idle slice | at most 15 cycles | 15 | bench runs |
| Size | about 80,000 cells (160,000 at most) | 72,053 logic cells, `LEVELS` = 16 | 008, sign-off `size` |
| SLVT share | at most 28% of cells | 1.4% | `scripts/check_vt.py` on run 007 |
| Static IR drop | at most 3% a rail | 1.18% | 008, sign-off `ir` |
| Utilization of the reduced outline | 58% at freeze | 53.4% placed, base 50.4% routed | `scripts/check_floorplan.py`, 008 |
| DRC and LVS | clean | 0 markers outside the stock rules, LVS clean | 008, sign-off `drc`, `lvs` |
| Router violations | none | 0 | 008, sign-off `routing` |
| Mutants | 85% of 30, 70% of 20 | 90%, 80% | 008, sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 99.6% | 008, sign-off `coverage` |
| Power over the workload | not limited | 218 mW, 178 mW of it in memories (estimate) | 008, sign-off `power` |

**Status.** The slice is not signed off. The first whole sign-off (run 008)
passed 27 checks and failed two: gate-level simulation, where the bench
judged the links before the first reset had acted (the bench is mended, and
the check then passed 20 of 20 on the same netlists), and the figure
record, which needs a whole run with `--record`. Each open item, with its figure, stands in
`signoff/pending`. The RTL is not frozen yet, the base outline is still
the plan's first derivation, and the reduced outline has not been built.
Memory timing, power and drop figures rest on the memories' typical-only
views and are estimates.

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
