# CR1, release 1.2.1: NAK_TIMEOUT 0 turns the NAK timer off

CR1_DIR := $(BUILD)/cr1
CR1_SRC := $(CR1_DIR)/src
CR1_PATCH := eco/cr1.patch
CR1_TREES := rtl tb model tests doc
CR1_INPUTS = $(shell find $(CR1_TREES) -type f | LC_ALL=C sort) design.json $(CR1_PATCH)

.PHONY: cr1 cr1-bench

$(CR1_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(CR1_INPUTS),$(CR1_TREES))

# Copy the sources beside the build and patch them there. The copy is made in a scratch folder
# and only renamed once the patch applied, so a failed patch leaves no copy to reuse.
$(CR1_SRC)/.patched: $(CR1_DIR)/inputs.sha
	@echo "==> patched copy of the sources in $(CR1_SRC)"
	@rm -rf $(CR1_SRC) $(CR1_SRC).new $(CR1_DIR)/design.json
	@mkdir -p $(CR1_SRC).new
	@cp -a $(CR1_TREES) design.json $(CR1_SRC).new/
	@patch -p1 --no-backup-if-mismatch -d $(CR1_SRC).new < $(CR1_PATCH)
	@mv $(CR1_SRC).new $(CR1_SRC)
	@touch $@

# Design description of the patched copy. Sign-off reads a design's paths from the project's
# root, so every path into the copied folders gets the copy's folder in front.
$(CR1_DIR)/design.json: $(CR1_SRC)/.patched
	@echo "==> design description of the patched copy in $@"
	@python3 -c 'import json, sys; \
	  source, trees = sys.argv[1], sys.argv[2].split(); \
	  move = lambda value: {key: move(item) for key, item in value.items()} if isinstance(value, dict) \
	    else [move(item) for item in value] if isinstance(value, list) \
	    else source + "/" + value if isinstance(value, str) and value.split("/")[0] in trees and "/" in value \
	    else value; \
	  json.dump(move(json.load(open(source + "/design.json"))), open(sys.argv[3], "w"), indent=2)' \
	  $(CR1_SRC) '$(CR1_TREES)' $@

cr1: $(CR1_DIR)/design.json

# Function checks of the patched copy
cr1-bench: $(CR1_DIR)/design.json
	@echo "==> bench, coverage and mutants of the patched copy"
	signoff run signoff/frx_cr1.toml -j $(THREADS) --out $(CR1_DIR)/function --only lock,design,bench,coverage,mutants
