# Sosnar-ATTN

Sosnar-ATTN is the attention engine of one compute core of a datacenter
inference accelerator. It runs single-head attention of dimension 64 over a
256-key window held on chip: inbound BF16 keys, values and queries are
converted to MXINT8, four identical tiles score one key and accumulate one
value per cycle with a running maximum and base-2 weights, and a normalizer
merges the four partial results and returns BF16 rows. It is built in ASAP7
at 850 MHz (1,176 ps) at SS as four hardened tiles (`attn_tile`), one hardened
normalizer (`attn_norm`) and a top level (`sosnar_attn`), with 12 SRAM macros.
A second speed grade of the same block runs the core clock at 1 GHz
(1,000 ps) at SS; `make GRADE=1g` builds it from the same RTL, netlists and
scripts.

![Top level, routed: four tiles, NORM under the central column, the keep-out north-east of centre](runs/pictures/sosnar_attn-routed.png)

Release 1.3 adds one register by a functional ECO on release 1.2's routed
top, in both grades: `ERR_INFO` at 0x024 records the first framing or
reserved-kind error of the stream (kind, tile, beat, error type), and
`ID[15:8]` reads 0x02 ([doc/interface.rst](doc/interface.rst), "First
stream error"). Its partitions, ports, pins, outline, placement and clock
tree are release 1.2's.

Revision 2 (release 2.0, in progress) is the full rebuild after that ECO.
The change now stands in `rtl/` and `tb/` themselves (release 1.2's sources
with release 1.3's `eco/rtl.patch` and `eco/tb.patch` applied, as the lock
holds them), and the tree has no ECO stage any more. The function, the
register map, `ID` (0x02) and every port are release 1.3's. Until a run of
revision 2 replaces them, the figures below are release 1.3's.

Release 1.3 is built from its own commit: `git checkout bccc843`, then
`make signoff-eco SIGNOFF_RELEASE=--release` and `make handoff ECO=1` (each
also with `GRADE=1g`), with the lock beside the clone.

Release 1.3 is commit `bccc843`, built and judged in run `release-1.3`:
from one clean clone with the lock beside it, `make signoff-eco
SIGNOFF_RELEASE=--release` and `make signoff-eco GRADE=1g
SIGNOFF_RELEASE=--release` rebuilt release 1.2's databases, made the ECO and
judged the partitions and the ECO top against the release bars and the
committed record, and `make handoff ECO=1` (with and without `GRADE=1g`)
wrote both grades' hand-off folders ([runs/release-1.3.rst](runs/release-1.3.rst)).
`attn_tile`, `attn_norm` and the ECO top (`sosnar_attn-eco`,
`sosnar_attn-eco-1g`) give SIGNOFF PASS in both grades, record check
included, every project script in `make signoff ECO=1` passes, and nothing
stands in [signoff/pending](signoff/pending). The ECO's record is run `eco-record` on `da6f86d`
([runs/eco-record.rst](runs/eco-record.rst)); its first passes, goals and
fixes are in [runs/eco-first.rst](runs/eco-first.rst).

![Release 1.3, 850 MHz: the ECO's cells alone with the partitions, in the part of the top that holds them](runs/pictures/sosnar_attn-eco.png)

Release 1.2 (commit `29b358b`, run `release-1.2`) still builds without the
ECO: `make` in either grade gives its top DEF byte for byte (`make
eco-base` checks it against release 1.2's checksums, and did so in runs
`eco-record` and `release-1.3`), and `make signoff SIGNOFF_RELEASE=--release`
passed again with its record check in both grades: the 850 MHz grade on
`2f5f4e0` (in a clone outside the lock's folder, so its lock item was not
applicable) and the 1 GHz grade on `d86abfe` with the lock beside it
(SIGNOFF PASS at all three levels, every script passing, 38 min). The
RTL froze at `f0a0222`; one change since, with its reason, is `58e54f4`, and
`rtl/` was then locked as release 1.2's. Release 1.3 changed the RTL only
through `eco/rtl.patch` (at `bccc843`); revision 2 folds it into `rtl/`.

## Targets

Figures are those of the ECO'd design of release 1.3, from run `eco-record`
on commit `da6f86d` ([runs/eco-record.rst](runs/eco-record.rst)), whose
layouts run `release-1.3` rebuilt byte for byte. The partitions are release
1.2's, so their figures are those of runs `release-1.1` (850 MHz,
[runs/release-1.1.rst](runs/release-1.1.rst)) and `signoff-1g-second`
(1 GHz, [runs/signoff-1g-second.rst](runs/signoff-1g-second.rst)).
Flat figures link the top over both partitions' final netlists with each
level's extracted parasitics. SRAM timing and power rest on typical-only
models with a 10% derate, so figures through the SRAMs are estimates.

| Target | Limit | 850 MHz grade (1,176 ps) | 1 GHz grade (1,000 ps) | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, flat | >= 0 | +42.1 ps (func), +3,574 ps (shift) | +33.2 ps (func), +3,527 ps (shift) | met |
| Hold at SS and FF, both modes, flat | >= 0 | +9.7 ps at FF, +30.8 ps at SS | +6.6 ps at FF, +31.9 ps at SS | met |
| Core-clock insertion delay | <= 600 ps | 340.6 ps at SS | 374.9 ps at SS | met |
| Core-domain skew | <= 100 ps | 33.6 ps at SS, 28.6 ps at FF | 44.0 ps at SS, 24.9 ps at FF | met |
| Partition clock ports (plan) | <= 200 ps, within 20 ps | 4.2 ps apart at SS, 7.1 ps at FF | 6.9 ps apart at SS, 8.2 ps at FF | met |
| Clock slew (plan) | <= 100 ps at every tree pin | 77.4 ps at SS, 56.6 ps at FF | 69.5 ps at SS, 59.8 ps at FF | met |
| Hold buffers | < 8% of cell area | tile 2.82%, NORM 6.29%, top 7.09% | tile 2.81%, NORM 6.13%, top 4.96% | met |
| SLVT share | <= 28% per level | tile 3.02%, NORM 4.23%, top 6.91% | tile 10.55%, NORM 6.02%, top 7.41% | met |
| Starting utilization | TILE 52%, NORM 58% | 52.0%, 57.8% | 52.0%, 57.8% (same netlists) | met |
| Outline (frozen) | tile 11,080, NORM 5,470, top 76,770 um2 | 11,076, 5,466.6, 76,763 um2 | 11,076, 5,466.6, 76,763 um2 | met |
| Plain channels | <= 12 um | 10.00 to 11.04 um | 10.00 to 11.04 um | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | none | none | met |
| Static IR drop | <= 3% (1% partition, 2% top) | tile 0.34%, NORM 0.23%, top 1.34% | tile 0.40%, NORM 0.26%, top 1.49% | met |
| Typical power (sign-off) | -- | 23.70, 3.62, 101.32 mW | 26.36, 4.23, 113.01 mW | -- |
| Final netlists equal to RTL | full proof | every level, the ECO top against the patched RTL, no point open | the same | met |
| Lanes per tile | 8 to 16 | 16 | 16 | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | 19 (row_cycles 275) | met |
| Placed cells | about 135,000 and 12 SRAMs | 129,851 placed (place-first); 156,527 routed, 14,011 of them hold cells | 157,079 routed, 13,038 of them hold cells | near plan when placed, 16% over when routed |

The ECO's own figures, from sign-off's frozen check against release 1.2's
top and the goals set from the synthesized patch before the first ECO run:

| ECO figure | Goal | 850 MHz grade | 1 GHz grade |
|---|---|---|---|
| Cells added (new flops, cones, repair) | <= 272 / 270 | 229 (14 new clock sinks) | 231 (14 new clock sinks) |
| Cells removed | <= 112 / 111 | 102 | 101 |
| Cells resized | 0 | 0 | 0 |
| Cells moved | 0 | 0 | 0 |
| Nets routed again | <= 666 / 660 | 579 | 582 |
| Frozen check (ports, pins, order, outline, placement, clock tree, netlist) | pass | 8 of 8 | 8 of 8 |

Routed counts are without taps and fill. At 16 lanes a tile is 24,528
placed cells (plan 27,000), NORM 18,852 (plan 18,000) and the top's own
logic 12,887 (plan 9,000, of which 4,257 are long-wire buffers). 8 lanes
would give about 18,450 cells a tile, further from the plan, so `LANES`
stays 16. Routed, with the clock trees, hold cells and repair buffers, a
tile is 27,797 cells, NORM 23,439 and the ECO'd top 21,900 in the 850 MHz
grade, and 28,010, 24,052 and 20,987 in the 1 GHz grade.

## Status

Closed:

- Specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
  design review table ([doc/design_review.rst](doc/design_review.rst)) and
  integration notes ([doc/integration.rst](doc/integration.rst)).
- Bit-exact reference model with its accuracy test (`model/`), run in CI.
- RTL of every level at 16 lanes with all 12 SRAMs behind wrappers.
- Testbench with its own reference: twelve runs pass on the RTL and on the
  netlists. Coverage is above 99% of lines and branches at every level, and
  the mutant draws pass at every level.
- Every level rebuilt to GDS and signed off by one `make signoff`, in each
  grade, against the release bars in run `release-1.2`.
- The 1 GHz grade (`make GRADE=1g`): the failing path classes of the grade
  as it first stood, their causes and fixes, with figures before and after
  ([runs/grade-1g.rst](runs/grade-1g.rst)). Both grades read the same
  constraint files, which derive the period and every figure that follows
  from it in one place (`constraints/grade.tcl`), and synthesize the same
  netlists; the grade times the chip's scan inputs for setup in shift only
  (they carry no data in functional use, as the final netlists' proof
  shows) and changes no flow setting. CI synthesizes every level of the
  grade and runs its early sign-off.
- The clock slew limit of 100 ps at SS in every SDC and mode, the trees
  built to it and every tree pin read by `make clock-slew`
  ([runs/clock-slew.rst](runs/clock-slew.rst)).
- The final netlist of every level proven equal to its RTL, the top with the
  partitions as black boxes, and a planted wrong gate seen to fail the proof.
- Flat hold at FF +9.7 ps and flat setup at SS +42.1 ps, above the +7.7 ps
  and +30.6 ps of run `signoff-third` that were to be kept: the port
  budgets now count from wires in every stage after the tree
  ([runs/findings-fifth.rst](runs/findings-fifth.rst)).
- Flat timing across both levels at SS and FF in `func` and `shift`, the
  clock arrival table ([runs/clock-table.rst](runs/clock-table.rst),
  generated), and the project's own area, channel and keep-out measures.
- Scan shift through all 24 chains of the final netlists, and a four-state
  check that no control output is unknown after reset.
- `make handoff`: GDS, timing and LVS netlists, SPEF, resolved SDC, scan
  chain order, partition abstracts with their budgets, flat reports and a
  manifest ([doc/integration.rst](doc/integration.rst)).
- The ERR_INFO ECO (release 1.3) in both grades: specification, a review of
  the change with 26 findings and the check that covers each
  ([doc/design_review.rst](doc/design_review.rst)), RTL and testbench
  patches, the patch computed from the synthesized cones (29 changed and 14
  new registers), the ECO stage on the routed top with every other cell
  locked, new flops on the nearest clock leaf and the nearest core chain,
  repair on the ECO's cells only, goals set before the first ECO run, and
  sign-off with the frozen check against release 1.2's top
  ([runs/eco-first.rst](runs/eco-first.rst), [runs/eco-record.rst](runs/eco-record.rst)).
- The patched bench passes on the patched RTL and, in sign-off's gate-level
  runs, on each grade's ECO netlist; mutants of the patched modules 29 of
  30 and 20 of 20, every line and branch of the new logic reached, and
  thirteen seeded faults each fail it
  ([runs/verification-eco.rst](runs/verification-eco.rst)). The ECO top
  netlist is proven equal to the patched RTL, and a gate planted among the
  ECO's cells fails the proof.
- The top's hold-cell swing (4.99% to 9.19% in the 1 GHz trials) explained
  from the tree stage's hold slack grouped by source and sink: NORM's 1,162
  output endpoints sit at the margin and cross it when the top's rebuilt
  tree moves their capture, and the stream inputs never meet it
  ([runs/hold-share.rst](runs/hold-share.rst), `make hold-groups`). What
  the next full rebuild should change is in the integration notes; the
  frozen flow is unchanged.

Open and known weaknesses:

- The router's own extraction reads about 1 ps more optimistic than
  sign-off's on the paths we compared; the finish stage's 10 ps hold margin
  covers it ([runs/findings-fifth.rst](runs/findings-fifth.rst)).
- The top's hold cells still swing with NORM's clock insertion (explained,
  not fixed): the recommended budget changes need a full rebuild, which the
  frozen design does not get.
- The ECO's 14 flops all joined one clock leaf, whose extra load made the
  top's latest sinks 2.7 ps (850 MHz) and 7.8 ps (1 GHz) later: skew 33.6
  and 44.0 ps against the release's 30.9 and 36.2 ps (limit 100 ps), and
  41.0 ps of slew at the new flops against the tree's 37.5 ps aim.
- At 1 GHz the worst hold at FF, flat and in sign-off, is an ECO scan hop at
  +6.6 ps (release +9.7 ps flat). The ECO stage's own extraction read it at
  +12.6 ps, above its 10 ps margin, so it got no hold cell.
- The first review of the ERR_INFO change was made before the patch, but
  its written findings were lost before they were committed; the table in
  the design review is of a second review on the same inputs, made after
  the patch was written.
- One mutant of the patched modules survives (the staging clock gate's
  enable stuck on), which no port can show.
- The 850 MHz repeat of release 1.2's `make signoff
  SIGNOFF_RELEASE=--release` ran outside the lock's folder, so its lock item
  was not applicable there; the lock passed in every other run named here.
- The 1 GHz grade's scan-input exception rests on our equivalence proof of
  the final netlists; sign-off lists those inputs as a crossing with a
  reason and does not verify it.
- The 1 GHz grade's flat hold at FF is +9.7 ps, the same 10 ps hold margin
  as the release; its worst setup and hold paths both run inside NORM's
  merge.
- The double derate of partition views listed in release 1.1 does not
  exist: each view arc is derated once (a comparison recorded in
  [runs/grade-1g.rst](runs/grade-1g.rst); it was run by hand and is not a
  project check).
- The mutant draws pass with 15 survivors (1 at the tile, 7 at NORM, 7 at
  the top). By our reading of the RTL, which is not a proof, no legal
  stimulus at the top's ports shows any of them
  ([runs/verification-third.rst](runs/verification-third.rst)).
- Not checked by the bench: the wrap of ROWS, which no short run reaches.
  A STATUS event meeting a clearing write in the same cycle is reached by
  the ECO bench's phase-aligned sweeps, which stand in for a probe inside
  the design.
- Sign-off's own equivalence check settles 2,402 of the tile's compare
  points and 226 of NORM's by random simulation. Our own proof of the same
  netlists is complete.
- Sign-off's electrical check did not appear to hold clock pins to the
  clock path limit; `make clock-slew` is the reading of it.
- The clock tree's trunk and branches run on M5 and above; its leaf nets to
  the registers run mostly on M2 to M4, where the router puts them.
- SRAM timing and power are typical-only estimates.
- Arithmetic shifts floor toward minus infinity, so a window that holds Inf
  loses its other values.

## Building and testing

`GRADE=1g` on any target below builds and judges the 1 GHz grade instead,
in `build/1g` and with `signoff/LEVEL-1g.toml`.

`make test` is the test command. It runs, as separate counted steps: the
reference model's own test, `signoff` on lock, design, bench, coverage and
mutants of the two partitions side by side (`ci-partitions`), then of the
top (`ci-top`), synthesis of
every level, the tile's layout through detailed placement, equivalence of
the placed tile with the RTL, the early sign-off of every level, the
floorplan check, the four-state reset check, the scan shift simulation of the tile, and
for the 1 GHz grade the synthesis of every level and the grade's early
sign-off. CI calls it from `.ci/run`. The figures that follow are of
release 1.3's tree, which also ran the ECO top's bench and reset check: a
dry run on a clean clone of `d86abfe` with the lock beside it and an empty HOME passed 19 steps, 0
failed, in 16 min 1 s (`ci-partitions` 242 s, `ci-top` 488 s), and one on
`da6f86d` in 19 min 36 s (285 s and 591 s). Each had a full sign-off run
beside it at the lowest priority.

`make signoff` rebuilds every level to GDS, the top over views of the routed
partitions, checks the top's bump sources against its grid, runs `signoff`
on the two partitions side by side and then on the top (each writing its
figures to `runs/signoff.csv`), and then the scan shift on the final
netlists, the reset check, `make flat-timing`, `make clock-slew` and `make measure`. From a
clean clone it took 44 minutes (run `signoff-fifth`), and 49 minutes for
the 1 GHz grade (run `signoff-1g-second`). It also proves the
final netlists equal to the RTL (`make equiv-final`, with a planted gate that
must fail) and reads the clock slew (`make clock-slew`).
`make signoff SIGNOFF_RELEASE=--release` judges every level against the
release bars and compares with the committed record instead of writing it.

`make hold-groups` groups the top's hold endpoints at the
tree stage.
Other targets: `make synth`, `make place`, `make gds`, `make pictures`,
`make routed-pictures`, `make checks`, `make signoff-LEVEL`, `make clock-table`,
`make handoff` (the files for chip integration, after `make signoff`), and
`make model-test` for the model.

The project needs the sign-off command `signoff`, the ASAP7 platform of the
installed open flow (`$FLOW_HOME/platforms/asap7`), OpenROAD (pictures),
KLayout (GDS), Yosys (cell models for the scan simulation), Verilator,
Python 3 with NumPy, and the team's synthesis, layout, simulation and
equivalence tools, which are named, with their versions and the steps they
run, in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tile.f`, `norm.f`, `top.f` list them |
| `tb/` | testbench, its reference model, the reset check, and the memory and clock-gate models |
| `model/` | bit-exact Python model, accuracy test, vector generator |
| `tests/` | streams and expected outputs written by the model, and the scan shift bench writer |
| `constraints/` | SDC by level and mode, and the speed grades' period file |
| `flow/` | floorplan to GDS stages, their settings, flat timing and measurements |
| `tools/` | tool-specific make includes, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, pending list |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | runs table, run records, recorded sign-off figures and layout pictures |
