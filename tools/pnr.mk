# PLACE AND ROUTE
PNR_VERSION = $(shell $(PNR_TOOL) -version 2>&1 | tail -1)
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# A constraint that names no object is only a warning in the tool, so the
# stage fails on it here.
PNR_LOG_FAILURES := STA-0349|STA-0351|STA-0354|STA-0355|STA-0359|STA-0361|STA-0363|STA-0366
pnr_log_check = if grep -E '$(PNR_LOG_FAILURES)' $(1); then echo "$(1): constraints that match nothing"; exit 1; fi
