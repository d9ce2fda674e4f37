# RELEASE 2.2 ECO
# Plain spans and the new ID, made in metal alone on the routed 2.1 top. The
# RTL, model, case generators and benches of 2.1 stay in the tree as they are,
# so that make still builds 2.1. The changes stand in a patch that is applied
# to a copy of them, whose cases are written again by the patched model.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CASES = $(ECO_DIR)/cases
ECO_PATCH = eco/release_2_2.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*/*.sv tests/*/*.f))

# PATCHED COPY
# The benches' file lists name files from the project's root, so the copy's
# lists are written again to name the copy's files.
$(eval $(call content_stamp,eco-src,$(ECO_PATCH) $(ECO_SOURCES)))
$(ECO_SRC)/patched: $(call stamp,eco-src)
	@rm -rf $(ECO_SRC) $(ECO_CASES)
	@mkdir -p $(ECO_SRC)/tests $(ECO_CASES)
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/*.py tests/reset tests/scan tests/credit_latency $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@for list in $(ECO_SRC)/tests/*/*.f; do sed -i 's#^#$(ECO_SRC)/#' $$list; done
	python3 $(ECO_SRC)/model/edi_model.py selftest > $(ECO_DIR)/selftest.log 2>&1 || { cat $(ECO_DIR)/selftest.log; exit 1; }
	@tail -2 $(ECO_DIR)/selftest.log
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	python3 $(ECO_SRC)/tests/write_cases.py --out $(ECO_CASES) >> $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# FUNCTION CHECKS
# The patched benches on the patched RTL, as CI runs the 2.1 ones.
.PHONY: function-top-eco
function-top-eco: eco-src
	signoff run -j $(CI_JOBS) signoff/edi_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top-eco

# FOUR-STATE RESET
# The patched top's RTL and reset bench, which reads the new ID.
.PHONY: reset-xcheck-eco
reset-xcheck-eco: VERIFY_DIR = $(ECO_DIR)/verify
reset-xcheck-eco: eco-src
	$(call run_xcheck,edi_top,$(ECO_TOP_RTL),$(ECO_SRC)/tests/reset/edi_top_reset.f)
