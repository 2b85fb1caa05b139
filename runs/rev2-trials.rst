Revision 2: NORM root-delay trials
==================================

The run record "Top hold cells and NORM's clock insertion" found that the
top's hold cells swung from 4.99% to 9.19% of its cell area in the 1 GHz
grade when only NORM's root delay cell changed. We repeated its two trials
on revision 2, with NORM's output budgets, the stream inputs' delay cells,
the spares and the repairs without padding in place, and judged each by
``make hold-groups`` at the tree and the route stage, per group, as well
as by the final share.

Runs
----

Each trial is a clone of ``6fc12d3`` with ``[attn_norm.clock] root_delay``
added to ``flow/settings/grade-1g.toml``, on a copy of the revision-2 1 GHz
build of that commit (the tile unchanged), rebuilt with ``make GRADE=1g
gds-attn_norm``, ``make views`` and ``make gds-sosnar_attn`` at
``FLOW_VIEWS_FROM=final``, 4 threads, then ``make measure-layout`` and
``make hold-groups`` with and without ``HOLD_GROUPS_STAGE=route``
(``trial.sh`` in the session's scratch folder, 6 min 22 s and 6 min 34 s).
The base is the revision-2 1 GHz build of the same commit in the main
build folder. Shares count every delay cell (plan, "Hold budgets at the
boundaries"); the release's figures in brackets are that record's, which
counted only cells named by hold repair.

==============  ===============  =================  ====================  ==============  ===========================
Run             NORM root delay  NORM insertion     Top registers at FF   Top hold cells  Top share (release 1.2)
                                 SS / FF (view)     mean (NORM port)      tree/route/fin
==============  ===============  =================  ====================  ==============  ===========================
revision 2      BUFx6f           188.6 / 112.1 ps   200.2 ps (86.2 ps)    738/751/805     2.14% (4.99%)
trial BUFx12f   BUFx12f          186.4 / 111.6 ps   198.9 ps (89.4 ps)    868/878/976     2.50% (7.43%)
trial BUFx4     BUFx4            203.4 / 120.5 ps   197.2 ps (79.0 ps)    869/880/901     2.35% (9.19%)
==============  ===============  =================  ====================  ==============  ===========================

Hold-group cells include the twelve spare delay cells at each stage; the
share leaves them out. NORM's own share is 5.87%, 5.92% and 5.96%.

Groups at the tree and the route stage
--------------------------------------

Endpoints under the 10 ps margin and the worst slack at FF, before the
tree's repair (tree) and as the route stage's repair saw it (route), with
the group's final cells:

=========================  ==================  ==================  ==================
Group                      BUFx6f              BUFx12f             BUFx4
=========================  ==================  ==================  ==================
``u_norm -> u_tx``         tree 0, +21.8       tree 0, +32.4       tree 0, +24.6
                           route 0, +11.9      route 0, +27.0      route 0, +19.9
                           0 cells             0 cells             0 cells
``u_norm -> u_sequencer``  tree 0, +27.3       tree 0, +30.2       tree 0, +26.0
                           route 0, +15.1      route 0, +27.8      route 0, +19.3
                           0 cells             0 cells             0 cells
``rx_* -> u_rx``           tree 22, +3.8       tree 48, +3.8       tree 32, +3.1
                           route 0, +11.9      route 0, +12.8      route 0, +11.0
                           521 cells           534 cells           524 cells
``u_rx -> u_sequencer``    tree 74, +5.8       tree 253, -0.8      tree 249, -5.0
                           route 11, +7.5      route 33, +3.7      route 3, +3.7
                           90 cells            297 cells           252 cells
all endpoints              tree 222            tree 369            tree 364
                           route 52            route 63            route 30
=========================  ==================  ==================  ==================

The stream group's cells are its 264 port delay cells and one more cell on
most bits at the tree, the same in every trial. NORM's two groups never
come near the margin: in the release's trials they held 955 to 1,591 final
cells. The spread that is left is the top's own ``u_rx -> u_sequencer``
group (90 to 297 cells), which depends on where the tree splits the skid
from its reader (run record "Hold padding in the repairs, and the skid's
hold into the sequencer").

Both trials were repeated on ``18a8f96``, with the skid's reader moved
under its gates' branch and with the 1 GHz NORM built without its root
delay cell; run record "Revision 2: the skid's reader under its gates'
branch" has them.

The top's tree no longer follows NORM's view as a whole. With the BUFx4,
NORM's insertion grew 14.8 ps at SS, and the top fed NORM's clock port
7.2 ps earlier at FF while its own registers moved only 3.0 ps, where the
release's BUFx4 trial moved them 51.2 ps.

Not checked
-----------

- No sign-off, flat timing or GDS check ran on the trials; the figures are
  the flow's own.
- The 850 MHz grade was not tried.
