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

Release 1.2 is commit `29b358b`, built and judged in run `release-1.2`:
from one clean clone with the lock beside it, `make signoff
SIGNOFF_RELEASE=--release` and `make signoff GRADE=1g
SIGNOFF_RELEASE=--release` judged every level of both grades against the
release bars and the committed record, and `make handoff` (with and without
`GRADE=1g`) wrote both grades' hand-off folders. `attn_tile`, `attn_norm`
and `sosnar_attn` give SIGNOFF PASS in both grades, every project script in
`make signoff` passes, and nothing stands in
[signoff/pending](signoff/pending). The 850 MHz grade's layouts are those
of release 1.1 (`6be02c6`) byte for byte; the 1 GHz grade is new in this
release ([runs/grade-1g.rst](runs/grade-1g.rst), record of the release run
[runs/release-1.2.rst](runs/release-1.2.rst)). The RTL froze at
`f0a0222`; one change since, with its reason, is `58e54f4`. The grade
changed no RTL.

## Targets

Figures of the 850 MHz grade come from run `release-1.1` on commit `6be02c6`
([runs/release-1.1.rst](runs/release-1.1.rst)), whose layouts run
`release-1.2` rebuilt unchanged; those of the 1 GHz grade from run
`signoff-1g-second` on commit `831c730`
([runs/signoff-1g-second.rst](runs/signoff-1g-second.rst)), whose layouts
run `release-1.2` rebuilt ([runs/release-1.2.rst](runs/release-1.2.rst)).
Flat figures link the top over both partitions' final netlists with each
level's extracted parasitics. SRAM timing and power rest on typical-only
models with a 10% derate, so figures through the SRAMs are estimates.

| Target | Limit | 850 MHz grade (1,176 ps) | 1 GHz grade (1,000 ps) | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, flat | >= 0 | +42.1 ps (func), +3,580 ps (shift) | +33.2 ps (func), +3,545 ps (shift) | met |
| Hold at SS and FF, both modes, flat | >= 0 | +9.7 ps at FF, +30.8 ps at SS | +9.7 ps at FF, +32.2 ps at SS | met |
| Core-clock insertion delay | <= 600 ps | 337.9 ps at SS | 367.1 ps at SS | met |
| Core-domain skew | <= 100 ps | 30.9 ps at SS, 27.7 ps at FF | 36.2 ps at SS, 24.9 ps at FF | met |
| Partition clock ports (plan) | <= 200 ps, within 20 ps | 4.2 ps apart at SS, 7.1 ps at FF | 7.3 ps apart at SS | met |
| Clock slew (plan) | <= 100 ps at every tree pin | 75.3 ps at SS, 56.6 ps at FF | 69.5 ps at SS, 59.8 ps at FF | met |
| Hold buffers | < 8% of cell area | tile 2.82%, NORM 6.29%, top 7.13% | tile 2.81%, NORM 6.13%, top 4.99% | met |
| SLVT share | <= 28% per level | tile 3.02%, NORM 4.23%, top 6.77% | tile 10.55%, NORM 6.02%, top 7.29% | met |
| Starting utilization | TILE 52%, NORM 58% | 52.0%, 57.8% | 52.0%, 57.8% (same netlists) | met |
| Outline (frozen) | tile 11,080, NORM 5,470, top 76,770 um2 | 11,076, 5,466.6, 76,763 um2 | 11,076, 5,466.6, 76,763 um2 | met |
| Plain channels | <= 12 um | 10.00 to 11.04 um | 10.00 to 11.04 um | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | none | none | met |
| Static IR drop | <= 3% (1% partition, 2% top) | tile 0.34%, NORM 0.23%, top 1.34% | tile 0.40%, NORM 0.26%, top 1.49% | met |
| Typical power (sign-off) | -- | 23.70, 3.62, 101.29 mW | 26.36, 4.23, 112.97 mW | -- |
| Final netlists equal to RTL | full proof | every level, no point open | every level, no point open | met |
| Lanes per tile | 8 to 16 | 16 | 16 | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | 19 (row_cycles 275) | met |
| Placed cells | about 135,000 and 12 SRAMs | 129,851 placed (place-first); 156,400 routed, 14,013 of them hold cells | 156,949 routed, 13,038 of them hold cells | near plan when placed, 16% over when routed |

Routed counts are without taps and fill. At 16 lanes a tile is 24,528
placed cells (plan 27,000), NORM 18,852 (plan 18,000) and the top's own
logic 12,887 (plan 9,000, of which 4,257 are long-wire buffers). 8 lanes
would give about 18,450 cells a tile, further from the plan, so `LANES`
stays 16. Routed, with the clock trees, hold cells and repair buffers, a
tile is 27,797 cells, NORM 23,439 and the top 21,773 in the 850 MHz grade
(run `signoff-fifth`), and 28,010, 24,052 and 20,857 in the 1 GHz grade
(run `signoff-1g-second`).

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

Open and known weaknesses:

- The router's own extraction reads about 1 ps more optimistic than
  sign-off's on the paths we compared; the finish stage's 10 ps hold margin
  covers it ([runs/findings-fifth.rst](runs/findings-fifth.rst)).
- The top's hold cells swing with small moves of NORM's clock insertion:
  with NORM's root delay cell changed the 1 GHz grade's top ranged from
  4.99% to 9.19% of its cell area against the 8% limit. The release's cell
  gives 4.99%; the swing is recorded, not explained
  ([runs/grade-1g.rst](runs/grade-1g.rst)).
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
- Not checked by the bench: the wrap of ROWS, which no short run reaches,
  and a STATUS event meeting a clearing write in the same cycle, which the
  ports cannot time.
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
mutants at every level,
synthesis of every level, the tile's layout through detailed placement,
equivalence of the placed tile with the RTL, the early sign-off of every
level, the floorplan check, the four-state reset check, the scan shift
simulation of the tile, and for the 1 GHz grade the synthesis of every level
and the grade's early sign-off. CI calls it from `.ci/run`; a dry run of it
on a clean clone of `d529860` with the lock beside it and an empty HOME
passed 19 steps, 0 failed, in 19 min 39 s.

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
