Runs
====

Each row is one run that decided something. Slacks are in ps at the slow
corner unless the record says otherwise; a dash is a figure that the run did
not reach. Rows of runs ``grade-*`` and ``*-1g*`` are of the 1 GHz grade
(1,000 ps), the others of the 850 MHz release (1,176 ps).

==================  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================
Run                 Level         Stage       WNS     TNS    Hold    Overflow  DRC  Area (um2)   Record
==================  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================
synth-first         attn_tile     synthesis   +4      0      --      --        --   3,738        synth-first.rst
synth-first         attn_norm     synthesis   +4      0      --      --        --   2,961        synth-first.rst
synth-first         sosnar_attn   synthesis   +5      0      --      --        --   1,530        synth-first.rst
place-first         attn_tile     placement   +78     0      -49     --        --   --           place-first.rst
place-first         attn_norm     placement   +50     0      -49     --        --   --           place-first.rst
place-first         sosnar_attn   placement   +110    0      -8      --        --   --           place-first.rst
route-first         attn_tile     sign-off    +83     0      +10     0         0    --           route-first-tile.rst
route-first         attn_norm     sign-off    +31     0      +10     0         0    --           route-first-norm.rst
route-first         sosnar_attn   sign-off    +61     --     +12     0         0    --           route-first-top.rst
signoff-first       attn_tile     sign-off    +83     0      +10     0         0    4,465        signoff-first.rst
signoff-first       attn_norm     sign-off    +31     0      +10     0         0    3,721        signoff-first.rst
signoff-first       sosnar_attn   sign-off    +61     0      +11     0         0    2,948        signoff-first.rst
flat-first          all levels    flat        +31     0      +9      --        --   --           flat-first.rst
build-second        sosnar_attn   routed      --      --     +8      0         --   2,815        fixes-second.rst
ir-second           sosnar_attn   drop only   --      --     --      --        --   --           fixes-second.rst
signoff-second      attn_tile     sign-off    +43     0      +11     0         0    4,475        signoff-second.rst
signoff-second      attn_norm     sign-off    +34     0      +10     0         0    3,726        signoff-second.rst
signoff-second      sosnar_attn   sign-off    +52     0      +8      0         0    2,813        signoff-second.rst
signoff-second      all levels    flat        +31     0      +8      --        --   --           signoff-second.rst
verification-2      all levels    bench       --      --     --      --        --   --           verification-second.rst
signoff-third       attn_tile     sign-off    +43     0      +11     0         0    4,475        signoff-third.rst
signoff-third       attn_norm     sign-off    +34     0      +10     0         0    3,726        signoff-third.rst
signoff-third       sosnar_attn   sign-off    +52     0      +8      0         0    2,813        signoff-third.rst
signoff-third       all levels    flat        +31     0      +8      --        --   --           signoff-third.rst
verification-3      all levels    bench       --      --     --      --        --   --           verification-third.rst
slew-first          attn_tile     routed      +38     0      +12     0         0    --           clock-slew.rst
slew-second         attn_tile     sign-off    +41     0      +11     --        --   4,465        clock-slew.rst
slew-second         attn_norm     sign-off    +41     0      +10     --        --   --           clock-slew.rst
slew-second         sosnar_attn   sign-off    +56     0      +8      --        --   --           clock-slew.rst
slew-second         all levels    flat        +36     0      +8      --        --   --           clock-slew.rst
slew-third          attn_norm     sign-off    +48     0      +10     --        --   3,728        clock-slew.rst
slew-third          sosnar_attn   sign-off    +54     0      +3      --        --   2,814        clock-slew.rst
slew-third          all levels    flat        +35     0      +5      --        --   --           clock-slew.rst
slew-fourth         all levels    sign-off    +41     0      +9      --        0    --           clock-slew.rst
slew-fourth         all levels    flat        +18     0      +9      --        --   --           clock-slew.rst
signoff-fourth      attn_tile     sign-off    +41     0      +11     0         0    4,465        signoff-fourth.rst
signoff-fourth      attn_norm     sign-off    +44     0      +10     0         0    3,740        signoff-fourth.rst
signoff-fourth      sosnar_attn   sign-off    +79     0      +9      0         0    2,805        signoff-fourth.rst
signoff-fourth      all levels    flat        +41     0      +7      --        --   --           findings-fourth.rst
release-1.0         all levels    release     +41     0      +7      0         0    --           release-1.0.rst
wires-first         all levels    flat        +35     0      +8      --        --   --           findings-fifth.rst
wires-second        sosnar_attn   routed      +79     0      +10     --        --   2,892        findings-fifth.rst
wires-third         all levels    sign-off    +43     0      +10     --        --   --           findings-fifth.rst
wires-third         all levels    flat        +42     0      +10     --        --   --           findings-fifth.rst
signoff-fifth       attn_tile     sign-off    +43     0      +11     0         0    4,468        signoff-fifth.rst
signoff-fifth       attn_norm     sign-off    +44     0      +10     0         0    3,742        signoff-fifth.rst
signoff-fifth       sosnar_attn   sign-off    +76     0      +11     0         0    2,859        signoff-fifth.rst
signoff-fifth       all levels    flat        +42     0      +10     --        --   --           findings-fifth.rst
release-1.1         all levels    release     +42     0      +10     0         0    --           release-1.1.rst
grade-first         attn_tile     placement   +41     0      -49     --        --   --           grade-1g.rst
grade-first         attn_norm     placement   +44     0      -49     --        --   --           grade-1g.rst
grade-first         sosnar_attn   placement   -60     -269   -8      --        --   --           grade-1g.rst
grade-first         sosnar_attn   routed      -75     -550   +10     --        --   3,039        grade-1g.rst
grade-views         sosnar_attn   routed      +42     0      +10     --        --   3,062        grade-1g.rst
grade-second        sosnar_attn   routed      +65     0      +10     --        --   2,990        grade-1g.rst
grade-margins       sosnar_attn   routed      --      --     --      --        --   --           grade-1g.rst
grade-norm-root     attn_norm     routed      +30     0      +10     --        --   3,814        grade-1g.rst
grade-norm-root     sosnar_attn   routed      +68     0      +12     --        --   2,965        grade-1g.rst
grade-norm-root     all levels    sign-off    +25     0      +10     --        --   --           grade-1g.rst
grade-norm-root     all levels    flat        +25     0      +10     --        --   --           grade-1g.rst
grade-norm-none     attn_norm     routed      +14     0      +10     --        --   3,810        grade-1g.rst
grade-norm-none     sosnar_attn   routed      +41     0      +11     --        --   3,004        grade-1g.rst
signoff-1g-first    attn_tile     sign-off    +25     0      +11     0         0    4,586        grade-1g.rst
signoff-1g-first    attn_norm     sign-off    +39     0      +10     0         0    3,814        grade-1g.rst
grade-netlist       all levels    routed      +26     0      +10     --        --   --           grade-1g.rst
signoff-1g-second   attn_tile     sign-off    +39     0      +12     0         0    4,490        signoff-1g-second.rst
signoff-1g-second   attn_norm     sign-off    +34     0      +10     0         0    3,779        signoff-1g-second.rst
signoff-1g-second   sosnar_attn   sign-off    +82     0      +11     0         0    2,803        signoff-1g-second.rst
signoff-1g-second   all levels    flat        +33     0      +10     --        --   --           signoff-1g-second.rst
release-1.2         all levels    release     +42     0      +10     0         0    --           release-1.2.rst
release-1.2-1g      all levels    release     +33     0      +10     0         0    --           release-1.2.rst
hold-share          sosnar_attn   tree        --      --     --      --        --   --           hold-share.rst
eco-1g-first        sosnar_attn   ECO         -196    -718   +10     --        0    --           eco-first.rst
eco-1g-repair       sosnar_attn   ECO         +42     0      +10     --        0    --           eco-first.rst
eco-first           sosnar_attn   ECO         +77     0      +11     --        0    --           eco-first.rst
verification-eco    sosnar_attn   bench       --      --     --      --        --   --           verification-eco.rst
eco-record          sosnar_attn   sign-off    +76     0      +11     0         0    2,875        eco-record.rst
eco-record          all levels    flat        +42     0      +10     --        --   --           eco-record.rst
eco-record-1g       sosnar_attn   sign-off    +81     0      +7      0         0    2,819        eco-record.rst
eco-record-1g       all levels    flat        +33     0      +7      --        --   --           eco-record.rst
release-1.3         all levels    release     +42     0      +10     0         0    --           release-1.3.rst
release-1.3-1g      all levels    release     +33     0      +7      0         0    --           release-1.3.rst
hold-padding        sosnar_attn   finish      +80     0      +10     --        0    --           hold-padding.rst
hold-padding        attn_norm     finish      +36     0      +10     --        0    --           hold-padding.rst
hold-padding        attn_tile     finish      +32     0      +10     --        0    --           hold-padding.rst
rev2-first          sosnar_attn   routed      +108    0      +10     --        0    2,752        rev2-builds.rst
rev2-second         sosnar_attn   routed      +44     0      +10     --        0    2,753        rev2-builds.rst
rev2-second-1g      sosnar_attn   routed      +42     0      +10     --        0    2,741        rev2-builds.rst
rev2-trial-x12f     sosnar_attn   routed      --      --     --      --        --   2,750        rev2-trials.rst
rev2-trial-x4       sosnar_attn   routed      --      --     --      --        --   2,737        rev2-trials.rst
rev2-record         attn_tile     sign-off    +40     0      +8      0         0    4,442        rev2-record.rst
rev2-record         attn_norm     sign-off    +46     0      +9      0         0    3,753        rev2-record.rst
rev2-record         sosnar_attn   sign-off    +83     0      +7      0         0    2,753        rev2-record.rst
rev2-record         all levels    flat        +36     0      +7      --        --   --           rev2-record.rst
rev2-record-1g      attn_tile     sign-off    +31     0      +9      0         0    4,448        rev2-record.rst
rev2-record-1g      attn_norm     sign-off    +29     0      +9      0         0    3,811        rev2-record.rst
rev2-record-1g      sosnar_attn   sign-off    +76     0      +8      0         0    2,741        rev2-record.rst
rev2-record-1g      all levels    flat        +30     0      +8      --        --   --           rev2-record.rst
hold-compare        sosnar_attn   sign-off    --      --     +7      --        --   --           hold-compare.rst
release-2.0         all levels    release     +36     0      +7      0         0    --           release-2.0.rst
release-2.0-1g      all levels    release     +30     0      +8      0         0    --           release-2.0.rst
shared-branch       sosnar_attn   routed      +108    0      +10     --        0    2,750        shared-branch.rst
shared-branch-1g    sosnar_attn   routed      +42     0      +10     --        0    2,734        shared-branch.rst
root-none-1g        attn_norm     routed      +25     0      +10     --        0    3,818        shared-branch.rst
rev2-record-2       attn_tile     sign-off    +40     0      +8      0         0    4,442        rev2-record-2.rst
rev2-record-2       attn_norm     sign-off    +46     0      +9      0         0    3,753        rev2-record-2.rst
rev2-record-2       sosnar_attn   sign-off    +105    0      +9      0         0    2,750        rev2-record-2.rst
rev2-record-2       all levels    flat        +39     0      +8      --        --   --           rev2-record-2.rst
rev2-record-2-1g    sosnar_attn   sign-off    +68     0      +2      0         0    2,725        rev2-record-2.rst
rev2-record-3       attn_tile     sign-off    +31     0      +9      0         0    4,448        rev2-record-2.rst
rev2-record-3       attn_norm     sign-off    +29     0      +9      0         0    3,811        rev2-record-2.rst
rev2-record-3       sosnar_attn   sign-off    +76     0      +9      0         0    2,734        rev2-record-2.rst
rev2-record-3       all levels    flat        +30     0      +9      --        --   --           rev2-record-2.rst
release-2.0-second  all levels    release     +39     0      +8      0         0    --           release-2.0.rst
release-2.0-2nd-1g  all levels    release     +30     0      +9      0         0    --           release-2.0.rst
spare-eco-first     sosnar_attn   sign-off    +105    0      +9      0         0    2,750        spare-eco.rst
spare-eco-1g        sosnar_attn   sign-off    +76     0      +9      0         0    2,734        spare-eco.rst
spare-eco-tile      attn_tile     sign-off    +40     0      +8      0         0    4,442        spare-eco.rst
spare-eco-norm      attn_norm     sign-off    +46     0      +9      0         0    3,753        spare-eco.rst
spare-eco-tile-1g   attn_tile     sign-off    +30     0      +9      0         0    4,448        spare-eco.rst
spare-eco-norm-1g   attn_norm     sign-off    +28     0      +9      0         0    3,811        spare-eco.rst
spare-eco-fab       sosnar_attn   sign-off    +105    0      +9      0         0    2,750        spare-eco.rst
spare-eco-fab-1g    sosnar_attn   sign-off    +76     0      +9      0         0    2,734        spare-eco.rst
p21-trial-tile      attn_tile     routed      +33     --     +10     0         --   --           power-2.1.rst
rev21-first         attn_tile     sign-off    +39     0      +8      0         0    4,413        power-2.1.rst
rev21-first         attn_norm     sign-off    +27     0      +10     0         0    3,778        power-2.1.rst
rev21-first         sosnar_attn   sign-off    +120    0      +9      0         0    2,783        power-2.1.rst
rev21-first         all levels    flat        +27     0      +8      --        --   --           power-2.1.rst
rev21-first-1g      attn_tile     sign-off    +33     0      +8      0         0    4,431        power-2.1.rst
rev21-first-1g      attn_norm     sign-off    +26     0      +9      0         0    3,817        power-2.1.rst
rev21-first-1g      sosnar_attn   sign-off    +86     0      +9      0         0    2,800        power-2.1.rst
rev21-first-1g      all levels    flat        +26     0      +7      --        --   --           power-2.1.rst
rev21-record        attn_tile     sign-off    +39     0      +8      0         0    4,413        power-2.1.rst
rev21-record        attn_norm     sign-off    +40     0      +9      0         0    3,769        power-2.1.rst
rev21-record        sosnar_attn   sign-off    +86     0      +7      0         0    2,844        power-2.1.rst
rev21-record        all levels    flat        +33     0      -1      --        --   --           power-2.1.rst
rev21-record-1g     attn_tile     sign-off    +33     0      +8      0         0    4,431        power-2.1.rst
rev21-record-1g     attn_norm     sign-off    +37     0      +8      0         0    3,814        power-2.1.rst
rev21-record-1g     sosnar_attn   sign-off    +77     0      +9      0         0    2,835        power-2.1.rst
rev21-record-1g     all levels    flat        +21     0      +6      --        --   --           power-2.1.rst
spare-eco-tile-21   attn_tile     sign-off    +39     0      +8      0         0    4,413        power-2.1.rst
spare-eco-top-21    sosnar_attn   sign-off    +87     0      +7      0         0    2,844        power-2.1.rst
rev22-first         attn_tile     sign-off    +57     0      +8      0         0    4,481        rev22-record.rst
rev22-first         all levels    flat        --      --     +3      --        --   --           rev22-record.rst
rev22-record        attn_tile     sign-off    +57     0      +8      0         0    4,481        rev22-record.rst
rev22-record        attn_norm     sign-off    +40     0      +9      0         0    3,769        rev22-record.rst
rev22-record        sosnar_attn   sign-off    +103    0      +9      0         0    2,819        rev22-record.rst
rev22-record        all levels    flat        +33     0      +3      --        --   --           rev22-record.rst
rev22-record-1g     attn_tile     sign-off    +25     0      +7      0         0    4,494        rev22-record.rst
rev22-record-1g     attn_norm     sign-off    +37     0      +8      0         0    3,814        rev22-record.rst
rev22-record-1g     sosnar_attn   sign-off    +77     0      +8      0         0    2,804        rev22-record.rst
rev22-record-1g     all levels    flat        +25     0      +3      --        --   --           rev22-record.rst
rev22-second        attn_tile     sign-off    +57     0      +8      0         0    4,481        rev22-second.rst
rev22-second        attn_norm     sign-off    +40     0      +9      0         0    3,769        rev22-second.rst
rev22-second        sosnar_attn   sign-off    +103    0      +9      0         0    2,819        rev22-second.rst
rev22-second        all levels    flat        +33     0      +3      --        --   --           rev22-second.rst
rev22-second-1g     attn_tile     sign-off    +25     0      +7      0         0    4,494        rev22-second.rst
rev22-second-1g     attn_norm     sign-off    +37     0      +8      0         0    3,814        rev22-second.rst
rev22-second-1g     sosnar_attn   sign-off    +77     0      +8      0         0    2,804        rev22-second.rst
rev22-second-1g     all levels    flat        +25     0      +3      --        --   --           rev22-second.rst
release-2.2         all levels    release     +40     0      +8      0         0    --           release-2.2.rst
release-2.2-1g      all levels    release     +25     0      +7      0         0    --           release-2.2.rst
==================  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================

Synthesis slacks are the synthesis estimate of the layout under a late
derate of 1.10, not a timing of a placed design.

The ``grade-*`` routed rows are the flow's own final report of the grade's
trials; the ``grade-norm-root`` sign-off row ran only the command's timing
group on every level and gives the worst level (the tile's setup, NORM's
hold), and its flat row is our flat timing of those outputs. The
``signoff-1g-first`` rows failed the outline goal (the top failed its crossing
check and was stopped in its DRC); the ``grade-netlist`` row gives the least
setup over the three levels from the flow's own reports. The two
``release-1.2`` rows are the two grades of the release run (flat setup and
hold at FF). The ``eco-*`` ECO rows are the ECO stage's own report on the
changed top (``eco-1g-*`` of the 1 GHz grade), and the ``hold-share`` row
read the tree stage of four runs. The ``hold-padding`` rows are the route
and finish stages repeated on release 1.3's 850 MHz databases with hold
repair kept to endpoints under the margin (the router's own figures); the
``rev2-*`` routed rows are the flow's own final reports, the trials' of the
1 GHz grade with no figure but the area kept; the ``hold-compare`` row is
the top's worst hold at FF on sign-off's parasitics in one corner and mode.
The ``shared-branch`` rows are the main builds with the skid's reader under
its gates' branch, ``root-none-1g`` the 1 GHz NORM without its root delay
cell, and ``rev2-record-2-1g`` that
build's sign-off, which failed the clock slew check; ``rev2-record-3`` is
the 1 GHz grade's record after the revert. ``release-2.0-2nd-1g`` is the
1 GHz grade of run ``release-2.0-second``. The ``spare-eco-first`` and
``spare-eco-1g`` rows (and ``spare-eco-fab`` and ``-fab-1g`` on a
fabric-clock group; ``spare-eco-tile``, ``-norm``, ``-tile-1g`` and
``-norm-1g`` of the partitions) are sign-off's
layout, deck and timing checks on the level after a metal-only change on
its spares (``--only``, so not a full
sign-off).

Placement slacks are timed with ideal clocks; the top's rest on views of
the placed partitions. Hold is before any hold repair.

The ``build-second`` row gives the flow's own hold figure for the top over
the partitions' views; its setup line named the worst path group's first
path and not the worst path, so it is left out (the summary now takes the
least slack over every group). The ``ir-second`` run judged the drop alone with only
3.15 mW of power, so its figure is not used.

Sign-off rows give the command's own figures; the flat row is our flat
timing over both levels, hold at FF. The ``slew-second`` and ``slew-third`` sign-off rows
ran only its slack and electrical checks, and ``slew-third`` kept the tile
of ``slew-second``. The ``wires-first`` flat row and the ``wires-second`` row
are timed with the router's own extraction (the latter is the flow's final
report); the ``wires-third`` sign-off row ran only the slack check, and its
worst level is given. The ``slew-first`` row is the flow's own final report. Areas are standard-cell area, the
top's without its partitions.

The RTL is frozen at commit ``f0a0222``, after the reset synchronizer kept
its bypass terms apart for the crossing check. Since then an RTL change
needs a reason from a report, a review finding or a failing test.
