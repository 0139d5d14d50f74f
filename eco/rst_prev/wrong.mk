# Wrong designs of the rst_prev ECO that the bench's rst_prev run must reject
#
# Each patch in eco/rst_prev/wrong/ applies to a copy of the patched RTL and gives a design that
# counts CNT_RST_PREV wrongly in one way found by the design review (doc/design_review.rst, rows
# 18 to 27). The bench is built on each copy and runs rst_prev alone. A wrong design that passes
# is a surviving mutant, and the target fails.
#
# make eco-wrong-designs                       every patch in eco/rst_prev/wrong/
# make eco-wrong-designs ECO_WRONG="wrap"      one of them
# make eco-wrong-designs ECO_WRONG_DIR=DIR     the patches in another folder

ECO_WRONG_DIR ?= $(ECO_DIR)/wrong
ECO_WRONG ?= $(patsubst $(ECO_WRONG_DIR)/%.patch,%,$(sort $(wildcard $(ECO_WRONG_DIR)/*.patch)))
ECO_WRONG_BUILD := $(ECO_BUILD)/wrong

.PHONY: eco-wrong-designs

eco-wrong-designs: $(ECO_BUILD)/design/.patched $(ECO_BUILD)/bench/.patched
	@survived=0; \
	for name in $(ECO_WRONG); do \
	  dir=$(ECO_WRONG_BUILD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r $(ECO_BUILD)/design/rtl $$dir/; \
	  patch -d $$dir -p1 --no-backup-if-mismatch --quiet < $(ECO_WRONG_DIR)/$$name.patch || exit 1; \
	  $(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module syg_top_tb --Mdir $$dir/obj \
	    $(subst $(ECO_BUILD)/design/,$$dir/,$(ECO_BENCH_SOURCES)) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vsyg_top_tb +test=rst_prev +period_ns=$(BENCH_PERIOD_NS) > $$dir/rst_prev.log 2>&1; \
	  last="$$(grep -v '^- ' $$dir/rst_prev.log | tail -n 1)"; \
	  if echo "$$last" | grep -q '^BENCH PASS'; then \
	    echo "$$name: survived, rst_prev passed"; survived=1; \
	  else \
	    echo "$$name: rejected, first error: $$(grep -m 1 -E '^MISMATCH|^BENCH FAIL' $$dir/rst_prev.log)"; \
	  fi; \
	done; \
	if [ $$survived -eq 0 ]; then echo "eco-wrong-designs: $(words $(ECO_WRONG)) of $(words $(ECO_WRONG)) rejected"; \
	else echo "eco-wrong-designs: FAIL, a wrong design passed rst_prev"; fi; \
	exit $$survived
