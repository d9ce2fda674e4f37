# CREDIT LATENCY
# The whole block runs with result credits withheld in bursts and gaps, and the
# latency of every sample at its tile's pins is held to the specification's
# limit, counted from the credit reservation for a sample held for credits.
# CREDIT_LATENCY_PLUSARGS may lower the limit (+latency_limit=N), never raise it.
CREDIT_LATENCY_DIR = build/credit_latency
CREDIT_LATENCY_RTL ?= $(TOP_RTL)
CREDIT_LATENCY_PLUSARGS ?=
CREDIT_LATENCY_LIST ?= tests/credit_latency/edi_credit_latency.f

.PHONY: credit-latency
credit-latency:
	@test -n "$(CREDIT_LATENCY_RTL)" || { echo "credit-latency: design.json lists no RTL"; exit 1; }
	@mkdir -p $(CREDIT_LATENCY_DIR)
	@start=$$(date +%s); \
	  $(SIM) --timescale 1ns/1ps --top edi_credit_latency_tb -f $(CREDIT_LATENCY_LIST) \
	    $(CREDIT_LATENCY_RTL) +period_ns=$(CORE_PERIOD_NS) $(CREDIT_LATENCY_PLUSARGS) \
	    > $(CREDIT_LATENCY_DIR)/credit_latency.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|FATAL)' $(CREDIT_LATENCY_DIR)/credit_latency.log | head -5; \
	  grep -E '^(phase|FIGURE|worst|longest|held|sample command|CREDIT LATENCY)|reservations|sample columns' $(CREDIT_LATENCY_DIR)/credit_latency.log; \
	  echo "credit-latency: $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^CREDIT LATENCY PASS' $(CREDIT_LATENCY_DIR)/credit_latency.log
