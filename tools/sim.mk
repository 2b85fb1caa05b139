# SIMULATION FOR THE PROJECT'S OWN CHECKS
# Kept apart from tools.mk, whose content is part of every synthesis stamp.

# $(call simulate_verdict,FILE_LIST,TOP,LOG,PLUSARGS)
# One run whose verdict the caller reads from the log, whatever the exit
# status; a log with no verdict line is the caller's failure.
simulate_verdict = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 || true
