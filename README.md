# Canary-COB complex-order book slice

`cob_slice` is the complex-order book slice of an options exchange's
matching-engine ASIC. It takes orders and cancels of strategies of up to four
legs from the sequencer on a 256-bit link, puts each in canonical form, finds
its book through a hashed directory of 256 signatures, and matches it by price
and time against the opposite side of that book. Fills and acknowledgements
leave on a 128-bit report link, and changes of each book's best level on a
64-bit top-of-book link. The block is built flat in ASAP7 at 1.175 GHz
(0.851 ns), with about 79,000 logic cells and 23 SRAM macros, and is taken from RTL
to GDS in two outlines: the base, and one reduced by an 8% east strip.

![Routed layout of the base outline, release 1.2](runs/019-release-1.2-base.png)

## Revision B, in progress

The head is revision B, the next full implementation, to be release 1.3.
The cancel-only mode of release 1.2 (specification section 4.5) is part of
the mainline RTL, model and testbench, and the block is synthesized, placed
and routed from that RTL in both outlines. The clock of `clk` is built to a
planned structure, a trunk and H-tree to 16 taps with the tree builder's
subtrees below them (specification section 10.1), 46 islands of spare
cells are placed for metal-only changes (section 9.5), the base keeps the
east strip free of cells, and the reduced outline is the base's routed
layout with the strip cut off (section 9.6).

Against release 1.2 the head also mends two faults seen at the ports. The
pool keeps copies of the rows that orders last wrote, so a link patch needs
no read of a busy macro, and its write buffers hold five rows. With the
free entries in one macro, the engine now keeps one order every two cycles
in the two cases that release 1.2 failed, appends to six levels in turn
and partial fills amid middle cancels. A pool entry stores its client
tag mixed with a key of its level, so a late cancel of an order whose
handle a new order took is rejected with reason 10. Both mends are
partial. A late cancel is still acknowledged when its level holds two or
more orders and the new order, at another level, has a tag that pairs
with the cancel's tag through the two levels' keys. Appends to ten or more levels in turn, and middle cancels,
on levels whose entries lie in one macro still hold the engine below the
rate.
These three cases are open faults of the design, each shown by a run of
`make open-faults` that fails on the RTL and listed in `signoff/pending`.
They stand because the pool that the requirements fix, four single-port
256x64 macros with a 64-bit entry, has no bit left to name an entry's
level and too few accesses for those mixes (integration notes, section
4.3, and run record `runs/022-open-faults.rst`). The copies also take the
reduced outline's utilization to 59.5%, against 58%, and three tries on
synthesis and repair (runs 111 to 113) did not bring it back.

The table gives the targets of revision B against release 1.2. The
sign-off figures come from one `make signoff SIGNOFF_FLAGS=--record` of
commit 7e177c4 (runs 106 and 107, one configuration after the other), and
the flow's figures from the same layouts (run 105), whose files the later
commits rebuild unchanged, as run record `runs/021-pool-and-cancel.rst`
gives them. Both configurations ended in SIGNOFF OPEN: every check passed
but the goals on power, which stand in `signoff/pending` with the other
misses. Revision B is not signed off and not released.

| Target of revision B | Bound | Release 1.2, base / reduced | Revision B, base / reduced |
|---|---|---|---|
| Throughput, sign-off's bench | at most 2.0 cycles per order | 1.998 | 1.998, and 1.989 to 1.998 in the nine windows of `pool_rate` |
| Throughput, one-macro levels | at most 2.0 cycles per order | - | up to 2.853 for appends and 4.329 for middle cancels (`make open-faults`, open fault) |
| First report on an idle slice | at most 15 cycles | 15 | 15 |
| Late cancel of a reused handle | rejected with reason 10 | acknowledged | rejected (`directed` run), but acknowledged when the new order's tag pairs with the cancel's through the two levels' keys (`make open-faults`, open fault) |
| Setup slack at SS, sign-off | at least +36.8 / +40.6 ps | +36.8 / +40.6 ps | +45.9 / +45.9 ps |
| Hold slack at FF, sign-off | at least 0 | +13.6 / +14.4 ps | +12.8 / +12.8 ps |
| Size | about 80,000 cells (160,000 at most) | 83,854 / 84,974 placed | 79,461 synthesized, 96,303 placed with taps and spares |
| SLVT share | at most 28% of cells | 1.3% / 3.1% | 14.8% / 14.8% |
| Static IR drop | at most 3% a rail | 2.20% / 2.18% | 2.43% / 2.43% |
| Utilization of the reduced outline | 58% | 57.1% | 59.5% (missed, pending; 58.8% at best in trials 111 to 113) |
| Mean insertion at registers, SS | at most 340 ps, within 10 ps of the specification's figure | 407 / 382 ps | 349.6 / 349.6 ps (missed, pending) |
| The two outlines' means | within 10 ps at SS and FF | 25 ps apart | 0.0 ps at SS and FF |
| Skew over registers, SS | at most 30 ps | 30.4 / 40.2 ps | 18.6 / 18.6 ps |
| Levels from root to register | the same, give or take one | 10 to 15 / 8 to 11 | 19 registers more than one off the usual 10 (missed, pending) |
| Buffers of `clk` | at most 1,000 | 1,298 / 1,010 | 1,428 (missed, pending) |
| Memories ahead of their capture registers | 30 to 90 ps at SS, at least 30 ps at FF | 38 to 74 / 36 to 76 ps at SS | 48.0 to 77.3 ps at SS, 20.8 ps least at FF (missed, pending) |
| Hold cells | at most 4,677, reduced at most 10% over the base | 4,677 / 5,268 | 4,382 / 4,382 |
| Clock power, sign-off | at most 10.85 / 9.86 mW | 10.85 / 9.86 mW | 14.41 / 14.41 mW (missed, pending) |
| Power over the workload, sign-off | at most 219.4 / 218.5 mW | 219.4 / 218.5 mW | 227.5 / 227.5 mW, estimate (missed, pending) |
| Spare cells | about 40 islands on a 35 um grid | none | 46 islands, checked on both layouts |
| Repeatability | structure and figures at 4 and 8 threads | moves | routed base identical at 4 and 8 threads (`make repeatability`, run 109) |
| Mutants and coverage | 85% of 30, 70% of 20; 90% of lines and branches | 96.7%, 95%; 100%, 99.6% | 96.7%, 95%; 100%, 99.7% |

## Release 1.2

Release 1.2 is commit 0000116. It adds a cancel-only mode: a register
`MODE` at 0x018 whose bit 0 makes the slice reject new orders with reason
11 while cancels go through, a counter `REJECTS_11` at 0x06C, and the `ID`
0x434F4202. It was made as an ECO on both routed layouts of release 1.1,
with the RTL, model and testbench changes as a patch that make applied to a
copy, and signed off by the configurations `cob_slice_eco` and
`cob_slice_reduced_eco` (record `runs/018-eco-cancel-only.rst`). The
figures come from one run on a fresh clone of 0000116 with an empty build
folder: `make test`, then `make signoff` without `--record` (runs 071 to
074, all four configurations), then the sign-off of both ECO
configurations under the release bars (runs 075 and 077), recorded in
`runs/019-release-1.2.rst`. The table gives the ECO layouts against the
specification's limits.

| Target | Limit | Base | Reduced |
|---|---|---|---|
| Clock `clk`, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.851 ns, slack at least 0 | setup +36.8 ps | setup +40.6 ps |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 | +13.6 ps (FF) | +14.4 ps (FF) |
| Skew of the port registers | at most 5% of the period (42.6 ps) | 8.6 ps | 16.9 ps |
| Throughput | at most 2.0 cycles per order | 1.998 | 1.998 |
| First report on an idle slice | at most 15 cycles | 15 | 15 |
| Size | about 80,000 cells (160,000 at most) | 83,854 placed, 250 of them added by the ECO, `LEVELS` = 16 | 84,974 placed, 248 added |
| SLVT share | at most 28% of cells | 1.3% | 3.1% |
| Static IR drop | at most 3% a rail | 2.20% | 2.18% |
| Outline | 232.956 x 348.570 um, and 8% less in width | 81,201 um2 | 74,708 um2 |
| Utilization of the reduced outline | 58% | 52.6% of the base core | 57.1% |
| DRC and LVS | clean | no marker outside the stock cells' own, LVS clean | same |
| Router violations | none | 0 | 0 |
| Pins and memories kept at the outline change | unchanged, east pins with the edge | | 537 pins kept, 34 moved, 23 memories kept |
| Mutants, patched design | 85% of 30, 70% of 20 | 96.7%, 95% | 96.7%, 95% |
| Coverage, patched design | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% |
| Power over the workload | not limited | 219.4 mW, 178.1 mW of it in memories (estimate) | 218.5 mW (estimate) |
| ECO: cells moved, removed, added | 0, at most 300, at most 467 | 0, 0, 250 | 0, 0, 248 |
| ECO: nets routed again | at most 744 | 487 | 472 |
| ECO: setup at SS and hold at FF | at most 5 ps below release 1.1 | -1.8 ps, 0 ps | -0.8 ps, -0.8 ps |
| ECO: mean insertion delay at existing registers | moves at most 2 ps | +0.1 ps SS, 0 FF | 0 SS, +0.1 ps FF |
| Clock tree of `clk`, buffers and depth | reduced: no deeper than the base | 1,298, 10 to 15 | 1,010, 8 to 11 |
| Clock insertion delay, mean at registers | reduced: no longer than the base at SS | 407 ps SS, 246 ps FF | 382 ps SS, 234 ps FF |
| Hold cells | reduced: at most 10% over the base | 4,677 | 5,268 (12.6% over, pending) |

Release 1.2 closed with all four configurations at SIGNOFF PASS in one
`make signoff`, both ECO configurations passing under the release bars, and
the project's own scripts at 34 of 34. It left open the reduced outline's
hold cells (12.6% over the base's, against 10%), the base tree of 1,298
buffers in 10 to 15 levels, 40.2 ps of skew over the reduced outline's
registers, and a patched RTL implemented only as an ECO. Revision B takes
up the last three.

## Release 1.1

Release 1.1 is commit 0bf4cf3. Its figures come from one run on a fresh
clone of that commit with an empty build folder: `make test`, then
`make signoff` without `--record` (runs 061 and 062), then the sign-off of
each outline under the release bars (runs 063 and 064), with setup slack
+38.7 and +41.5 ps and hold slack +13.6 and +15.2 ps in the base and
reduced outlines. The record is `runs/017-release-1.1.rst`, and the cause
and fix of the reduced outline's tree are in `runs/016-reduced-tree.rst`.
The RTL is frozen at commit c3a3be7 and the testbench is locked; the
synthesized netlist is the one of release 1.0. Against release 1.0, the
memories' setup and hold checks carry the 10% derate of their
typical-only view, and the reduced outline's tree is rebuilt with the
base's hold cells taken out and the registers of each base leaf joined
on one leaf again. The commits after 0bf4cf3 and up to 2ca3b33 change
only documents, run records and the list of open items. Release 1.2's
commits leave the RTL, testbench and flow scripts of release 1.1 as they
are, and build the same 1.1 layouts, which runs 073 and 074 signed off
again.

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
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | What names the project's synthesis, place-and-route, simulation and equivalence tools, and their versions (`tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | Release 1.2's ECO scripts, patch and configurations, outside the build and CI; they run at commit 0000116 (`eco/README.rst`) |

## Building and testing

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off and the only source of a SIGNOFF PASS, the four
tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs, each counted, ending on a passed and failed line |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make open-faults` | The runs of the open faults at 16 and 8 levels, each held to its row in `signoff/pending` (in CI) |
| `make final` | Synthesis, floorplan, scan, placement, clock tree, routing and GDS of the base outline |
| `make reduced` | The reduced outline, cut from the base's routed database with the east pins' nets routed again |
| `make views`, `make views-reduced` | Hand-off views of each outline, written from its routed database and checked |
| `make signoff` | Rebuilds both outlines and their views from a clean checkout, and runs both sign-off configurations one after the other and the project's scripts |
| `make model-arcs` | One output's clock-to-output and one input's setup, in the routed block and in each corner's timing model of its package (`-reduced` for the other outline) |
| `make proofs` | The equivalence proofs of the two surviving mutants and the crossed-book fault run (outside CI) |
| `make worst-paths` | The worst setup and hold endpoints of both outlines' last sign-off, after `make signoff` |
| `make picture-final` | A picture of the routed base layout (`OUTLINE=reduced` for the other) |
| `make clock-report`, `make hold-report` | The routed layout's clock tree figures at SS and FF, and its hold cells by endpoint class (`-reduced` for the other outline) |
| `make tree-paths` | The routed tree's levels, fanouts and deepest paths, and how many scan hops join two leaves |
| `make check-spares` | Every spare island of `flow/cob_slice.spares` and its connections in the routed layout (`-reduced` for the other outline) |
| `make repeatability` | The base built again at 4 threads in `build/repeat`, its trunk, H-tree and clock figures held to the build at 8 |
| `make clock-picture` | A picture of the clock structure and spare islands of the routed layout |

Each earlier release rebuilds from its own commit, with its own RTL,
testbench and flow. The locked copies hold the limits and the scan shift
testbench with its cell models, which no release changed, and no longer
`rtl/` or the main testbench, so at the commits of releases 1.2, 1.1 and
1.0 the sign-off check `lock` passes (`signoff run signoff/cob_slice.toml
--only lock` at 0000116, 0bf4cf3 and 1907272: 3 of 3 items each).

To rebuild release 1.2 from nothing, clone the repository, check out
commit 0000116,
and run `make test`, then `make signoff`, then
`signoff run signoff/cob_slice_eco.toml --release` and
`signoff run signoff/cob_slice_reduced_eco.toml --release`, each with an
`--out` folder of its own. On 15 cores with 8 threads for the flow, 6
jobs for each sign-off run and the two release runs one after another,
the whole sequence took 2 hours 54 minutes in the release run (record
019). Side by side, the two release runs ran out of this machine's 48 GB.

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
