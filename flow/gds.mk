SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DEF ?= build/pnr/final.def
GDS ?= build/pnr/final.gds
GDS_DIR ?= build/gds
FILL_WORKERS ?= 4
export FILL_WORKERS

GDS_STEM := $(GDS_DIR)/$(basename $(notdir $(GDS)))
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds

gds: $(GDS)

# routed design with the kit's cell layouts
$(GDS_STEM).stream.gds: $(DEF) flow/stream.py
	@mkdir -p $(GDS_DIR)/logs
	@start=$$(date +%s); \
	$$PYTHON_EXE flow/stream.py $(DEF) $@ 2>&1 | tee $(GDS_DIR)/logs/stream.log || exit 1; \
	echo "stream: done in $$(( $$(date +%s) - start )) s"

# The kit's seal ring generator takes the outer size, so the die area is read from the DEF. It needs the kit's
# KLayout setup, which is given by PDK and KLAYOUT_PATH.
$(GDS_STEM).seal.gds: $(DEF)
	@mkdir -p $(GDS_DIR)/logs $(GDS_DIR)/klayout
	@die=($$(awk '$$1 == "UNITS" { units = $$4 } \
	  $$1 == "DIEAREA" { if (NF != 10) exit 1; printf "%.3f %.3f %.3f %.3f\n", ($$7 - $$3) / units, ($$8 - $$4) / units, $$3 / units, $$4 / units }' $(DEF))); \
	if [ $${#die[@]} -ne 4 ]; then echo "seal: FAIL no rectangular DIEAREA in $(DEF)"; exit 1; fi; \
	echo "seal: $${die[0]} x $${die[1]} um at $${die[2]} $${die[3]}"; \
	start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) KLAYOUT_HOME=$(GDS_DIR)/klayout \
	  klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$${die[0]} -rd height=$${die[1]} -rd offset_x=$${die[2]} -rd offset_y=$${die[3]} -rd output=$@ \
	  > $(GDS_DIR)/logs/seal.log 2>&1 || { tail -20 $(GDS_DIR)/logs/seal.log; exit 1; }; \
	echo "seal: done in $$(( $$(date +%s) - start )) s"

# seal ring and fill in the design's own top cell
$(GDS): $(GDS_STEM).stream.gds $(GDS_STEM).seal.gds flow/fill.py
	@start=$$(date +%s); \
	$$PYTHON_EXE flow/fill.py $(GDS_STEM).stream.gds $(GDS_STEM).seal.gds $@ 2>&1 | tee $(GDS_DIR)/logs/fill.log || exit 1; \
	echo "fill: done in $$(( $$(date +%s) - start )) s"
