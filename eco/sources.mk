# Patched copies of the sources

# The bench is locked, so its changes stand as patches, which make applies to a copy of the sources in
# build/LEVEL/src. frx's copy takes the bench change of the NAK order test, and frx-cr1's takes the same
# and then change CR1 (NAK_TIMEOUT 0 turns the NAK timer off) in RTL, model and bench.
PATCHED_TREES := rtl tb model tests doc
PATCHED_INPUTS = $(shell find $(PATCHED_TREES) -type f | LC_ALL=C sort) design.json

FRX_DIR := $(BUILD)/frx
FRX_PATCHES := eco/nak_order.patch
CR1_DIR := $(BUILD)/cr1
CR1_SRC := $(CR1_DIR)/src
CR1_PATCHES := eco/nak_order.patch eco/cr1.patch

# $(call patched_copy,DIR,PATCHES): the sources in DIR/src with PATCHES applied in order, and their design
# description DIR/design.json, made together so that a new copy never stands without its description.
# The copy is made in a scratch folder and only renamed once every patch applied, so a failed patch
# leaves no copy to reuse. Sign-off reads a design's paths from the project's root, so every path into
# the copied folders gets the copy's folder in front.
define patched_copy
$1/inputs.sha: FORCE
	$$(call content_stamp,$$@,$$(PATCHED_INPUTS) $2,$$(PATCHED_TREES))

$1/design.json: $1/inputs.sha
	@echo "==> patched copy of the sources in $1/src and its design description"
	@rm -rf $1/src $1/src.new $1/design.json
	@mkdir -p $1/src.new
	@cp -a $$(PATCHED_TREES) design.json $1/src.new/
	@for patch in $2; do echo "applying $$$$patch"; patch -p1 --no-backup-if-mismatch -d $1/src.new < $$$$patch || exit 1; done
	@mv $1/src.new $1/src
	@python3 -c 'import json, sys; \
	  source, trees = sys.argv[1], sys.argv[2].split(); \
	  move = lambda value: {key: move(item) for key, item in value.items()} if isinstance(value, dict) \
	    else [move(item) for item in value] if isinstance(value, list) \
	    else source + "/" + value if isinstance(value, str) and value.split("/")[0] in trees and "/" in value \
	    else value; \
	  json.dump(move(json.load(open(source + "/design.json"))), open(sys.argv[3], "w"), indent=2)' \
	  $1/src '$$(PATCHED_TREES)' $$@
	@touch $1/src/.patched

$1/src/.patched: $1/design.json ;
endef

$(eval $(call patched_copy,$(FRX_DIR),$(FRX_PATCHES)))
$(eval $(call patched_copy,$(CR1_DIR),$(CR1_PATCHES)))

.PHONY: sources cr1 cr1-bench

sources: $(FRX_DIR)/design.json $(CR1_DIR)/design.json

cr1: $(CR1_DIR)/design.json

# Function checks of frx-cr1's copy
cr1-bench: $(CR1_DIR)/design.json
	@echo "==> bench, coverage and mutants of the patched copy of frx-cr1"
	signoff run signoff/frx_cr1.toml -j $(THREADS) --out $(CR1_DIR)/function --only lock,design,bench,coverage,mutants
