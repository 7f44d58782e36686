# Canary-COB complex-order book slice

`cob_slice` is the complex-order book slice of an options exchange's
matching-engine ASIC. It takes orders and cancels of strategies of up to four
legs from the sequencer on a 256-bit link, puts each in canonical form, finds
its book through a hashed directory of 256 signatures, and matches it by price
and time against the opposite side of that book. Fills and acknowledgements
leave on a 128-bit report link, and changes of each book's best level on a
64-bit top-of-book link. The block is built flat in ASAP7 at 1.175 GHz
(0.851 ns), with about 72,000 logic cells and 23 SRAM macros, and is taken from RTL
to GDS in two outlines: the base, and one reduced by an 8% east strip.

![Routed layout of the base outline, release 1.1](runs/017-release-1.1-base.png)

## Release 1.2, in progress

Release 1.2 adds a cancel-only mode (specification section 4.5): a new
register `MODE` at 0x018 whose bit 0 makes the slice reject new orders
with reason 11 while cancels go through, a counter `REJECTS_11` at
0x06C, and the `ID` 0x434F4202. It is made as an ECO on both routed
layouts of release 1.1, which stay as they are and rebuild from the
frozen RTL and scripts. The RTL, model and testbench changes are the
patch `eco/cancel_only.patch`, which make applies to a copy under the
build folder. The layout change is the stage `flow/eco.tcl` (`make eco`,
`make eco OUTLINE=reduced`), which joins 232 cells (33 scan flops) to each
routed database without moving a start cell, and routes the joined nets
again with no router violation. The sign-off configurations are
`signoff/cob_slice_eco.toml` and `signoff/cob_slice_reduced_eco.toml`.
The record is `runs/018-eco-cancel-only.rst`.

Release 1.2 is not declared yet, and no ECO configuration has reached
SIGNOFF PASS. The patched bench passes its 11 runs, and the project's own
checks pass on both ECO layouts, among them the chain check (core chains
964 to 965 flops), the scan shift, the equivalence with the patched RTL
and the clock report (mean insertion at existing registers within 0.1 ps
of release 1.1's). The first sign-off runs of the ECO layouts passed
equivalence with the patched synthesis and RTL, the frozen-layout check,
crossings, slack, LVS and DRC, and failed on slew at the added cells,
which the stage now avoids. The sign-off of the final layouts was stopped
without a verdict (record 018). Its whole run with `--record`, the
hand-off views rebuilt from the ECO databases, the timing-model arcs
measured again on them, and the release run from a fresh clone are still
to come.

## Release 1.1

Release 1.1 is commit 0bf4cf3. Its figures come from one run on a fresh
clone of that commit with an empty build folder: `make test`, then
`make signoff` without `--record` (runs 061 and 062), then the sign-off of
each outline under the release bars (runs 063 and 064). The record is
`runs/017-release-1.1.rst`, and the cause and fix of the reduced
outline's tree are in `runs/016-reduced-tree.rst`. The RTL is frozen at
commit c3a3be7 and the testbench is locked; the synthesized netlist is the
one of release 1.0. Against release 1.0, the memories' setup and hold
checks now carry the 10% derate of their typical-only view, and the
reduced outline's tree is rebuilt with the base's hold cells taken out
and the registers of each base leaf joined on one leaf again. The commits
after 0bf4cf3 and up to 2ca3b33 change only documents, run records and
the list of open items. Later commits add release 1.2's ECO; they leave
the RTL, testbench and flow scripts of release 1.1 as they are, and
build the same 1.1 layouts.

| Target | Limit | Base | Reduced |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.851 ns, slack at least 0 | setup +38.7 ps | setup +41.5 ps |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 | +13.6 ps (FF) | +15.2 ps (FF) |
| Skew of the port registers | at most 5% of the period (42.6 ps) | 8.8 ps | 16.8 ps |
| Throughput | at most 2.0 cycles per order | 1.994 | 1.994 |
| First report on an idle slice | at most 15 cycles | 15 | 15 |
| Size | about 80,000 cells (160,000 at most) | 72,053 logic cells, 83,604 placed, `LEVELS` = 16 | 72,053 logic, 84,726 placed |
| SLVT share | at most 28% of cells | 1.3% | 3.1% |
| Static IR drop | at most 3% a rail | 2.20% | 2.19% |
| Outline | 232.956 x 348.570 um, and 8% less in width | 81,201 um2 | 74,708 um2 |
| Utilization of the reduced outline | 58% | 52.6% of the base core | 57.1% routed, 56.9% placed |
| DRC and LVS | clean | no marker outside the stock cells' own, LVS clean | same |
| Router violations | none | 0 | 0 |
| Pins and memories kept at the outline change | unchanged, east pins with the edge | | 537 pins kept, 34 moved, 23 memories kept |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 95% | 96.7%, 95% |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% |
| Power over the workload | not limited | 219.9 mW, 178.2 mW of it in memories (estimate) | 219.0 mW (estimate) |
| Clock tree of `clk`, buffers and depth | reduced: no deeper than the base | 1,298, 10 to 15 | 1,010, 8 to 11 |
| Clock insertion delay, mean at registers | reduced: no longer than the base at SS | 407 ps SS, 246 ps FF | 382 ps SS, 234 ps FF |
| Hold cells | reduced: at most 10% over the base | 4,661 | 5,256 (12.8% over, pending) |

**Closed.** Both outlines give SIGNOFF PASS in the whole sign-off and
under the release bars, and the project's own scripts pass 17 of 17. The
memories' checks are derated (design review finding K1). The reduced
outline's tree is no deeper than the base's and its mean insertion delay
at SS is 25 ps shorter; against release 1.0 it lost 2 to 4 levels, 51 ps
of insertion delay at SS, 2,193 hold cells and 68 um2 of cell area. Each
outline's setup slack at SS and hold slack at FF is within 2 ps of
release 1.0's or better, and the hold repair margin stays 16 ps. The
hand-off package of each outline is rebuilt by `make views` and
`make views-reduced` and listed in section 7 of the integration notes,
with the closure note and the insertion delays that the chip balances to
in section 8.

**Open.** The reduced outline's hold cells stay 12.8% over the base's,
against the 10% of its target: the miss stands in `signoff/pending` with
its cause. The base did not gain: with the memories' check derate the
tree builder built it a tree of 1,298 buffers and 10 to 15 levels where
release 1.0 had 812 and 7 to 10, with 53 ps more insertion delay, 2.3 mW
more clock power and 156 um2 more cell area (record 016, section 5). The
reduced outline's skew over the registers is 40.2 ps at SS, above the
30 ps bound given to the tree builder, and its register clock slew
42.0 ps at TT. Memory timing, power and drop rest on the memories'
typical-only views and are estimates. The first report leaves exactly at
its 15-cycle bound. No test patterns were generated. Mutant 104 survives
on the reasoning that no book is ever crossed, which every bench run
checks but nothing proves. The reduced outline's utilization is under the
58% that it was derived for. Two minor findings of the clock plan's
review stay open (design review, section 4). The timing models' arcs in
section 7.5 of the integration notes were measured on release 1.0's
layouts and not again. The other risks are listed in section 8.5 of the
integration notes.

## Release 1.0

Release 1.0 is commit ad58f2a (runs 037 to 040, record
`runs/015-release.rst`), with setup slack +33.4 and +40.6 ps and hold
slack +15.4 and +12.7 ps in the base and reduced outlines. Its
`runs/signoff.csv` still holds runs 025 and 026, so a plain `make signoff`
there fails on the record check alone; it rebuilds to SIGNOFF PASS from
commit 1907272, as the section on building says.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cob_slice` |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of the bench's cases |
| `tests/cases/` | Case files written by the generator |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `eco/` | Release 1.2's patch of the RTL, model and testbench, the logic that the layout ECO adds, and its make rules |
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
| `make signoff` | Rebuilds both outlines of release 1.1, then both ECO layouts of release 1.2, and their views, from a clean checkout, and runs the four sign-off configurations and the project's scripts |
| `make eco-src`, `make eco-bench`, `make eco-mutants` | The patched copy of release 1.2, and its bench, mutants and coverage under sign-off |
| `make eco`, `make eco-final`, `make eco-views` | The ECO stage on the routed base database, its GDS and its hand-off views (`OUTLINE=reduced` or `-reduced` for the other outline) |
| `make eco-paths` | The worst setup and hold paths through the ECO's logic |
| `make proofs` | The equivalence proofs of the two surviving mutants and the crossed-book fault run (outside CI) |
| `make worst-paths` | The worst setup and hold endpoints of both outlines' last sign-off, after `make signoff` |
| `make picture-final` | A picture of the routed base layout (`OUTLINE=reduced` for the other) |
| `make clock-report`, `make hold-report` | The routed layout's clock tree figures at SS and FF, and its hold cells by endpoint class (`-reduced` for the other outline) |
| `make tree-paths` | The routed tree's levels, fanouts and deepest paths, and how many scan hops join two leaves |

To rebuild release 1.1 from nothing, clone the repository, check out
commit 0bf4cf3 (or 2ca3b33, whose changes are documents), and run
`make test`, then `make signoff`, then
`signoff run signoff/cob_slice.toml --release` and
`signoff run signoff/cob_slice_reduced.toml --release`, each with an
`--out` folder of its own. On 15 cores with the default 8 threads and 8
jobs the whole sequence took about 4.9 hours in the release run (record 017), against 2.5 hours for release 1.0 on an earlier machine.
The layouts repeat exactly at the same thread count; the clock tree
builder's result changes with it.

To rebuild release 1.0 from nothing, clone the repository, check out
commit 1907272, and run `make test` and then `make signoff`. The release
bars are then applied with `signoff run signoff/cob_slice.toml --release`
and `signoff run signoff/cob_slice_reduced.toml --release`. On 15 cores
with the default 8 threads the whole sequence took about 2.5 hours.
Commit ad58f2a itself builds the same layouts, but its `runs/signoff.csv`
still holds runs 025 and 026, so a plain `make signoff` there ends in
SIGNOFF FAIL on the record check alone (cell area 12,404 against 12,998
um2 and setup slack 33.4 against 70.1 ps in the base, 12,594 against
13,312 um2 and 40.6 against 60.7 ps in the reduced outline). The record of
runs 037 and 038 was first committed at 1907272, whose other changes from
ad58f2a are documents, run records and a picture target. A whole
`make signoff` from 1907272 was not run as such: its record holds the
figures that the release run of ad58f2a gave.

The build folder `build/` holds every generated result and is not committed.
Open items stand in `signoff/pending`, each with its figure.
