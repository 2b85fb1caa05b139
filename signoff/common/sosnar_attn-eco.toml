# FUNCTIONAL ECO
# The parts of the ECO's sign-off configurations that both speed grades
# share.

# MUTANTS
# The ECO's draw goes to the modules that the patch changes. Every other
# module is release 1.2's, frozen, and its mutants were drawn and judged by
# the release's own sign-off (sosnar_attn, attn_tile, attn_norm). The
# partitions' inner modules are not in the top's draw at all.
[[mutants.keep]]
module = "attn_tile"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "attn_norm"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "sync_2ff"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "top_rx_skid"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "top_bc_station"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "top_partial_station"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"

[[mutants.keep]]
module = "top_tx_station"
reason = "frozen since release 1.2, whose sign-off drew and judged its mutants"
