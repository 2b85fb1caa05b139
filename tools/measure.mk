# ROUTER LOG OF THE FLAT TIMING SESSIONS
# Any warning fails a session, since a parasitics file that does not match
# its netlist is only warned about and would leave nets unannotated.
PNR_MEASURE_LOG_FAILURES := \[WARNING|\[ERROR
pnr_measure_log_check = if grep -E '$(PNR_MEASURE_LOG_FAILURES)' $(1) | head -n 5 | grep .; then \
  echo "$(1): warnings or errors from the router"; exit 1; fi
