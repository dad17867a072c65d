# Functional ECO sources: group 3 first in the action merge

ECO_DIR = build/acl_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TEST_PYTHON ?= /usr/bin/python3

# Release files that the ECO copies, without the caches that the model tests leave behind
ECO_COPY = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort) \
    doc/interface.rst design.json

# Point every path of design.json that holds a patched file at the copy
# A path is moved when a patch touches it or a file under it, so a folder such as the bench's data moves as a whole.
define ECO_DESIGN_JSON
import json, sys
src, out, patches = sys.argv[1], sys.argv[2], sys.argv[3:]
touched = set()
for name in patches:
    for line in open(name):
        if line.startswith("+++ "):
            touched.add(line[4:].split("\t")[0].strip().split("/", 1)[1])
def holds(path, file):
    return file == path or file.startswith(path.rstrip("/") + "/")
moved = []
def walk(node):
    if isinstance(node, dict):
        return {key: walk(value) for key, value in node.items()}
    if isinstance(node, list):
        return [walk(value) for value in node]
    if isinstance(node, str) and node and any(holds(node, file) for file in touched):
        moved.append(node)
        return f"{src}/{node}"
    return node
design = walk(json.load(open(f"{src}/design.json")))
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
for path in moved:
    print(f"eco source: design.json names {src}/{path}")
for file in sorted(touched):
    if not any(holds(path, file) for path in moved):
        print(f"eco source: {file} is patched, and design.json names no path that holds it")
endef
export ECO_DESIGN_JSON

.PHONY: eco-source eco-model-test

eco-source: $(ECO_DIR)/src.done

# Write the sum through a file of this process's own, since several make calls may check it at once
$(ECO_DIR)/inputs.sum: FORCE
	@mkdir -p $(dir $@) && ( sha256sum $(ECO_COPY) $(ECO_PATCHES) eco/source.mk; echo "$(ECO_PATCHES)" ) | \
	    sha256sum > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@; }

# Copy the release sources and apply each patch exactly
# Any message of patch other than the name of a patched file fails the step, so a hunk that lands at an offset or
# needs fuzz counts as a patch that no longer matches the release.
$(ECO_DIR)/src.done: $(ECO_DIR)/inputs.sum
	@rm -f $@ && rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_COPY) $(ECO_SRC)/ && \
	    echo "eco source: $(words $(ECO_COPY)) release files copied to $(ECO_SRC)"
	@test -n "$(ECO_PATCHES)" || { echo "eco source: no patch in eco/"; exit 1; }
	@for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i "$$(realpath $$patch_file)" > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	    sed "s|^|eco source: $$patch_file: |" $(ECO_DIR)/patch.log; \
	    if [ $$status != 0 ] || grep -qv "^patching file " $(ECO_DIR)/patch.log; then \
	        echo "eco source: $$patch_file does not apply cleanly to the release"; exit 1; fi; \
	done
	@$(PYTHON) -c "$$ECO_DESIGN_JSON" $(ECO_SRC) $(ECO_DIR)/design.json.new $(ECO_PATCHES) && \
	    mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json
	@touch $@

# Reference model tests of the patched model
eco-model-test: $(ECO_DIR)/src.done
	$(ECO_TEST_PYTHON) -m pytest -q $(ECO_SRC)/model/tests
