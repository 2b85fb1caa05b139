Runs
====

Each row is one run that decided something. Slacks are in ps at the slow
corner unless the record says otherwise; a dash is a figure that the run did
not reach.

============  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================
Run           Level         Stage       WNS     TNS    Hold    Overflow  DRC  Area (um2)   Record
============  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================
synth-first   attn_tile     synthesis   +4      0      --      --        --   3,738        synth-first.rst
synth-first   attn_norm     synthesis   +4      0      --      --        --   2,961        synth-first.rst
synth-first   sosnar_attn   synthesis   +5      0      --      --        --   1,530        synth-first.rst
place-first   attn_tile     placement   +78     0      -49     --        --   --           place-first.rst
place-first   attn_norm     placement   +50     0      -49     --        --   --           place-first.rst
place-first   sosnar_attn   placement   +110    0      -8      --        --   --           place-first.rst
route-first   attn_tile     sign-off    +83     0      +10     0         0    --           route-first-tile.rst
route-first   attn_norm     sign-off    +31     0      +10     0         0    --           route-first-norm.rst
route-first   sosnar_attn   sign-off    +61     --     +12     0         0    --           route-first-top.rst
============  ============  ==========  ======  =====  ======  ========  ===  ===========  ======================

Synthesis slacks are the synthesis estimate of the layout under a late
derate of 1.10, not a timing of a placed design.

Placement slacks are timed with ideal clocks; the top's rest on views of
the placed partitions. Hold is before any hold repair.
