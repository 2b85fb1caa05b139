# Sosnar-ATTN

Sosnar-ATTN is the attention engine of one compute core of a datacenter
inference accelerator. It runs single-head attention of dimension 64 over a
256-key window held on chip: inbound BF16 keys, values and queries are
converted to MXINT8, four identical tiles score one key and accumulate one
value per cycle with a running maximum and base-2 weights, and a normalizer
merges the four partial results and returns BF16 rows. It is built in ASAP7
at 850 MHz (1,176 ps) at SS as four hardened tiles (`attn_tile`), one hardened
normalizer (`attn_norm`) and a top level (`sosnar_attn`), with 12 SRAM macros.

![Top level, routed: four tiles, NORM under the central column, the keep-out north-east of centre](runs/pictures/sosnar_attn-routed.png)

All three levels pass sign-off (SIGNOFF PASS for `attn_tile`, `attn_norm`
and `sosnar_attn`, the lock included) in one `make signoff` from a clean
clone of commit `0577002` (run `signoff-third`), and every target below is
met. The RTL is frozen at commit `f0a0222`.

## Targets

Figures come from the runs named in [runs/](runs/README.rst), on the RTL of
`f0a0222` and the flow and constraints of `de25e7a`; run `signoff-third`
(commit `0577002`) rebuilt the same layouts byte for byte. Flat figures link the
top over both partitions' final netlists with each level's extracted
parasitics. SRAM timing and power rest on typical-only models with a 10%
derate, so figures through the SRAMs are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, flat | >= 0 | +30.6 ps (func), +3,505 ps (shift) | signoff-second | met |
| Hold at SS and FF, both modes, flat | >= 0 | +7.7 ps at FF, +28.9 ps at SS | signoff-second | met |
| Core-clock insertion delay | <= 600 ps | 387.7 ps at SS | signoff-second | met |
| Core-domain skew | <= 100 ps | 41.5 ps at SS, 30.5 ps at FF | signoff-second | met |
| Partition clock ports (plan) | within 20 ps | 13.5 ps at SS, 7.5 ps at FF | signoff-second | met |
| Clock slew at every clock tree pin (plan) | <= 100 ps at SS | 82.4 ps at SS, 68.3 ps at FF | slew-third | met |
| Hold buffers | < 8% of cell area | tile 3.06%, NORM 6.36%, top 4.50% | signoff-second | met |
| SLVT share | <= 28% per level | tile 3.57%, NORM 4.34%, top 7.81% | signoff-second | met |
| Starting utilization | TILE 52%, NORM 58% | 52.0%, 57.8% | signoff-second | met |
| Plain channels | <= 12 um | 10.00 to 11.04 um | signoff-second | met |
| Keep-out 40 x 40 um | no cells, no M1 to M4 | none | signoff-second | met |
| Static IR drop | <= 3% (1% partition, 2% top) | tile 0.27%, NORM 0.19%, top 1.34% | signoff-third | met |
| Lanes per tile | 8 to 16 | 16 | bench workload | met |
| Fill per row in sustained traffic | <= 32 cycles | 19 (row_cycles 275) | bench workload | met |
| Placed cells | about 135,000 and 12 SRAMs | 129,851 placed (place-first); 156,400 routed, 13,414 of them hold cells, without taps and fill | place-first, signoff-second | near plan when placed, 16% over when routed |

At 16 lanes a tile is 24,528 placed cells (plan 27,000), NORM 18,852 (plan
18,000) and the top's own logic 12,887 (plan 9,000, of which 4,257 are
long-wire buffers). 8 lanes would give about 18,450 cells a tile, further
from the plan, so `LANES` stays 16. Routed, with the clock trees, hold cells
and repair buffers, a tile is 28,062 cells, NORM 23,305 and the top 20,847
(run `signoff-second`).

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
  netlists, and they now also check STATUS after badly framed Inf and NaN
  messages, the reciprocal's last quotient bit and every row's spacing. Coverage is above 99% of lines and branches at every level, and
  the mutant draws pass at every level.
- Every level synthesized, floorplanned, placed, clock-tree built, routed and
  merged to GDS by one `make signoff`, and each passes sign-off.
- Flat timing across both levels at SS and FF in `func` and `shift`, the
  clock arrival table against the rebudgeted plan, and the project's own
  area, channel and keep-out measures, all met.
- Scan shift through all 24 chains of the final netlists, and a four-state
  check that no control output is unknown after reset.

Open and known weaknesses ([signoff/pending](signoff/pending) is empty):

- The clock slew limit rebuilt every level's clock tree
  ([runs/clock-slew.rst](runs/clock-slew.rst), run `slew-third`). On the new
  layouts sign-off's slack and electrical checks, flat timing, the clock
  slew check and the layout measures pass, but no full `make signoff` has
  run on them yet, so the other figures of the table are still those of
  the earlier layouts.
- The mutant draws pass with 15 survivors (1 at the tile, 7 at NORM, 7 at
  the top). By our reading of the RTL, which is not a proof, no legal
  stimulus at the top's ports shows any of them
  ([runs/verification-third.rst](runs/verification-third.rst)). The former
  NORM survivor 90 pointed at a term of NORM's `pt_ready` that no port
  depended on, and commit `58e54f4` removed it. NORM has not been rebuilt
  to GDS since that change.
- Not checked by the bench: the wrap of ROWS, which no short run reaches,
  and a STATUS event meeting a clearing write in the same cycle, which the
  ports cannot time.
- The equivalence check in the partitions is not a full proof: 2,398
  compare points of the tile and 233 of NORM rest on random simulation.
- The clock tree's trunk and branches run on M5 and above; its leaf nets to
  the registers run mostly on M2 to M4, where the router puts them.
- SRAM timing and power are typical-only estimates.
- Arithmetic shifts floor toward minus infinity, so a window that holds Inf
  loses its other values.

## Building and testing

`make test` is the test command. It runs, as separate counted steps:
`signoff` on lock, design, bench, coverage and mutants at every level,
synthesis of every level, the tile's layout through detailed placement,
equivalence of the placed tile with the RTL, the early sign-off of every
level, the floorplan check, the four-state reset check and the scan shift
simulation of the tile. CI calls it from `.ci/run`.

`make signoff` rebuilds every level to GDS, the top over views of the routed
partitions, checks the top's bump sources against its grid, runs `signoff`
on the two partitions side by side and then on the top (each writing its
figures to `runs/signoff.csv`), and then the scan shift on the final
netlists, the reset check, `make flat-timing`, `make clock-slew` and `make measure`. From a
clean clone it took 45 minutes (run `signoff-third`).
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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan to GDS stages, their settings, flat timing and measurements |
| `tools/` | tool-specific make includes, synthesis script, equivalence job |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, pending list |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | runs table, run records, recorded sign-off figures and layout pictures |
