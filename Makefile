# Fennel-SCU: synthesis, layout, models and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := syn

THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# RTL of each level, in the order of its design description
files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SCU_FILES := $(call files_of,design.json)
DMA_FILES := $(call files_of,designs/fennel_dma.json)

# Liberty views of the routed partition for the top; empty until the partition has been laid out
DMA_SLOW_LIB ?=

# synthesis
SYN := build/syn
DMA_NETLIST := $(SYN)/fennel_dma/fennel_dma.v
SCU_NETLIST := $(SYN)/fennel_scu/fennel_scu.v

syn: syn-dma syn-scu

syn-dma: $(DMA_NETLIST)

syn-scu: $(SCU_NETLIST)

$(DMA_NETLIST): $(DMA_FILES) designs/fennel_dma.json flow/sdc/fennel_dma.sdc tools/synth.tcl
	$(call synthesize,fennel_dma,,flow/sdc/fennel_dma.sdc,$(@D),,$(DMA_FILES))
	cat $(@D)/counts.txt

# The partition is a black box at the top until its own layout gives it a Liberty view.
$(SCU_NETLIST): $(SCU_FILES) design.json flow/sdc/fennel_scu.sdc tools/synth.tcl $(DMA_SLOW_LIB)
	$(call synthesize,fennel_scu,fennel_dma,flow/sdc/fennel_scu.sdc,$(@D),$(DMA_SLOW_LIB),$(SCU_FILES))
	cat $(@D)/counts.txt

# equivalence of each level's netlist with its RTL; the layout include may point these at its
# final netlists
DMA_EQUIV_NETLIST ?= $(DMA_NETLIST)
SCU_EQUIV_NETLIST ?= $(SCU_NETLIST)

equiv: equiv-dma equiv-scu

equiv-dma: $(DMA_EQUIV_NETLIST)
	$(call prove,fennel_dma,$<,$(SYN)/fennel_dma/stages,$(SYN)/fennel_dma/equiv,$(DMA_FILES),,clk_sys)

equiv-scu: $(SCU_EQUIV_NETLIST)
	$(call prove,fennel_scu,$<,$(SYN)/fennel_scu/stages,$(SYN)/fennel_scu/equiv,$(SCU_FILES),fennel_dma,clk_sys hclk)

# The layout include gives the stages of both levels, as far as the flow goes: layout-dma and
# layout-scu, their placed DEFs in DMA_PLACED_DEF and SCU_PLACED_DEF, gds-dma and gds-scu for the
# whole flow with the partition's views, and floorplan-check for the floorplan and scan targets.
-include flow/layout.mk
ifeq ($(wildcard flow/layout.mk),)
layout-dma layout-scu gds-dma gds-scu floorplan-check:
	@echo "$@: flow/layout.mk is missing, so the layout stages can't run" >&2
	@exit 1
endif

# Flat timing of both routed levels together, from the hand-off netlists and parasitics, in every
# mode at the slow and fast corners, a session each
HANDOFF_DIR ?= build/handoff
FLAT := build/flat
FLAT_MODES := func dma_off shift
FLAT_CORNERS := slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(mode)_$(corner).txt))
flat_run = LEVEL=fennel_flat LAYOUT_DIR=$(FLAT) FLOW_DIR=flow KIT_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 THREADS=$(THREADS) REPORT_DIR=$(FLAT) SDC=flow/sdc/fennel_scu.sdc \
	DMA_NETLIST=$(HANDOFF_DIR)/fennel_dma/fennel_dma.v SCU_NETLIST=$(HANDOFF_DIR)/fennel_scu/fennel_scu.v \
	DMA_SPEF=$(HANDOFF_DIR)/fennel_dma/fennel_dma_$(2).spef SCU_SPEF=$(HANDOFF_DIR)/fennel_scu/fennel_scu_$(2).spef \
	SDC_MODE=$(1) CORNER=$(2) $(PNR) -exit flow/flat_timing.tcl > $(FLAT)/flat_$(1)_$(2).log 2>&1

flat-timing:
	mkdir -p $(FLAT)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)) && )) true
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(mode)_$(corner).txt))
	awk '/^(setup|hold)_wns / { n++; if ($$2 !~ /^-?[0-9.]+$$/ || $$2 < 0) bad++ } \
		END { if (n != 2 * $(words $(FLAT_RUNS)) || bad) { print "flat timing: FAIL, " bad + 0 " of " n + 0 " figures negative or unread"; exit 1 } \
		print "flat timing: PASS, " n " figures" }' \
		$(FLAT_RUNS)

# router violations and routed slack of each level, from its detailed route
route-check-dma:
	bash flow/route_check.sh $(or $(LAYOUT),build/layout)/fennel_dma

route-check-scu:
	bash flow/route_check.sh $(or $(LAYOUT),build/layout)/fennel_scu

# the project's own checks of the targets that sign-off does not measure, each with a spoiled input
# that must fail
include checks/checks.mk

# protocol models, outside CI
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing" >&2
	@exit 1
endif

# four-state reset run: no control output unknown after the synchronizers release; the spoiled run, whose
# reset synchronizers never assert, must fail
xprop:
	bash tests/xprop.sh

xprop-spoiled:
	if bash tests/xprop.sh bad; then echo "xprop-spoiled: the run without resets passed" >&2; exit 1; fi

# proofs that the mutants listed as unreachable change nothing in functional use; each spoiled run must fail
proofs:
	bash tests/proofs/prove.sh

# testbench on the RTL, as CI runs it, then its coverage and mutants, each in a folder of its own
bench:
	signoff run signoff/fennel_scu.toml --only lock,design,bench

coverage:
	signoff run signoff/fennel_scu.toml --only coverage -j $(THREADS) --out build/signoff/coverage

mutants:
	signoff run signoff/fennel_scu.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# occupancy of the workload and the read stream, and where their lines are lost
occupancy:
	bash tests/occupancy.sh all

# Constraints and taps of each level before routing, on the placed DEF, or on the netlist where the
# level has not been placed yet.
DMA_EARLY = $(if $(DMA_PLACED_DEF),$(DMA_PLACED_DEF),$(DMA_NETLIST))
SCU_EARLY = $(if $(SCU_PLACED_DEF),$(SCU_PLACED_DEF),$(SCU_NETLIST))

early: early-dma early-scu

early-dma:
	signoff run signoff/fennel_dma.toml --early $(DMA_EARLY)

early-scu:
	signoff run signoff/fennel_scu.toml --early $(SCU_EARLY)

# CI: the steps of .ci/steps, each logged in build/ci
ci:
	bash .ci/steps

# Sign-off from a clean build: the partition first, since the top reads its views. The two sign-off
# runs go one after the other, because the partition's alone needs most of the machine's memory.
signoff:
	rm -rf $(SYN) $(or $(LAYOUT),build/layout) build/signoff build/handoff
	$(MAKE) syn-dma
	$(MAKE) gds-dma
	$(MAKE) syn-scu gds-scu handoff
	dma=0; scu=0; own=0; \
	signoff run signoff/fennel_dma.toml -j $(THREADS) || dma=$$?; \
	signoff run signoff/fennel_scu.toml -j $(THREADS) || scu=$$?; \
	$(MAKE) -k flat-timing floorplan-check route-check-dma route-check-scu xprop proofs checks handoff-results || own=$$?; \
	echo "sign-off exit: partition $$dma, top $$scu, own checks $$own"; \
	[ $$dma -eq 0 ] && [ $$scu -eq 0 ] && [ $$own -eq 0 ]

clean:
	rm -rf $(SYN) build/ci

.PHONY: proofs coverage mutants xprop xprop-spoiled route-check-dma route-check-scu flat-timing syn syn-dma syn-scu equiv equiv-dma equiv-scu bench early early-dma early-scu ci signoff clean \
	layout-dma layout-scu gds-dma gds-scu floorplan-check model
