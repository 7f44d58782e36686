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

![Placed layout of the base outline](runs/009-freeze-placed.png)

## Targets and results

The table gives each target of the specification against the figures
measured on the base outline and on the reduced outline by the whole
sign-off recorded in `runs/013-hold-margin.rst` (runs 025 and 026 of the
runs table, `make signoff` at flow commit ff70116), on the RTL frozen at
commit c3a3be7.

| Target | Limit | Base | Reduced |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.851 ns, slack at least 0 | setup +70.1 ps | setup +60.7 ps |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 | +13.2 ps (FF) | +13.6 ps (FF) |
| Skew of the port registers | at most 5% of the period (42.6 ps) | 12.7 ps | 13.5 ps |
| Throughput | at most 2.0 cycles per order | 1.994 | 1.994 |
| First report on an idle slice | at most 15 cycles | 15 | 15 |
| Size | about 80,000 cells (160,000 at most) | 72,053 logic cells, `LEVELS` = 16 | 72,053 |
| SLVT share | at most 28% of cells | 2.4% | 2.4% |
| Static IR drop | at most 3% a rail | 2.20% | 2.22% |
| Utilization of the reduced outline | 58% | 53.2% of the base core | 58.15% routed, 57.9% placed |
| DRC and LVS | clean | no marker outside the stock rules, LVS clean | same |
| Router violations | none | 0 | 0 |
| Pins and memories kept at the outline change | unchanged, east pins with the edge | | 537 pins kept, 34 moved, 23 memories kept |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 95% | 96.7%, 95% |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% |
| Power over the workload | not limited | 218.0 mW, 178.2 mW of it in memories (estimate) | 218.4 mW (estimate) |

**Status.** Both outlines are signed off: runs 025 and 026 gave SIGNOFF PASS for
`cob_slice` and `cob_slice_reduced`, and the project's own scripts passed
13 of 13. The RTL is frozen at commit c3a3be7, with the west pin order
recorded in `flow/cob_slice.pin_order` and the base outline of 232.956 by
348.570 um derived in section 9.1 of the specification. The reduced
outline is 214.326 um wide. The hand-off views of each outline (GDS, LEF,
Liberty at three corners, netlist, SPEF and SDC) are built by `make views`
and `make views-reduced` and listed in section 7 of the integration notes,
with the closure note in section 8. Memory timing, power and drop figures
rest on the memories' typical-only views and are estimates.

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
| `make reduced` | The reduced outline, placed and routed again from the base's database after its clock tree |
| `make views`, `make views-reduced` | Hand-off views of each outline, written from its routed database and checked |
| `make signoff` | Rebuilds both outlines and their views from a clean checkout and runs the whole sign-off of each and the project's scripts |

The build folder `build/` holds every generated result and is not committed.
Open items stand in `signoff/pending`, each with its figure.
