# Sosnar-ATTN

Sosnar-ATTN is the attention engine of one compute core of a datacenter
inference accelerator. It runs single-head attention of dimension 64 over a
256-key window held on chip: inbound BF16 keys, values and queries are
converted to MXINT8, four identical tiles score one key and accumulate one
value per cycle with a running maximum and base-2 weights, and a normalizer
merges the four partial results and returns BF16 rows. It is built in ASAP7
at 850 MHz (1,176 ps) at SS as four hardened tiles (`attn_tile`), one hardened
normalizer (`attn_norm`) and a top level (`sosnar_attn`), with 12 SRAM macros.

![Placed top level: four tiles, NORM under the central column, the keep-out north-east of centre](runs/pictures/sosnar_attn-placed.png)

The design is **not signed off**. Every level is synthesized, placed and
checked at the real clock; clock trees, routing, extraction and the full
sign-off runs are the next work.

## Targets

Figures come from the runs named in [runs/](runs/README.rst), built from
commit `b04cc61` (RTL, constraints and flow as in the placed databases).
Placed timing uses ideal clocks, and the top is timed over views of the
placed partitions, so those slacks are estimates; SRAM timing rests on
typical-only models.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1,176 ps at SS | placed WNS tile +78.3, NORM +50.3, top +109.5 ps | place-first | met at placement |
| Setup at SS with OCV, flat, extracted | WNS >= 0 | not yet run | | open |
| Hold at SS and FF, both modes, flat | WNS >= 0 | placed, ideal clocks, before repair: -48.9 / -49.4 / -8.0 ps | place-first | open |
| Core-clock insertion delay | <= 600 ps | not yet built | | open |
| Core-domain skew | <= 100 ps | not yet built | | open |
| Hold buffers | < 8% of cell area | not yet built | | open |
| SLVT share | <= 28% per level | tile 4.1%, NORM 8.8%, top 0.1% | place-first | met at placement |
| Starting utilization | TILE 52%, NORM 58% | 52.0%, 57.7% | place-first | met |
| Plain channels | <= 12 um | 10.00 to 11.06 um | place-first | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | no cells, M1 to M4 blocked | place-first | met at placement |
| Static IR drop | <= 3% (1% partition, 2% top) | not yet run | | open |
| Lanes per tile | 8 to 16 | 16 | bench workload | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | bench workload | met |
| Placed cells | about 135,000 and 12 SRAMs | 129,851 and 12 SRAMs, 139,782 with taps | place-first | as planned |

Per level the placed cells are 24,528 per tile (plan 27,000), 18,852 in NORM
(plan 18,000) and 12,887 of the top's own (plan 9,000, of which 4,257 are
long-wire buffers). At 16 lanes the tile is 12% under its plan; 8 lanes
would be about 18,450 cells at synthesis, further off, so `LANES` stays 16.

## Status

Closed:

- Specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst))
  and design review table ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model with its accuracy test (`model/`).
- Full RTL of every level at 16 lanes, with all 12 SRAMs behind wrappers.
- Self-checking testbench with its own reference: twelve runs pass on the RTL.
- Sign-off of lock, design, bench and mutants at every level (NORM 26 of 30
  and 15 of 20, the tile 30 of 30 and 19 of 20, the top 26 of 30 and 15 of
  20).
- Scan shift simulation through all 24 chains of the placed netlists, and a
  four-state check that no control output is unknown after reset.
- Synthesis, floorplans, power grids, scan swap and stitch, and placement of
  every level; the floorplan and scan check passes at every level.
- Equivalence of the placed tile netlist, scan included, with the RTL.
- Early sign-off (constraints, exceptions, taps) passes at every level.

Open (each is listed in [signoff/pending](signoff/pending) once a sign-off
run has measured it):

- Clock trees, routing, GDS, extraction and the full sign-off run at every
  level; flat timing across the hierarchy; the clock budget table.
- Coverage and gate-level simulation at every level.

## Building and testing

`make test` is the test command. It runs, as separate counted steps:
`signoff` on lock, design, bench, coverage and mutants at every level, synthesis of
every level, the tile's layout through detailed placement, equivalence of
the placed tile with the RTL, the early sign-off of every level, the
floorplan check, the four-state reset check and the scan shift simulation
of the tile. CI calls it from `.ci/run`.

Other targets: `make synth`, `make place` (every level through placement),
`make views`, `make pictures`, `make checks`, `make signoff-LEVEL`, and
`python3 model/test_model.py` for the model.

The project needs the sign-off command `signoff`, the ASAP7 platform of the
installed open flow (`$FLOW_HOME/platforms/asap7`), OpenROAD (pictures),
KLayout, Verilator, Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools, which are named, with their versions and
the steps they run, in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tile.f`, `norm.f`, `top.f` list them |
| `tb/` | testbench, its reference model, and the memory and clock-gate models |
| `model/` | bit-exact Python model, accuracy test, vector generator |
| `tests/cases/` | streams and expected outputs written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement stages and their settings |
| `tools/` | tool-specific make include, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | runs table, run records and layout pictures |
