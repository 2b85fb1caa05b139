# Sosnar-ATTN

Sosnar-ATTN is the attention engine of one compute core of a datacenter
inference accelerator. It runs single-head attention of dimension 64 over a
256-key window held on chip: inbound BF16 keys, values and queries are
converted to MXINT8, four identical tiles score one key and accumulate one
value per cycle with a running maximum and base-2 weights, and a normalizer
merges the four partial results and returns BF16 rows. It is built in ASAP7
at 850 MHz (1,176 ps) at SS as four hardened tiles (`attn_tile`), one hardened
normalizer (`attn_norm`) and a top level (`sosnar_attn`), with 12 SRAM macros.

![Top level: four tiles, NORM under the central column, the keep-out north-east of centre](runs/pictures/sosnar_attn-placed.png)

`attn_tile` and `attn_norm` pass sign-off (SIGNOFF PASS). The top is
routed and judged but **not signed off**: its whole sign-off run passes 28 checks and fails only the static IR drop, 3.34% against the top's 2% share (run `signoff-first`). The design as a
whole is therefore not signed off. The RTL is frozen at commit `f0a0222`.

## Targets

Figures come from the runs named in [runs/](runs/README.rst), on the RTL of
`f0a0222` and the flow and constraints of `bf48ba3`. Flat figures link the top over both
partitions' final netlists with each level's extracted parasitics. SRAM
timing and power rest on typical-only models with a 10% derate, so figures
through the SRAMs are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, flat | >= 0 | +30.9 ps (func), +3,252 ps (shift) | flat-first | met |
| Hold at SS and FF, both modes, flat | >= 0 | +9.2 ps at FF, +32.5 ps at SS | flat-first | met |
| Core-clock insertion delay | <= 600 ps | 425.2 ps at SS | flat-first | met |
| Core-domain skew | <= 100 ps | 64.4 ps at SS, 36.9 ps at FF | flat-first | met |
| Hold buffers | < 8% of cell area | tile 2.71%, NORM 6.20%, top 9.41% | flat-first | **missed at the top** |
| SLVT share | <= 28% per level | tile 3.72%, NORM 4.14%, top 6.48% | flat-first | met |
| Starting utilization | TILE 52%, NORM 58% | 52.0%, 57.7% | place-first | met |
| Plain channels | <= 12 um | 10.00 to 11.04 um | flat-first | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | none | flat-first | met |
| Static IR drop | <= 3% (1% partition, 2% top) | tile 0.33%, NORM 0.20%, top 3.34% | signoff-first | **missed at the top** |
| Lanes per tile | 8 to 16 | 16 | bench workload | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | bench workload | met |
| Placed cells | about 135,000 and 12 SRAMs | 129,851 and 12 SRAMs, 139,782 with taps | place-first | as planned |

At 16 lanes a tile is 24,528 placed cells (plan 27,000), NORM 18,852 (plan
18,000) and the top's own logic 12,887 (plan 9,000, of which 4,257 are
long-wire buffers). 8 lanes would give about 18,450 cells a tile, further
from the plan, so `LANES` stays 16.

## Status

Closed:

- Specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
  design review table ([doc/design_review.rst](doc/design_review.rst)) and
  integration notes ([doc/integration.rst](doc/integration.rst)).
- Bit-exact reference model with its accuracy test (`model/`).
- RTL of every level at 16 lanes with all 12 SRAMs behind wrappers, frozen
  at `f0a0222`. After the freeze an RTL change needs a reason from a report,
  a review finding or a failing test.
- Testbench with its own reference: twelve runs pass on the RTL and on the
  netlists. Coverage is above 99% of lines and branches at every level, and
  the mutant draws pass at every level.
- Every level synthesized, floorplanned, placed, clock-tree built, routed and
  merged to GDS; the tile and NORM pass sign-off.
- Flat timing across both levels at SS and FF in `func` and `shift`, the
  clock arrival table, and the project's own area, channel and keep-out
  measures.
- Scan shift through all 24 chains, and a four-state check that no control
  output is unknown after reset.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The top is not signed off (see the first paragraph).
- Static IR drop at the top: 3.34% (VDD) and 2.80% (VSS) against its 2% share.
- Hold buffers at the top: 9.41% of its standard-cell area against under 8%.
- The partition clock ports spread by 57.8 ps against the plan's 20 ps,
  because the tree balances sinks flat and NORM's own tree is 38 ps shorter
  than a tile's; flat skew meets its limit.

## Building and testing

`make test` is the test command. It runs, as separate counted steps:
`signoff` on lock, design, bench, coverage and mutants at every level,
synthesis of every level, the tile's layout through detailed placement,
equivalence of the placed tile with the RTL, the early sign-off of every
level, the floorplan check, the four-state reset check and the scan shift
simulation of the tile. CI calls it from `.ci/run`.

`make signoff` rebuilds every level to GDS, the top over views of the routed
partitions, runs `signoff` on each level and then the scan shift on the
final netlists, the reset check, `make flat-timing` and `make measure`.
Other targets: `make synth`, `make place`, `make gds`, `make pictures`,
`make checks`, `make signoff-LEVEL`, and `python3 model/test_model.py` for
the model.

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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan to GDS stages, their settings, flat timing and measurements |
| `tools/` | tool-specific make includes, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, pending list |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | runs table, run records, recorded sign-off figures and layout pictures |
