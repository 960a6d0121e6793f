# ==============================================================================
# function.mk
# Patched RTL and function checks of the white-level ECO
# ==============================================================================

ECO_PATCH      := eco/rtl.patch
ECO_DESIGN     := eco/design.json
ECO_RTL_STAMP   = $(ECO_RTL_DIR)/applied.sum
ECO_RTL_FILES   = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_TREE       := $(ECO_DIR)/tree
ECO_PATCH_BAD  := $(ECO_TREE)/bad-patch
ECO_BENCH_BAD  := $(ECO_TREE)/bad-bench

# Runs of the design description, or a subset given as ECO_TESTS="name ..."
ECO_TESTS      ?= $(shell sed -n 's/^ *"+test=\([a-z0-9_]*\)",\{0,1\}$$/\1/p' $(ECO_DESIGN))
eco_test_flags  = $(addprefix --test ,$(ECO_TESTS))

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
# The patch must apply exactly, with no fuzz. A copy that fails is removed, so
# that no later step reads it.
eco_apply = rm -rf $(ECO_RTL_DIR); mkdir -p $(ECO_RTL_DIR); cp $(RTL_FILES) $(ECO_RTL_DIR)/; \
    patch -p2 -d $(ECO_RTL_DIR) --force --fuzz=0 --no-backup-if-mismatch -r /dev/null \
        -i $(CURDIR)/$(ECO_PATCH) \
    || { rm -rf $(ECO_RTL_DIR); echo "eco-rtl: $(ECO_PATCH) does not apply to rtl/"; exit 1; }

eco-rtl:
	@test -f $(ECO_PATCH) || { echo "eco-rtl: $(ECO_PATCH) is missing"; exit 1; }
	@$(call stamped,$(ECO_RTL_STAMP),$(RTL_FILES) $(ECO_PATCH),$(ECO_RTL_FILES),$(eco_apply))

# A patch whose context no longer matches rtl/ must stop eco-rtl and leave
# no copy behind.
eco-rtl-bad:
	rm -rf $(ECO_PATCH_BAD)
	mkdir -p $(ECO_PATCH_BAD)
	sed 's/^ \(.*\)output_first_row,$$/ \1output_last_row,/' $(ECO_PATCH) > $(ECO_PATCH_BAD)/rtl.patch
	grep -q "^ .*output_last_row,$$" $(ECO_PATCH_BAD)/rtl.patch || { echo "eco-rtl-bad: no context changed"; exit 1; }
	status=0; $(MAKE) --no-print-directory eco-rtl ECO_RTL_DIR=$(ECO_PATCH_BAD)/rtl \
	    ECO_PATCH=$(ECO_PATCH_BAD)/rtl.patch > $(ECO_PATCH_BAD)/eco_rtl.log 2>&1 || status=$$?; \
	cat $(ECO_PATCH_BAD)/eco_rtl.log; \
	test $$status -ne 0 || { echo "eco-rtl-bad: eco-rtl passed"; exit 1; }; \
	grep -q "^eco-rtl: .* does not apply to rtl/" $(ECO_PATCH_BAD)/eco_rtl.log \
	    || { echo "eco-rtl-bad: no failure message"; exit 1; }; \
	test ! -e $(ECO_PATCH_BAD)/rtl || { echo "eco-rtl-bad: a patched copy was left"; exit 1; }; \
	echo "eco-rtl-bad: eco-rtl failed as it must"

# ------------------------------------------------------------------------------
# Bench on the patched RTL
# ------------------------------------------------------------------------------
# The locked runner reads design.json at the root of the tree that holds its
# own folder, so the bench runs in a tree of links whose design description
# names the patched copies.
# $(call eco_tree,FOLDER,RTL)
eco_tree = mkdir -p $(1)/tests; \
    ln -sfn $(CURDIR)/tb $(1)/tb; \
    ln -sfn $(CURDIR)/tools $(1)/tools; \
    ln -sfn $(CURDIR)/tests/cases $(1)/tests/cases; \
    ln -sfn $(2) $(1)/rtl; \
    sed 's|"$(ECO_RTL_DIR)/|"rtl/|' $(ECO_DESIGN) > $(1)/design.json; \
    test $$(grep -c '"rtl/' $(1)/design.json) -eq $(words $(RTL_FILES)) \
        || { echo "eco-tree: $(ECO_DESIGN) does not name the $(words $(RTL_FILES)) files of $(ECO_RTL_DIR)"; exit 1; }

eco-tree: eco-rtl
	@$(call eco_tree,$(ECO_TREE),$(CURDIR)/$(ECO_RTL_DIR))

# Both simulators run, so that one pass shows every failure.
eco-bench: eco-tree
	status=0; \
	BENCH_BUILD=build/tb $(ECO_TREE)/tb/run_bench.sh $(eco_test_flags) || status=1; \
	BENCH_BUILD=build/tb $(ECO_TREE)/tb/run_bench.sh four-state $(eco_test_flags) || status=1; \
	exit $$status

eco-bench-random-start: eco-tree
	BENCH_BUILD=build/tb $(ECO_TREE)/tb/run_bench.sh random-start $(eco_test_flags)

# The white_level run on release 1.1's RTL must fail, which shows that the
# tree simulates the copies that its design description names.
eco-bench-bad:
	rm -rf $(ECO_BENCH_BAD)
	@$(call eco_tree,$(ECO_BENCH_BAD),$(CURDIR)/rtl)
	status=0; BENCH_BUILD=build/tb $(ECO_BENCH_BAD)/tb/run_bench.sh --test white_level \
	    > $(ECO_BENCH_BAD)/bench.log 2>&1 || status=$$?; \
	cat $(ECO_BENCH_BAD)/bench.log; \
	test $$status -eq 1 && grep -q "^test=white_level  *FAIL" $(ECO_BENCH_BAD)/bench.log \
	    && grep -q "ERROR edge [0-9]*: out_data expected" $(ECO_BENCH_BAD)/bench.log \
	    || { echo "eco-bench-bad: the white_level run did not fail on release 1.1"; exit 1; }; \
	echo "eco-bench-bad: the bench failed as it must"

# ------------------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------------------
check-function-eco: eco-rtl eco-model
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function-eco

.PHONY: eco-rtl eco-rtl-bad eco-tree eco-bench eco-bench-random-start eco-bench-bad check-function-eco
