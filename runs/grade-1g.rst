The 1 GHz grade: path classes and fixes
=======================================

The grade is the same block with ``core_clk`` at 1,000 ps at SS, built with
``make GRADE=1g``. This record gives the failing path classes of the grade
as it first stood, the diagnosis and fix of each, the trials on the way and
the figures before and after. The full sign-off of the result is run
``signoff-1g-first`` (``signoff-1g-first.rst``).

Runs of this record
-------------------

Every run here went from synthesis (or from the partitions of an earlier
run, where the row says so) through the flow's own stages; the sign-off
runs are the rows that say so.

==========================  ================================================================
Run                         What it was
==========================  ================================================================
``grade-first``             ``b66d5b6`` with the core period set to 1,000 ps and the
                            partitions' port budgets to 480 ps by hand in the
                            constraints: the grade as it stood, before any fix
``grade-views``             ``94ec857``: grade files, the top's scan inputs timed for
                            setup in shift only, partition views written without
                            derates
``grade-second``            ``6cba575``: as ``grade-views``, views with their derates
                            again (partitions and top rebuilt from the views on)
``grade-margins``           five top-only trials on the partitions of ``grade-second``,
                            each changing one or two of the top's margins (below)
``grade-norm-root``         ``2c8f007``: NORM's root delay a BUFx12f (NORM and top
                            rebuilt, tiles of ``grade-second``)
``grade-norm-none``         as ``grade-norm-root`` with no root delay cell in NORM
``grade-norm-root`` timing  ``signoff run LEVEL-1g.toml --only timing`` on every level
                            of ``grade-norm-root``, and ``make flat-timing GRADE=1g``
                            on its outputs
``signoff-1g-first``        ``make signoff GRADE=1g`` from a clean clone of ``1717309``
                            (the ``grade-norm-root`` layouts): failed, see class 3
``grade-netlist``           ``bbbe72b`` with NORM's release cell: every level rebuilt
                            from the release's netlists (synthesis at the release's
                            period); ``-x12f`` and ``-x4`` the same with a BUFx12f and
                            a BUFx4 as NORM's root delay
``signoff-1g-second``       ``make signoff GRADE=1g`` from a clean clone of ``831c730``
==========================  ================================================================

The grade as it stood (``grade-first``)
---------------------------------------

Synthesis at 1,000 ps left -94.2 ps (tile) and -77.0 ps (NORM) by its own
estimate, with its 10% late derate on data paths. Placement with repair then
gave:

=============  ===========  ==========  ==================================
Level          Setup (ps)   TNS (ps)    Failing endpoints at placement
=============  ===========  ==========  ==================================
attn_tile      +41.1        0           none
attn_norm      +43.9        0           none
sosnar_attn    -59.8        -269.0      10, every one a scan input port
=============  ===========  ==========  ==================================

The path classes within 60 ps of failing at placement, at SS with the scan
flip-flops, clock gates, 5% derates and 35 ps setup uncertainty in, ideal
clocks and placement wire estimates. Cell, wire and view are the delays of
the worst path of the class; "view" is a partition's own arc as its timing
view gives it, and "outside" the port budget.

====================================  =========================  =====  =========  ======  ===========  ==========  ======  =======
Start                                 End                        Paths  Slack      Levels  Cell (ps)    Wire (ps)   View    Outside
====================================  =========================  =====  =========  ======  ===========  ==========  ======  =======
top: ``scan_in[7]`` port              ``u_tile1`` scan input     4      -59.8      3       80.0         53.5        269.8   470.0
top: ``scan_in[3]`` port              ``u_tile0`` scan input     4      -55.8      2       63.0         63.6        --      470.0
top: ``scan_in[10]`` port             ``u_tile2`` scan input     3      -3.1       1       49.9         32.9        --      470.0
top: ``scan_in[14]`` port             ``u_tile3`` scan input     3      -3.0       1       49.9         33.0        --      470.0
top: ``scan_in[17]`` port             ``u_norm`` scan input      4      +4.7       1       41.9         52.5        234.8   470.0
top: ``u_tile0`` scan output          ``scan_out[2]`` port       2      +25.6      5       214.1        41.2        393.6   470.0
tile: ``u_value_ram`` read register   ``u_value`` products       5      +41.1      21      887.1        2.9         --      --
tile: ``u_score.u_dot`` products      ``u_dot`` partial sums     3      +41.7      15      885.3        2.4         --      --
tile: ``u_query`` operands            ``u_dot`` products         1      +58.1      18      863.3        6.6         --      --
NORM: ``u_output`` row quotient       lane results               5      +43.9      24      889.3        7.7         --      --
NORM: lane significands               lane results               7      +44.1      20      892.0        4.5         --      --
NORM: ``u_reciprocal`` divisor        remainder                  1      +51.9      20      882.6        1.6         --      --
NORM: ``u_convert`` first turn        shifted data               4      +53.6      17      851.0        25.9        --      --
====================================  =========================  =====  =========  ======  ===========  ==========  ======  =======

The value memory's clock-to-output (218 ps typical, 239.8 ps with its 10%
derate) ends in the memory wrapper's read register, with +622.9 ps to
spare; the value path that binds starts at that register, and its 21
levels fit with +41.1 ps at placement. No partition path needed a cell,
placement or RTL change. After the tree the top also failed on two scan
outputs (-27.8 ps), and its final stage left the scan inputs at -75.3 ps
and the scan outputs at -15.6 ps (TNS -550.5 ps). The partitions finished
at +19.6 ps (tile) and +34.6 ps (NORM) with the flow's own extraction.

Class 1: chip scan inputs into the partitions in ``func``
---------------------------------------------------------

Failing path (``grade-first``, the top's final stage, SS):

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: u_tile1 (rising edge-triggered flip-flop clocked by core_clk)
      354.1  354.1   clock network delay (propagated)
      470.0  824.1 v input external delay
       31.9  871.7 v load_slew210/Y (BUFx6f_ASAP7_75t_SL)
       29.8  901.5 v load_slew211/Y (BUFx12f_ASAP7_75t_SL)
             908.8 v u_tile1/scan_in[3] (attn_tile)
     -258.5  833.4   library setup time
             -75.3   slack (VIOLATED)

Diagnosis. The tile's own path from ``scan_in[3]`` to the first register of
its chain (the tile alone, its final database, SS) is a port buffer and four
hold cells, 426 ps:

.. code-block:: text

   480.00  680.00 v input external delay
    63.74  744.88 v port_buffer_scan_in_3_1848/Y (HB1xp67_ASAP7_75t_R)
   128.72  873.61 v hold2319/Y (HB4xp67_ASAP7_75t_R)
   112.21  985.81 v hold2320/Y (HB4xp67_ASAP7_75t_R)
    84.02 1069.83 v hold2321/Y (HB3xp67_ASAP7_75t_R)
    37.30 1107.13 v hold3194/Y (HB1xp67_ASAP7_75t_R)
         1107.16 v u_value.u_accum.g_group[2].group_entries[7][15]$_DFF_P_/SI

The hold cells serve ``shift``, where the scan inputs may change 80 ps
before the partition's mean clock arrival (the plan's port budgets); a
hold cell is about three times slower at SS than at FF. In ``func`` the same
path carries no data: the scan inputs are ignored in functional use (the
interface note), and with ``scan_en`` held at 0 no register or output of
any level depends on them, which the proof of every level's final netlist
(``make equiv-final``: ``scan_en`` held at 0, ``scan_in`` free) shows. At
1,176 ps the 470 ps stream budget that the top gives idle scan ports in
``func`` left about 100 ps for the top's wire; at 1,000 ps it leaves 10.

Fix (``94ec857``, ``core_scan_setup`` in the constraints' grade file): the
grade times the scan inputs' setup in ``shift`` only, where they carry the
chains, with ``set_false_path -setup -from [get_ports scan_in*]`` in the
top's ``func`` constraints. Their hold check stays in both modes, and the
release keeps timing them for setup in ``func`` as built. After it
(``grade-views`` and on) no scan input path is reported in ``func`` and
the scan outputs closed with the top's repair: the top's final stage ended
at +65.2 ps (``grade-second``).

Class 2: the hold-cell share at the top
---------------------------------------

Not a path but the limit of 8% of a level's cell area in hold cells, which
the release met at 7.13%:

===============================  =========  ===========  ============  ============
Run                              Top share  Hold cells   Added at      Endpoints
                                                         the tree      under 10 ps
                                                                       at the tree
===============================  =========  ===========  ============  ============
``release-1.1`` (850 MHz)        7.13%      3,172        843           946
``grade-first``                  8.82%      4,043        1,073         --
``grade-views``                  9.34%      4,513        1,415         --
``grade-second``                 8.01%      3,527        1,116         901
``grade-norm-root``              6.35%      2,912        558           691
``grade-norm-none``              8.17%      3,884        875           999
===============================  =========  ===========  ============  ============

Hold cells as the project's layout measure counts them in the final DEF;
"at the tree" is what the tree stage inserted, from its log.

Diagnosis. The top's hold cells sit in front of its own registers: the
stream receive registers (``u_rx``, from ``rx_data``, counted from the mean
clock arrival), the result station (``u_tx``, from NORM's outputs) and the
sequencer. Several hundred of these endpoints lie within a few picoseconds
of the tree stage's 10 ps margin, so the count that needs a cell follows
small moves of the top's registers against the sinks they are timed with.
At 1,000 ps the partitions' trees came out otherwise than in the release:
from port to sinks at SS the tiles took 179.5 ps (187.3 in the release)
and NORM 192.1 ps (186.8), with the release's BUFx6f between NORM's port
and its root. In ``grade-second`` the tree stage left 901 endpoints under
the margin and the three repair stages added 1,116, 1,169 and 1,209 cells.

Trials on the top's margins (``grade-margins``, each from the partitions
of ``grade-second``, the top rebuilt):

=============================================  ==========  ==================================================
Top settings changed                           Top share   Result
=============================================  ==========  ==================================================
setup margin 40 -> 20 ps                       8.31%       more hold cells, not kept
tree hold margin 10 -> 2 ps                    --          stopped: global-route setup -137 ps, 1,982 hold
                                                           cells at that stage
tree hold margin 10 -> 18 ps                   --          stopped: 4,163 hold cells at the tree
global-route hold margin 2 -> 0 ps             8.42%       not kept
global-route 0 ps, extracted 10 -> 6 ps        7.59%       met, but lowers the flat hold margin; not kept
=============================================  ==========  ==================================================

Fix, later withdrawn (``2c8f007``, ``flow/settings/grade-1g.toml``): the
grade's NORM takes the faster BUFx12f as its root delay. NORM's insertion fell to 190.1 ps,
the tree stage left 691 endpoints under its margin and the top's share fell
to 6.35%. With no delay cell (``grade-norm-none``) NORM ran ahead of the
tiles (172.0 ps) and the share rose to 8.17%. That a 2 ps move of NORM's
insertion changes 210 endpoints is the sensitivity described above; we
read it from the counts and did not isolate it further. The share at each
stage of ``grade-norm-root``, by the project's layout measure on the stage's
DEF (these netlists were withdrawn under class 3, where the cell was chosen
again):

=============  ===========  ================  ===========
Level          After tree   After global      Final
                            route repair
=============  ===========  ================  ===========
attn_tile      1.16%        1.74%             2.75%
attn_norm      4.93%        5.28%             5.87%
sosnar_attn    1.91%        3.87%             6.35%
=============  ===========  ================  ===========

Class 3: the frozen outlines at the grade's synthesis
-----------------------------------------------------

Run ``signoff-1g-first`` (``make signoff GRADE=1g`` on ``1717309``, the
``grade-norm-root`` layouts) passed every check of both partitions but one,
and its top every check it reached but one:

.. code-block:: text

   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 11318 (at most 11080)          attn_tile-1g
   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 5590 (at most 5470)            attn_norm-1g
   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: 20 crossings with no [[crossing]] entry:
           scan_in[15] (asynchronous) to u_tile3.scan_in[3] (core_clk)

Diagnosis. The floorplan sizes each partition from its synthesized cell
area at the starting utilization (52% tile, 58% NORM). Synthesized at
1,000 ps, with its 10% late derate on data paths, the tile came out 3.3%
larger (3,860.2 against 3,737.7 um2 of cells) and NORM 2.4% (3,033.0
against 2,962.4 um2), so the outlines grew past the frozen goals: the tile
111.19 x 101.79 um, NORM 103.52 x 54.00 um. Keeping the frozen outlines
with those netlists would have started the tile at 53.7% and NORM at
59.1%, off the starting utilization. The crossing failure follows from
class 1: with their setup untimed in ``func`` sign-off reads the scan
inputs as asynchronous.

Fix (``bbbe72b``): every grade synthesizes at the release's period, so the
grade starts from the release's netlists (byte for byte), outlines and
starting utilization, and the layout's repair meets 1,000 ps where the
placed timing asks for it, SLVT included. The grade's top configuration
lists the scan inputs in ``func`` as a crossing of scheme ``other`` with
the reason of class 1 (the crossing check then passed on the
``grade-norm-root`` layouts, 8 of 8 items).

From the release's netlists at 1,000 ps (``grade-netlist``), the flow's own
reports at SS:

=============  ==================  ============  ============  ===========
Level          Placement           After tree    Final         Hold cells
=============  ==================  ============  ============  ===========
attn_tile      +24.0 ps            +18.4 ps      +34.0 ps      2.81%
attn_norm      --                  --            +26.0 ps      6.13%
sosnar_attn    --                  --            +41.9 ps      4.99%
=============  ==================  ============  ============  ===========

NORM's root delay was chosen again on these netlists, since its tree and
the tiles' had moved: from port to sinks at SS the tiles now take 198.1 ps
and NORM 185.8 ps with the release's BUFx6f. The top's hold-cell share
with each cell: BUFx6f 4.99%, BUFx12f 7.43%, BUFx4 9.19% (NORM then
199.8 ps, level with the tiles). The release's BUFx6f stands (``831c730``),
and the grade changes no flow setting.

Hold-cell share at each stage of the grade as signed off (the layouts of
``signoff-1g-second``, equal to ``grade-netlist``), by the project's layout
measure on each stage's DEF, against the 8% limit:

=============  ===========  ===========  ================  ===========
Level          Placement    After tree   After global      Final
                                         route repair
=============  ===========  ===========  ================  ===========
attn_tile      0.00%        1.21%        1.79%             2.81%
attn_norm      0.00%        5.00%        5.53%             6.13%
sosnar_attn    0.00%        2.22%        2.55%             4.99%
=============  ===========  ===========  ================  ===========

Its SLVT share at the same stages: tile 10.53, 10.67, 10.86 and 10.55%,
NORM 15.48, 8.75, 6.13 and 6.02%, top 0.51, 0.78, 7.72 and 7.29%, all under
the 28% limit; the netlists carry none (synthesis leaves SLVT out), so every
SLVT cell is one that placed timing asked for. The share swings by several points
with NORM's insertion, matched to the tiles or not, which we record as a
sensitivity of the top's hold repair and did not explain further.

Finding: the partition views' derates
-------------------------------------

The release's record listed that the top derates each partition view's arcs
by 5% on top of the 5% written into the view. ``grade-views`` wrote the
views without the partitions' derates to remove that, and the top's hold
share rose to 9.34%. We then compared, on the trial's databases:

- the views written with and without the derates: every clock-to-output
  arc is equal to the last digit (``nm_data[0]`` at FF: 149.28 ps in both),
  while the setup and hold arcs of the inputs differ (``bc_valid`` hold at
  SS: -42.81 ps with the derates, -62.68 ps without);
- the top's session on the ``grade-first`` layouts with its derates and
  with them set to 1.0: the tile's clock to ``pt_valid`` arc reads 310.48
  and 295.69 ps (5%), the tile's ``bc_valid`` hold and setup arcs read
  -44.12 and -137.12 ps in both.

So the view writer leaves the derates out of the delay arcs and keeps them
in the check arcs, and the top derates only the delay arcs: every arc of a
view is derated once. The listed double derate does not exist, and the
views without derates had made the input checks optimistic. ``6cba575``
restored them; the release's views were never changed. These comparisons
were run by hand in scratch sessions and are not a project check.

Before and after
----------------

The grade as it stood against its sign-off run ``signoff-1g-second``
(``signoff-1g-second.rst``), whose layouts are those of ``grade-netlist``:

=======================================  ====================  =========================
Figure                                   ``grade-first``       ``signoff-1g-second``
=======================================  ====================  =========================
Top setup, flow's final stage            -75.3 ps              +41.9 ps
Top hold cells                           8.82%                 4.99%
Tile / NORM setup, flow's final stage    +19.6 / +34.6 ps      +34.0 / +26.0 ps
Outlines, tile / NORM                    11,318 / 5,590 um2    11,076 / 5,466.6 um2
Sign-off setup, tile / NORM / top        --                    +39.2 / +34.0 / +81.6 ps
Sign-off hold, tile / NORM / top         --                    +11.5 / +9.7 / +10.8 ps
Flat setup at SS                         --                    +33.2 ps
Flat hold at FF / SS                     --                    +9.7 / +32.2 ps
Insertion, skew at SS                    --                    367.1 ps, 36.2 ps
Partition ports apart at SS              --                    7.3 ps
=======================================  ====================  =========================

The outlines of ``grade-first`` are those its floorplan drew from the
netlists synthesized at 1,000 ps; it went through the flow only and was not
signed off.

New checks seen to fail
-----------------------

Each new guard was run once on a bad input (commit ``4463e2d``, scratch
clones):

- synthesis without the line that lets the confined SDC read the grade
  file: ``make GRADE=1g synth-attn_norm`` stopped with "constraints that
  synthesis could not run" after warnings that ``core_hop`` was unset;
- ``constraints/grade.tcl`` with ``SOSNAR_GRADE=2g``: "unknown speed grade
  '2g'", and ``make GRADE=2g`` stops before any step;
- a grade settings key that the level lacks (``root_delays``): the
  floorplan script stopped with "is not a setting of".

No RTL was changed for the grade, so its RTL, bench, coverage and mutant
draws are those of the release.
