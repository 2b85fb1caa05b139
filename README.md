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

Release 2.2 is commit `040bec5`: release 2.0's block with revision 2.1's
clock gates for power and two functional repairs, below. It was laid out
again in both grades and signed off at every level in run `rev22-record`
(commit `615e784`), and again from empty build folders in run
`rev22-second` (commit `7866aa2`, its project checks from `c021a18`), which
repeated every figure and in which every project script passed (figures in
[Targets](#targets)). Run `release-2.2` cloned `040bec5` once beside the
lock and ran `make signoff SIGNOFF_RELEASE=--release` in both grades side
by side: SIGNOFF PASS at `attn_tile`, `attn_norm` and `sosnar_attn` in each
(29, 28 and 30 passed, record check included), every project script
passed, and `make handoff` wrote 45 files and a manifest per grade naming
`040bec5` ([runs/release-2.2.rst](runs/release-2.2.rst)). Its final DEFs
and flat reports are byte for byte those of `rev22-second`. `main` after
`040bec5` adds two bench rows and documents.

Release 2.0 is revision 2, the full rebuild after release 1.3's late ECO,
in both grades. The ECO's change (`ERR_INFO` at 0x024, which records the
first framing or reserved-kind error of the stream, and `ID[15:8]` at 0x02;
[doc/interface.rst](doc/interface.rst), "First stream error") now stands in
`rtl/` and `tb/` themselves (the lock now holds `tb/`), and the function,
register map and ports are release 1.3's. Revision 2 pays each boundary's
hold where it starts and gives every level spare cells for a metal-only
change ([doc/plan.rst](doc/plan.rst), "Hold budgets at the boundaries" and
"Spare cells"):

- NORM's output buses (`nm_valid`, `nm_data`, `cv_out_*`) carry minimum
  output delays of -40 and -60 ps, so NORM delays each bit once ahead of
  its fan-out, and the top's tree can move by the 14 to 21 ps seen in
  release 1.2's trials without touching them.
- Every `rx_data` and `rx_sb` input has a delay cell as its port buffer.
- The repairs give hold cells only to endpoints under their margin. The
  router's hold repair had padded endpoints that already met it, by a rule
  of its own, and took delay cells as plain buffers elsewhere
  ([runs/hold-padding.rst](runs/hold-padding.rst),
  [runs/rev2-builds.rst](runs/rev2-builds.rst)).
- The skid's reader (`u_sequencer.cv_in_data`) hangs from the skid's
  clock-gate branch of the tree, so the derates no longer act on the whole
  insertion of a path that is short by design
  ([runs/shared-branch.rst](runs/shared-branch.rst)).
- Spares: 289 instances in the tile, 238 in NORM and 204 at the top, in
  groups of 16 cells and a tie, mixed from the ERR_INFO cones, with their
  flops on the clock trees ([doc/integration.rst](doc/integration.rst),
  "Spare cells").

Release 2.0 is commit `f00c32c`, judged in run `release-2.0-second` from
one clean clone with the lock beside it: `make signoff
SIGNOFF_RELEASE=--release` in both grades side by side (64 minutes each)
gave SIGNOFF PASS at `attn_tile`, `attn_norm` and `sosnar_attn` in each
(29, 28 and 30 passed, record check included), every project script
passed, `make handoff` wrote 45 files and a manifest per grade, and `make
clock-table` wrote [runs/clock-table.rst](runs/clock-table.rst) and
[runs/clock-table-1g.rst](runs/clock-table-1g.rst)
([runs/release-2.0.rst](runs/release-2.0.rst)). Its final DEFs and flat
reports are byte for byte those of runs `rev2-record-2` (850 MHz) and
`rev2-record-3` (1 GHz) ([runs/rev2-record-2.rst](runs/rev2-record-2.rst)),
whose figures it was judged against and which the README gives. Release
2.0's first cut, `097f39a` (run `release-2.0`), left the skid's hold group
unfixed and is superseded. Nothing stands in
[signoff/pending](signoff/pending).

Release 1.3 (commit `bccc843`, run `release-1.3`) is built from its own
commit: `git checkout bccc843`, then `make signoff-eco
SIGNOFF_RELEASE=--release` and `make handoff ECO=1`, each also with
`GRADE=1g`, with the lock beside the clone
([runs/release-1.3.rst](runs/release-1.3.rst)). Release 1.2 (commit
`29b358b`) is built the same way with `make signoff`. The RTL froze at
`f0a0222`, changed once since with its reason (`58e54f4`), took release
1.3's patch in `5a7f4c9`, and took revision 2.1's clock gates in `a03633f`
and `440198a`.

## Revision 2.2: score terms and the NaN event (release 2.2)

Revision 2.2 mends two functional faults of revision 2.1
([runs/rev22-record.rst](runs/rev22-record.rst)):

- A score's block terms were saturated to 17 bits before the sum, so a
  term outside the Q8.8 range that the other block cancelled gave a wrong
  score (a row of terms +508.0 and -436.375 units came out -1.0 in every
  element where +1.0 is right). Each term now reaches the sum without
  limit and only the sum saturates, in the plan's "Score", the tile, the
  model and the bench's reference. The tile forms it in bounded width
  (38-bit terms after lowering both exponents together); it synthesizes
  to 24,485 cells (23,910 before).
- One block with Inf or NaN set `STATUS.NAN` on two core edges, so a
  clear between them was undone. The event is now raised with the block's
  first word only.

The bench gained rows whose terms cancel (checked against hand-written
outputs), a `STATUS` read and write of 1 swept over every core edge
against a NaN block, and rows of tiny values for NORM's negative exponent
base; each new test fails on the previous RTL or on the mutant it was
written for. The interface note was made exact in seven places (wait
states, the core reset's entry edge, `BUSY`, `ROWS`, register edges,
`fab_clk` outside a reset, partition inputs that enable clock gates).

The top's layout now times the stream inputs' hold against the chip's
mean clock arrival, which the partitions' registers set, rather than the
top's own (plan, "Stream inputs"): revision 2.1's 850 MHz flat hold at
FF, -1.1 ps on five stream inputs, reads +2.8 ps in this run (+3.1 ps at
1 GHz).

Ports, registers, `LANES` 16, the 275 row cycles and the fill of 19 are
unchanged. Typical power on the workload (sign-off, run `rev22-record`):

| Level | 850 MHz | target | energy per row | 1 GHz | target | energy per row |
|---|---|---|---|---|---|---|
| `attn_tile` | 18.50 mW | <= 21.37 | 5.98 nJ | 20.16 mW | <= 23.65 | 5.54 nJ |
| `attn_norm` | 1.64 mW | <= 3.31 | 0.53 nJ | 1.92 mW | <= 3.91 | 0.53 nJ |
| `sosnar_attn` | 78.55 mW | <= 91.43 | 25.40 nJ | 85.90 mW | <= 101.55 | 23.62 nJ |

Release 2.0 drew 23.74, 3.68 and 101.59 mW (850 MHz) and 26.28, 4.34 and
112.83 mW (1 GHz). The tile draws 0.16 mW (850 MHz) and 0.17 mW (1 GHz)
more than in revision 2.1. NORM's layout is revision
2.1's, unchanged.

## Revision 2.1: power on the workload

Revision 2.1 takes power off every level on the bench's `workload` run with
release 2.0's function, ports, `LANES`, throughput, outline and spares. The split of release 2.0's power is in
[runs/power-2.0.rst](runs/power-2.0.rst) (`make power-breakdown`): the
SRAM macros' clock pins drew power in every cycle whether or not they
were enabled, and 2,294 of a tile's flops and 1,672 of NORM's ran on the
free clock though their values are used only under a valid. Revision 2.1
gates each SRAM's clock with its `ce` and its read register with
`read_done`, the tile's pipeline registers and NORM's input, divider and
output-lane registers with their own valids, and places each SRAM's gate
in the tree where its arrival meets the registers' mean (plan, "Power on
the workload"; review before the first build in
[doc/design_review.rst](doc/design_review.rst), "Revision 2.1 clock
gates"; record [runs/power-2.1.rst](runs/power-2.1.rst)).

Sign-off's typical power on the workload, run `rev21-record` (commit
`3380cc6`, both grades, every level SIGNOFF PASS; every project script
passed at 1 GHz, and at 850 MHz all but the flat timing, whose hold at FF
missed by 1.1 ps on five stream inputs into the skid, met in revision 2.2) against
release 2.0 (run `release-2.0-second`):

| Level | 850 MHz, 2.0 | 850 MHz, 2.1 | target | 1 GHz, 2.0 | 1 GHz, 2.1 | target |
|---|---|---|---|---|---|---|
| `attn_tile` | 23.74 mW | 18.34 mW (-22.7%) | <= 21.37 | 26.28 mW | 19.99 mW (-23.9%) | <= 23.65 |
| `attn_norm` | 3.68 mW | 1.64 mW (-55.5%) | <= 3.31 | 4.34 mW | 1.92 mW (-55.7%) | <= 3.91 |
| `sosnar_attn` | 101.59 mW | 78.04 mW (-23.2%) | <= 91.43 | 112.83 mW | 85.23 mW (-24.5%) | <= 101.55 |

Energy per query row (power x 275 row cycles x period): tile 7.68 to
5.93 nJ (850 MHz) and 7.23 to 5.50 nJ (1 GHz), NORM 1.19 to 0.53 and 0.53
nJ, the top with its partitions 32.86 to 25.24 and 31.03 to 23.44 nJ. In the tile the SRAM
wrappers gave 4.0 mW (850 MHz) of the 5.4 mW, the pipeline gates 1.1 mW
and the tree 0.4 mW; in NORM the gated registers 1.5 mW and the tree
0.6 mW. The tile's 10% rests on the SRAM views' clock energy, which is a
typical-only estimate: without the SRAM line its cells saved 1.6 mW
(6.8%). Release 2.0 is built from its own commit: `git checkout f00c32c`, then `make signoff
SIGNOFF_RELEASE=--release` and `make handoff`, each also with `GRADE=1g`,
with the lock beside the clone.

## Targets

Figures are those of run `rev22-record` (commit `615e784`; 850 MHz in the
main build, 1 GHz from a clean clone, `rev22-record-1g`), which run
`rev22-second` (`7866aa2`, checks from `c021a18`) and the release run
`release-2.2` (`040bec5`) repeated figure for figure
([runs/rev22-second.rst](runs/rev22-second.rst),
[runs/release-2.2.rst](runs/release-2.2.rst)). Flat figures
link the top over both partitions' final netlists with each level's
extracted parasitics. SRAM timing and power rest on typical-only models
with a 10% derate, so figures through the SRAMs are estimates.

| Target | Limit | 850 MHz grade (1,176 ps) | 1 GHz grade (1,000 ps) | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, flat | >= 0 | +33.4 ps (func), +3,483.6 ps (shift) | +25.1 ps (func), +3,683.3 ps (shift) | met |
| Hold at SS and FF, both modes, flat | >= 0 | +2.8 ps at FF, +26.2 ps at SS | +3.1 ps at FF, +29.8 ps at SS | met |
| Core-clock insertion delay | <= 600 ps | 403.3 ps at SS | 367.2 ps at SS | met |
| Core-domain skew | <= 100 ps | 45.6 ps at SS, 36.9 ps at FF | 53.2 ps at SS, 37.8 ps at FF | met |
| Partition clock ports (plan) | <= 200 ps, within 20 ps | 7.7 ps apart at SS, 6.7 ps at FF | 3.0 ps apart at SS, 5.6 ps at FF | met |
| Clock slew (plan) | <= 100 ps at every tree pin | 65.8 ps at SS, 61.7 ps at FF | 77.7 ps at SS, 70.0 ps at FF | met |
| Hold cells, every delay cell counted | < 8% of cell area | tile 1.39%, NORM 5.90%, top 2.64% | tile 1.25%, NORM 5.74%, top 2.51% | met |
| Top hold cells (revision 2) | <= 4.0% | 2.64% | 2.51% | met |
| Flat hold cells (tiles four times) | < release 1.3's 14,011 / 13,038 | 7,066 | 6,485 | met |
| SLVT share | <= 28% per level | tile 4.16%, NORM 3.79%, top 5.52% | tile 10.84%, NORM 7.11%, top 5.71% | met |
| Starting utilization | TILE 52%, NORM 58% | 52.5%, 58.2% | 52.5%, 58.2% (same netlists) | tile 0.5 points over, outline frozen |
| Outline (frozen) | tile 11,080, NORM 5,470, top 76,770 um2 | 11,076, 5,466.6, 76,763 um2 | 11,076, 5,466.6, 76,763 um2 | met |
| Plain channels | <= 12 um | 10.00 to 11.04 um | 10.00 to 11.04 um | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | none | none | met |
| Static IR drop | <= 3% (1% partition, 2% top) | tile 0.18%, NORM 0.11%, top 1.05% | tile 0.19%, NORM 0.18%, top 1.14% | met |
| Typical power (sign-off, workload) | tile 21.37 / 23.65, NORM 3.31 / 3.91, top 91.43 / 101.55 mW | 18.50, 1.64, 78.55 mW | 20.16, 1.92, 85.90 mW | met |
| Final netlists equal to RTL | full proof | every level, no point open; a planted gate that the bench sees fails the proof (`rev22-second`) | every level, no point open; planted gate fails the proof | met |
| Lanes per tile | 8 to 16 | 16 | 16 | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | 19 (row_cycles 275) | met |
| Placed cells | about 135,000 and 12 SRAMs | 152,882 routed, 7,066 of them hold cells, 1,598 spares | 153,867 routed, 6,485 hold cells, 1,598 spares | 13% over the plan when routed |

Sign-off's own figures per level (setup at SS, hold at FF): tile +56.6 /
+7.6 ps, NORM +39.7 / +9.0 ps, top +103.2 / +9.4 ps at 850 MHz; +25.2 /
+6.8, +37.1 / +8.4 and +77.0 / +8.4 ps at 1 GHz. Routed, a tile is 27,294
cells, NORM 23,486 and the top 20,220 at 850 MHz (27,459, 24,022 and
20,009 at 1 GHz), spares and their ties included.

Hold cells against release 1.3, per level, counted the same way (every
delay cell and every cell named by hold repair, spares left out; release
1.3's own record counted names only and read 7.09% and 4.96% at the top):

| Level | 850 MHz, release 1.3 | 850 MHz, release 2.0 | 850 MHz, revision 2.2 | 1 GHz, release 1.3 | 1 GHz, release 2.0 | 1 GHz, revision 2.2 |
|---|---|---|---|---|---|---|
| attn_tile | 2,000 cells, 2.84% | 896 cells, 1.43% | 855 cells, 1.39% | 2,013 cells, 2.84% | 832 cells, 1.34% | 740 cells, 1.25% |
| attn_norm | 3,339 cells, 7.05% | 2,589 cells, 5.97% | 2,641 cells, 5.90% | 3,811 cells, 7.50% | 2,601 cells, 5.87% | 2,539 cells, 5.74% |
| sosnar_attn | 4,214 cells, 9.26% | 819 cells, 2.20% | 1,005 cells, 2.64% | 3,272 cells, 7.28% | 738 cells, 2.04% | 986 cells, 2.51% |
| flat | 15,553 | 6,992 | 7,066 | 15,135 | 6,667 | 6,485 |

Release 2.0's sign-off figures per level (setup at SS, hold at FF): tile +40.0 /
+8.2 ps, NORM +46.1 / +9.2 ps, top +105.2 / +9.0 ps at 850 MHz; +30.5 /
+8.8, +28.7 / +9.5 and +76.2 / +9.2 ps at 1 GHz. Routed, a tile is 27,104
cells, NORM 23,191 and the top 19,569 at 850 MHz (27,139, 23,986 and
19,331 at 1 GHz), spares and their ties included. At 16 lanes a tile is
24,528 placed cells (plan 27,000), NORM 18,852 (plan 18,000) and the top's
own logic 12,887 (plan 9,000, of which 4,257 are long-wire buffers), as
placed in run `place-first`; 8 lanes would give about 18,450 cells a tile,
further from the plan, so `LANES` stays 16.

## Status

Closed:

- Revision 2.2: the score's block terms reach the sum without limit and
  `STATUS.NAN` is raised once per block, in the plan, the tile and top RTL,
  the model and the bench, each new test seen to fail on the previous RTL;
  rebuilt to GDS and signed off by `make signoff` in both grades (run
  `rev22-record`, commit `615e784`): SIGNOFF PASS at `attn_tile`,
  `attn_norm` and `sosnar_attn` in each (28, 27 and 29 passed), flat timing
  at SS and FF in both modes met, and every project script passed at 1 GHz
  and at 850 MHz all but the planted-gate check
  ([runs/rev22-record.rst](runs/rev22-record.rst)).
- The planted-gate check at 850 MHz: the first `XOR2x1` of the tile's
  netlist drives `u_score.block_sum[20]`, whose complement no bench run
  shows (below), and the proof found no trace of it. The check
  now plants the first `XOR2x1` whose complement fails the bench's
  `sum_range` run, with the final netlist passing it first (`c021a18`).
  Run `rev22-second` rebuilt everything from empty build folders on
  `7866aa2` and repeated `rev22-record`'s figures byte for byte in
  `runs/signoff.csv`; SIGNOFF PASS at every level in both grades and every
  project script passed, the planted-gate check from `c021a18` (850 MHz:
  gate 0 passed over, gate 1 proven different; 1 GHz: gate 0 proven
  different) ([runs/rev22-second.rst](runs/rev22-second.rst)).
- Release 2.2 (`040bec5`, run `release-2.2`): `make signoff
  SIGNOFF_RELEASE=--release` from one clean clone, SIGNOFF PASS at every
  level in both grades (29, 28 and 30 passed) and every project script
  passed. The clock tables
  ([runs/clock-table.rst](runs/clock-table.rst),
  [runs/clock-table-1g.rst](runs/clock-table-1g.rst)) and `make handoff`
  (45 files and a manifest per grade) are from that run
  ([runs/release-2.2.rst](runs/release-2.2.rst)).
- Revision 2.1's 850 MHz flat hold miss on the stream inputs: the top's
  layout times them against the chip's mean clock arrival (plan, "Stream
  inputs"), and flat hold at FF reads +2.8 ps (850 MHz) and +3.1 ps
  (1 GHz) in `rev22-record`.
- The 1 GHz build of `rev22-record` from a clean clone gave final DEFs
  equal byte for byte to the main build's, which was built stage by stage
  with other thread counts. The top's synthesis reads the partitions'
  timing views, so its netlist follows the views it is built over
  (revision 2.1's 8,656 against 8,636 cells came from placed against
  routed views).
- NORM's mutant `row_exponent[8]` stuck at 0, a survivor in every draw
  so far, is caught since `37058a6` by rows of tiny values (NORM's draw
  from a clean clone of it: 27 of 30 and 17 of 20, and the same in both
  grades of `rev22-second`); the record run at `615e784` predates that
  test.
- Specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
  design review tables ([doc/design_review.rst](doc/design_review.rst)) and
  integration notes ([doc/integration.rst](doc/integration.rst)).
- Bit-exact reference model with its accuracy test (`model/`), run in CI.
- RTL of every level at 16 lanes with all 12 SRAMs behind wrappers, with
  release 1.3's ERR_INFO change folded in (`5a7f4c9`, the lock passes).
- Testbench with its own reference: every run passes on the RTL and, in
  sign-off's gate-level runs, on the netlists. Coverage is above 99% of
  lines and branches at every level, and the mutant draws pass at every
  level.
- Revision 2 rebuilt to GDS and signed off at every level in both grades
  by `make signoff` (runs `rev2-record`, then `rev2-record-2` and
  `rev2-record-3` with the skid's reader moved), then judged against the
  release bars as release 2.0 (run `release-2.0-second`).
- Revision 2.1, power on the workload: release 2.0's power split by unit,
  register group, gate and SRAM in both grades (`make power-breakdown`,
  [runs/power-2.0.rst](runs/power-2.0.rst)); the changes proposed in the
  plan with their expected savings and reviewed before the first build (24
  findings with the run that covers each, outcomes in the record); an
  estimate before layout from the simulator's workload run (`make
  power-estimate`, 7 to 14% under sign-off); the clock gates built and
  signed off at every level in both grades (run `rev21-record`), every
  level at least 22% under release 2.0, the outlines and spares release
  2.0's ([runs/power-2.1.rst](runs/power-2.1.rst)). The first record run
  failed NORM's mutant draw (25 of 30) on reset terms of the new gates,
  which review finding P-20 had asked to avoid; `440198a` took them out.
- `make spare-eco` on revision 2.1's tile and top at 850 MHz: nothing
  moved or added, the scan shift through the grown chain and sign-off's
  selected checks passed ([runs/power-2.1.rst](runs/power-2.1.rst)).
- The top's skid-to-sequencer hold group fixed where it starts: leaf skew
  between tree branches, since the tree builder hung the skid's clock gates
  and their reader from branches that part high in the tree. The tree
  stage now drives the reader's branch from a gate's clock net at the same
  arrival, and the group fell from 231 to 7 final cells at 850 MHz and from
  90 to 6 at 1 GHz ([runs/shared-branch.rst](runs/shared-branch.rst)).
- Hold budgets at the boundaries (NORM's output buses, the stream inputs'
  delay cells), derived in the plan with their setup cost at SS in both
  grades, and reviewed before the first build, 18 findings with the run
  that covers each ([doc/design_review.rst](doc/design_review.rst),
  "Revision 2 hold budgets and spares"; results in
  [runs/rev2-record.rst](runs/rev2-record.rst)).
- The repairs' padding bound found (the router's own padding of endpoints
  that meet the margin) and removed at the route and finish stages of every
  level and the tree stage of the top and the tile; delay cells serve hold
  repair alone ([runs/hold-padding.rst](runs/hold-padding.rst),
  [runs/rev2-builds.rst](runs/rev2-builds.rst)).
- The layout measure counts every delay cell as a hold cell, whatever its
  name; `make measure-hold-renamed` runs it on the top with its hold cells
  renamed and must read the same, and the name-only measure fails it.
- NORM's root-delay trials repeated on revision 2: the top's hold cells
  2.14% (BUFx6f), 2.50% (BUFx12f) and 2.35% (BUFx4), and NORM's two groups
  take no cell at the tree or the route stage in any
  ([runs/rev2-trials.rst](runs/rev2-trials.rst)); again with the skid's
  reader moved, 2.48% (none), 2.18% and 2.05%
  ([runs/shared-branch.rst](runs/shared-branch.rst)).
- Spare cells at every level for a metal-only change, sized and mixed from
  the ERR_INFO cones, flops on the clock trees, named `spare_*` and kept by
  `dont_touch` (plan and integration notes, "Spare cells"). `make
  spare-trial`, part of `make measure`, makes one metal-only change on the
  routed top through a spare inverter and fails unless it routes with no
  violation and moves no instance.
- A metal-only change carried out whole and kept at every level in both
  grades (`make spare-eco`, runs `spare-eco-first` on `3e7376a`, `spare-
  eco-1g` on `a0e20d9`, `spare-eco-tile` on `ba1788f`, `spare-eco-norm`,
  `spare-eco-tile-1g` and `spare-eco-norm-1g` on `ab02d9e`, and on a
  fabric-clock group of the top, `spare-eco-fab` and `spare-eco-fab-1g` on
  `fd91ba6`): a spare inverter and its group's flop as a new register,
  spliced into a scan chain, six nets routed again, nothing moved or
  added. The scan shift passed through the grown chain, and sign-off's
  frozen check (base layers, placement, clock tree) and its placement,
  grid, routing, DRC, LVS, timing, clock and structure checks passed on
  each changed layout; the new scan hop kept +10.9 to +17.1 ps of hold at
  FF, and the group's delay cell went into it when the margin was raised
  to 15 ps ([runs/spare-eco.rst](runs/spare-eco.rst)).
- The finish stage's hold slack against sign-off's parasitics per endpoint
  (`make hold-compare`): near the margin the gap is 3.5 ps or less, and the
  one gap over 10 ps sits on an endpoint with 177 ps of slack
  ([runs/hold-compare.rst](runs/hold-compare.rst)).
- The 1 GHz grade (`make GRADE=1g`): the failing path classes of the grade
  as it first stood, their causes and fixes ([runs/grade-1g.rst](runs/grade-1g.rst)).
  Both grades read the same constraint files, which derive the period and
  every figure that follows from it in one place (`constraints/grade.tcl`),
  and synthesize the same netlists; the grade times the chip's scan inputs
  for setup in shift only (they carry no data in functional use, as the
  final netlists' proof shows).
- The clock slew limit of 100 ps at SS in every SDC and mode, the trees
  built to it and every tree pin read by `make clock-slew`
  ([runs/clock-slew.rst](runs/clock-slew.rst)).
- The final netlist of every level proven equal to its RTL, the top with the
  partitions as black boxes, and a planted wrong gate, one that the bench
  sees, seen to fail the proof.
- Flat timing across both levels at SS and FF in `func` and `shift`, the
  clock arrival tables ([runs/clock-table.rst](runs/clock-table.rst),
  [runs/clock-table-1g.rst](runs/clock-table-1g.rst), generated), and the
  project's own area, channel and keep-out measures.
- Scan shift through all 24 chains of the final netlists, and a four-state
  check that no control output is unknown after reset.
- `make handoff`: GDS, timing and LVS netlists, SPEF, resolved SDC, scan
  chain order, partition abstracts with their budgets, flat reports and a
  manifest ([doc/integration.rst](doc/integration.rst)).
- Release 1.3's ERR_INFO ECO and its review and verification, recorded at
  `bccc843` ([runs/eco-record.rst](runs/eco-record.rst),
  [runs/verification-eco.rst](runs/verification-eco.rst)).

Open and known weaknesses:

- The planted-gate check passes over a gate whose complement no bench run
  shows. At 850 MHz that is the first `XOR2x1`, into
  `u_score.block_sum[20]`: with it planted in every tile, ten bench runs
  passed with tile 0's ports equal to the good netlist's on every cycle,
  and the proof ended with no answer with and without the reset named,
  and against the good netlist. The converter limits elements to +-127, so
  a block sum from the chip stays under 2^19 and its bit 20 equals bit 19;
  that the netlist reads bit 20 only where they can differ is our reading
  of those runs, not a proof. In `rev22-record` this gate failed the check
  under its first-gate rule ([runs/rev22-second.rst](runs/rev22-second.rst)).
- Revision 2.1 was never released; release 2.2 follows release 2.0. The
  stream inputs' flat hold at FF is thin: +2.8 and +3.1 ps, since the top's estimate of the chip's
  mean arrival read 4.3 ps of the 8.0 ps by which its reference launched
  later than the chip's at 850 MHz.
- The tile's starting utilization is 52.5% against the plan's 52%: the
  outline is frozen, and the repaired score stage added 575 cells (2.4%).
- The top's mutant 30 (bit 8 of the score register's next value in
  `u_tile1`, inverted) survives. In sign-off's mutant netlist the inversion
  sits after the load mux (`score <= terms_valid ? value : score`), so it
  also inverts the hold path: bit 8 is wrong in the cycle in which the
  weight stage reads bits 7 to 0 and right again when it reads bits 15 to
  8. By that reading no test can show it, which is reasoning, not a proof.
  Two bench rows (`fb4afa2`) in which a saturated score meets a rival one
  unit lower, in tile 0 and in every tile, fail when the saturated value
  itself loads wrong in bit 8 in any one tile (a scratch copy of the RTL;
  the earlier rows let that fault through in tiles 0 to 2). Mutant 30
  survived them in sign-off's bench, coverage and mutant check of the
  1 GHz top on `fb4afa2`.
- The skid's reader on revision 2.1's trees: the gates changed the
  partitions' insertion and the top's tree took another shape, so the
  shared-branch step moved 0 of 256 readers at 850 MHz and 128 at 1 GHz,
  and the group `u_rx -> u_sequencer` kept 214 and 251 final cells
  (release 2.0: 7 and 6); the top's hold share rose to 3.12% and 2.87%
  (limit 4.0%). Trials with a looser arrival tolerance and reach moved
  more readers, and at 1 GHz made the group worse, since the readers'
  sub-tree then came later than the skid's flops: their arrival below the
  gates' net must match as well. The trial with NORM's root delay cell
  as a BUFx12f was not repeated on revision 2.1. On revision 2.2
  (`make hold-groups` on `rev22-record`) the group took 216, 216 and 217
  cells at the tree, route and finish at 850 MHz and 254, 256 and 256 at
  1 GHz; the top's hold share is 2.64% and 2.51%. On release 2.0 the step
  moved 242 and 241 of 256 readers, and 127 in that trial.
- The tile's 10% saving rests on the SRAM views' clock energy, a
  typical-only estimate; without the SRAM line its cells saved 1.6 mW
  (6.8%). NORM's and the top's savings do not depend on it.
- `make power-breakdown` books the clock tree as one unit; its leaves are
  not given to the register groups they drive.
- On release 2.0 the 1 GHz partition clock ports arrive 20.0 ps apart at
  SS, at the plan's 20 ps; revision 2.2's record reads 3.0 ps (5.6 ps at
  FF) with NORM's root delay cell still in place.
- Sign-off's hold at FF is +6.8 to +9.4 ps at each level in
  `rev22-record`, where the padding had kept it at +9.7 to +11.5 ps in
  release 1.3.
- Counted with every delay cell, release 1.3's 850 MHz top held 9.26% hold
  cells, over the 8% limit; its record read 7.09% because the measure then
  counted names only.
- The metal-only change was tried with one group at a time (two at the
  top: the spine and the fabric clock); a top run over a changed partition
  was not tried, and sign-off ran on the changed layouts with `--only`
  (its equivalence checks, bench, power and drop not run, since the change
  alters the function on purpose). Sign-off's DRC reads a sample of
  windows, which at the 850 MHz top left out part of the rerouted data
  net. The changes added a few markers of rules that sign-off does not
  judge (`V5.M6.AUX.2`, `M4.S.5`: two at the 850 MHz top, one in the tile,
  seven in the 1 GHz NORM), not traced. A used spare flop inverts its
  chain once more (`SDFHx1` has only `QN`), which the chain files and
  patterns must follow.
- The tree stage still pads NORM's endpoints that meet the margin; without
  that padding NORM's setup fell 19 ps in a trial on release 1.3, not
  traced.
- The router's extraction and sign-off's differ by up to 12.4 ps on single
  long routes (capacitance spread along the wire, inferred and not shown
  net by net); the 10 ps margin covers every endpoint near it.
- The 1 GHz grade's scan-input exception rests on our equivalence proof of
  the final netlists; sign-off lists those inputs as a crossing with a
  reason and does not verify it.
- The mutant draws of `rev22-second` pass with 13 survivors in each grade
  (1 at the tile, 6 at NORM, 6 at the top; `rev22-record` had 14, with
  NORM's `row_exponent[8]`, since caught). Apart from the top's mutant 30
  above, they are of the kinds read
  before, by our reading of the RTL, which is not a proof, beyond what a
  legal stimulus at the top's ports shows
  ([runs/verification-third.rst](runs/verification-third.rst)).
- Not checked by the bench: the wrap of ROWS, which no short run reaches.
- Sign-off's own equivalence check settles 2,398 (850 MHz) and 2,392
  (1 GHz) of the tile's 17,642 compare points and 234 and 228 of NORM's by
  random simulation. Our own proof of the same netlists is complete.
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
sign-off. CI calls it from `.ci/run`. The ECO's CI steps (the ECO top's
bench, coverage and mutants and its reset check) left with the fold. A dry
run of `.ci/run` on a clean clone of `83e3f76` (the tree but for this
line) with the lock beside it, an empty HOME and nothing else running
passed 18 steps, 0 failed, in 24 min 38 s (`ci-partitions` 611 s, `ci-top`
472 s), over the 20-minute aim. On the same machine `8093c3d`, without the
two saturated-score rows, took 19 min 12 s (463 s and 427 s), and on an
earlier machine `37058a6` took 30 min 24 s. The bench's `errors` run, with
its swept `STATUS` accesses, is about twice as long as in revision 2.1,
and the mutant draws repeat it. The trial
configurations of `make spare-eco` are read by CI's `validate` step only.

`make signoff` rebuilds every level to GDS, the top over views of the routed
partitions, checks the top's bump sources against its grid, runs `signoff`
on the two partitions side by side and then on the top (each writing its
figures to `runs/signoff.csv`), and then the scan shift on the final
netlists, the reset check, `make flat-timing`, `make clock-slew` and `make measure`
(which includes `make measure-hold-renamed`). In run `rev22-second`, both
grades side by side on 6 sign-off cores each (the tile on 3 and NORM on 3
beside it, then the top on 6), it took 1 h 22 min in each grade over
layouts already built (20 to 30 minutes of layout first); in
`rev22-record`, with the tile on 4 and NORM on 2, NORM's mutant draw set
the pace and the run took 2 h 30 min. It also proves the final netlists
equal to the RTL (`make equiv-final`, with a planted gate that the bench
sees and the proof must find, `make equiv-planted`) and reads the clock
slew (`make clock-slew`).
`make signoff SIGNOFF_RELEASE=--release` judges every level against the
release bars and compares with the committed record instead of writing it.

`make spare-eco` makes a metal-only change on the spares of the routed top
(`SPARE_ECO_LEVEL=attn_tile` or `attn_norm` for a partition), keeps it in
`build/measure/spare_eco` (`spare_eco-LEVEL` for a partition), runs the
scan shift through the grown chain and sign-off's layout, deck and timing
checks on it (`signoff/LEVEL-spare.toml`, `-1g` for the grade), in about
10 minutes on 14 cores at the top and 4 to 6 at a partition; `make spare-
eco-picture` draws it. It is not part of `make signoff`.

`make hold-groups` groups the top's hold endpoints at the tree stage
(`HOLD_GROUPS_STAGE=route` at the route stage), and `make hold-compare`
times the top's final hold at FF on the router's extraction and on
sign-off's parasitics, per endpoint, after a sign-off run.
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
