# Layout of both levels: floorplan, scan swap, power grid, placement, clock tree, routing, GDS,
# the partition's views, hand-off views and pictures. Each stage saves its database, so make
# reruns only the stages whose inputs changed. Included by the Makefile, after tools/tools.mk.

include tools/layout.mk

OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

LAYOUT := build/layout
DMA := $(LAYOUT)/fennel_dma
SCU := $(LAYOUT)/fennel_scu
PLAN := $(LAYOUT)/plan.tcl

# netlists and functional constraints; the netlists may be pointed elsewhere
DMA_LAYOUT_NETLIST ?= $(DMA_NETLIST)
SCU_LAYOUT_NETLIST ?= $(SCU_NETLIST)
DMA_SDC := flow/sdc/fennel_dma.sdc
SCU_SDC := flow/sdc/fennel_scu.sdc

DMA_PLACED_DEF := $(DMA)/5_place.def
SCU_PLACED_DEF := $(SCU)/5_place.def

# Target densities of global placement. The partition is filled evenly at 62%. The top's
# region counts the north band and the east strip, which hold few cells, so its west
# column runs near 70% and needs room above that, or its logic spreads along the bands.
# At 0.80 the event unit of core 0 packed the middle tag channel to 66%, and the global
# route there ran at up to 171% of capacity: tag read and clock wires detoured and missed
# setup by 0.75 ns (run r32a). At 0.70 the channel holds 49% and the routed ECO closes setup.
# The ordering table's cells take a site of padding on their left in the partition's global placement.
DMA_PLACE_DENSITY ?= 0.68
DMA_PLACE_PADDING ?= 1 0
SCU_PLACE_DENSITY ?= 0.70

layout_env = LEVEL=$(1) LAYOUT_DIR=$(2) FLOW_DIR=flow LAYOUT_PLAN=$(PLAN) KIT_DIR=$(KIT_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PARTITION_DIR=$(DMA) SDC_MODE=func $(LAYOUT_HOOKS)
common := flow/settings.tcl
extraction := flow/extraction.tcl flow/extract_open.tcl

# $(call stage,LEVEL,DIR,SCRIPT,LOG,EXTRA_ENV)
stage = mkdir -p $(2) && $(call layout_env,$(1),$(2)) STAGE=$(4) $(5) $(LAYOUT_RUN) $(3) 2>&1 | tee $(2)/$(4).log

layout-dma: $(DMA_PLACED_DEF) $(DMA)/fennel_dma.lef $(DMA)/fennel_dma_slow.lib $(DMA)/fennel_dma_typ.lib \
	$(DMA)/fennel_dma_fast.lib

layout-scu: $(SCU_PLACED_DEF)

gds-dma: $(DMA)/final.gds $(DMA)/fennel_dma.lef $(DMA)/fennel_dma_slow.lib $(DMA)/fennel_dma_typ.lib \
	$(DMA)/fennel_dma_fast.lib

gds-scu: $(SCU)/final.gds

pictures: doc/layout_fennel_dma.png doc/layout_fennel_scu.png doc/routed_fennel_dma.png doc/routed_fennel_scu.png

# outline and regions of both levels
$(PLAN): flow/plan_floorplan.py $(DMA_LAYOUT_NETLIST) $(SCU_LAYOUT_NETLIST)
	mkdir -p $(LAYOUT)
	python3 flow/plan_floorplan.py --dma $(DMA_LAYOUT_NETLIST) --scu $(SCU_LAYOUT_NETLIST) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
		--lef $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
		--json $(LAYOUT)/plan.json --tcl $@

# partition
$(DMA)/1_floorplan.odb: flow/floorplan_dma.tcl flow/tracks.tcl $(common) $(PLAN) $(DMA_LAYOUT_NETLIST) $(DMA_SDC)
	$(call stage,fennel_dma,$(DMA),$<,1_floorplan,NETLIST=$(DMA_LAYOUT_NETLIST) SDC=$(DMA_SDC))

$(DMA)/2_scan.odb: flow/scan_swap.tcl $(common) $(DMA)/1_floorplan.odb
	$(call stage,fennel_dma,$(DMA),$<,2_scan)

$(DMA)/3_grid.odb: flow/grid_dma.tcl $(common) $(DMA)/2_scan.odb
	$(call stage,fennel_dma,$(DMA),$<,3_grid)

$(DMA)/4_global.odb: flow/global_place.tcl flow/timing.tcl flow/macro_registers.tcl $(common) $(DMA)/3_grid.odb $(DMA_SDC)
	$(call stage,fennel_dma,$(DMA),$<,4_global,SDC=$(DMA_SDC) PLACE_DENSITY=$(DMA_PLACE_DENSITY) \
		PLACE_PADDING='$(DMA_PLACE_PADDING)' PLACE_PADDED_CELLS='u_order/*')

$(DMA)/4_stitch.odb: flow/scan_stitch.tcl $(common) $(DMA)/4_global.odb
	$(call stage,fennel_dma,$(DMA),$<,4_stitch)

$(DMA)/5_place.odb $(DMA_PLACED_DEF) &: flow/place.tcl flow/timing.tcl $(common) $(DMA)/4_stitch.odb $(DMA_SDC)
	$(call stage,fennel_dma,$(DMA),$<,5_place,SDC=$(DMA_SDC) PLACE_INPUT=$(DMA)/4_stitch.odb)

# One timing model a corner, each in a session of its own and without the drivers; the
# slow corner's session also writes the abstract. The top reads the routed partition once its
# database exists, and the placed one until then, so that the top can be placed before the
# partition routes; DMA_VIEW_STAGE=5_place or 10_eco chooses.
DMA_VIEW_STAGE ?= $(if $(wildcard $(DMA)/10_eco.odb),10_eco,5_place)
dma_view = SDC_VIEW=1 VIEW_SDC=$(DMA_SDC) VIEW_DIR=$(DMA) VIEW_INPUT=$(DMA)/$(DMA_VIEW_STAGE).odb VIEW_STAGE=$(DMA_VIEW_STAGE)

$(DMA)/fennel_dma_slow.lib $(DMA)/fennel_dma.lef &: flow/views.tcl $(extraction) $(common) $(DMA)/$(DMA_VIEW_STAGE).odb $(DMA_SDC)
	$(call stage,fennel_dma,$(DMA),$<,views_slow,$(dma_view) CORNER=slow)

$(DMA)/fennel_dma_%.lib: flow/views.tcl $(extraction) $(common) $(DMA)/$(DMA_VIEW_STAGE).odb $(DMA_SDC)
	$(call stage,fennel_dma,$(DMA),$<,views_$*,$(dma_view) CORNER=$*)

# The partition's mean clock insertion at one corner, on that view's wires: the top's clock pin
# follows the slow one (flow/partition_clock.tcl), and the top's output hold counts from the fast one
# (flow/block_ports.tcl).
$(DMA)/fennel_dma_insertion_%.txt: flow/insertion.tcl $(common) $(DMA)/fennel_dma_%.lib
	$(call stage,fennel_dma,$(DMA),$<,insertion_$*,$(dma_view) CORNER=$* VIEW_SPEF=$(DMA)/fennel_dma_$*.spef INSERTION_OUT=$@)

# top
$(SCU)/1_floorplan.odb: flow/floorplan_scu.tcl flow/tracks.tcl $(common) $(PLAN) $(SCU_LAYOUT_NETLIST) $(SCU_SDC) \
		$(DMA)/fennel_dma.lef $(DMA)/fennel_dma_slow.lib
	$(call stage,fennel_scu,$(SCU),$<,1_floorplan,NETLIST=$(SCU_LAYOUT_NETLIST) SDC=$(SCU_SDC))

$(SCU)/2_scan.odb: flow/scan_swap.tcl $(common) $(SCU)/1_floorplan.odb
	$(call stage,fennel_scu,$(SCU),$<,2_scan)

$(SCU)/3_grid.odb: flow/grid_scu.tcl $(common) $(SCU)/2_scan.odb
	$(call stage,fennel_scu,$(SCU),$<,3_grid)

$(SCU)/4_global.odb: flow/global_place.tcl flow/timing.tcl flow/macro_registers.tcl $(common) $(SCU)/3_grid.odb $(SCU_SDC) \
		$(DMA)/fennel_dma_slow.lib
	$(call stage,fennel_scu,$(SCU),$<,4_global,SDC=$(SCU_SDC) PLACE_DENSITY=$(SCU_PLACE_DENSITY))

$(SCU)/4_stitch.odb: flow/scan_stitch.tcl $(common) $(SCU)/4_global.odb
	$(call stage,fennel_scu,$(SCU),$<,4_stitch)

$(SCU)/5_place.odb $(SCU_PLACED_DEF) &: flow/place.tcl flow/timing.tcl $(common) $(SCU)/4_stitch.odb $(SCU_SDC)
	$(call stage,fennel_scu,$(SCU),$<,5_place,SDC=$(SCU_SDC) PLACE_INPUT=$(SCU)/4_stitch.odb)

# Stages after placement, alike at both levels: clock tree and setup repair, hold repair in
# the functional and then the shift mode, global route with antenna repair and fill, detailed
# route, GDS. $(call route_stages,DIR,LEVEL,SDC,CELL_GDS)
# Detailed routing starts only where the global route's worst setup slack is above
# ROUTE_SETUP_LIMIT (ns), and stops after ROUTE_TIME_LIMIT (s). The top's global route has
# read -0.35 ns (run r23) to -0.58 ns (run r29) with the LEF's via resistance, and its routed
# ECO closed each to +0.05 ns or more, so the gate leaves the ECO that much to close.
ROUTE_SETUP_LIMIT ?= -0.6
ROUTE_TIME_LIMIT ?= 5400

# The routed ECO repairs on sign-off's corners, in at most ECO_ROUNDS rounds, each routed again.
# It extracts as sign-off does, so its margins (ns) only keep a little in hand.
ECO_ROUNDS ?= 5
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.03
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	$(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

both_corners := TIMING_CORNERS='slow fast'
eco_args = ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)

# The top's routed ECO first repairs the shift mode on the detailed route, in a folder of its own,
# and then the functional mode on that result. Its outputs whose hold counts from the partition's
# registers (flow/block_ports.tcl) lose up to 0.14 ns from the placement's estimates to the extracted
# wires, which the functional ECO repairs in func alone: trial r31b kept the hold stage's +0.13 ns on
# irq in shift and read -0.017 ns on the routed top.
eco_before_fennel_scu = mkdir -p $(SCU)/eco_shift && $(call stage,fennel_scu,$(SCU)/eco_shift,flow/eco.tcl,10_eco,\
	SDC=$(SCU_SDC) $(both_corners) SDC_MODE=shift $(eco_args) ECO_INPUT=$(SCU)/9_route.odb ECO_INPUT_DRC=$(SCU)/9_route_drc.rpt)
eco_env_fennel_scu = ECO_INPUT=$(SCU)/eco_shift/10_eco.odb ECO_INPUT_DRC=$(SCU)/eco_shift/10_eco_kept_drc.rpt

define route_stages
$(1)/6_cts.odb: flow/clock_tree.tcl flow/timing.tcl $$(common) $(1)/5_place.odb $(3)
	$$(call stage,$(2),$(1),$$<,6_cts,SDC=$(3) $$(cts_env_$(2)))

$(1)/7_hold.odb: flow/hold.tcl $$(common) $(1)/6_cts.odb $(3)
	$$(call stage,$(2),$(1),$$<,7_hold_func,SDC=$(3) $$(both_corners) HOLD_INPUT=$(1)/6_cts.odb HOLD_OUTPUT=$(1)/7_hold_func.odb)
	$$(call stage,$(2),$(1),$$<,7_hold_shift,SDC=$(3) $$(both_corners) SDC_MODE=shift HOLD_INPUT=$(1)/7_hold_func.odb HOLD_OUTPUT=$$@)

$(1)/8_groute.odb: flow/global_route.tcl flow/timing.tcl $$(common) $(1)/7_hold.odb $(3)
	$$(call stage,$(2),$(1),$$<,8_groute,SDC=$(3) $$(both_corners))

$(1)/9_route.odb: flow/detailed_route.tcl flow/timing.tcl $$(common) $(1)/8_groute.odb $(3)
	$$(call stage,$(2),$(1),$$<,9_route,SDC=$(3) $$(both_corners) ROUTE_SETUP_LIMIT=$$(ROUTE_SETUP_LIMIT) ROUTE_TIME_LIMIT=$$(ROUTE_TIME_LIMIT))

$(1)/10_eco.odb $(1)/final.def $(1)/final.v &: flow/eco.tcl flow/timing.tcl $$(extraction) $$(common) $(1)/9_route.odb $(3)
	$$(eco_before_$(2))
	$$(call stage,$(2),$(1),$$<,10_eco,SDC=$(3) $$(both_corners) $$(eco_args) $$(eco_env_$(2)))

$(1)/final.gds: flow/gds.py $(1)/final.def $(4)
	QT_QPA_PLATFORM=offscreen $$(KLAYOUT) -zz -rd source=$(1)/final.def -rd tech=$$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$$(LEFS) $(5)" -rd cells="$(4)" -rd top=$(2) -rd out=$$@ -r flow/gds.py 2>&1 | tee $(1)/gds.log
endef

$(eval $(call route_stages,$(DMA),fennel_dma,$(DMA_SDC),$(CELL_GDS),))
$(eval $(call route_stages,$(SCU),fennel_scu,$(SCU_SDC),$(CELL_GDS) $(DMA)/final.gds,$(DMA)/fennel_dma.lef))

# The top's stages read the partition's views of every corner that they time. Its tree delays the
# partition's clock pin by the partition's own insertion, and from the tree on its output hold counts
# from the partition's registers.
cts_env_fennel_scu = CTS_HOOK=flow/partition_clock.tcl PARTITION_INSERTION=$(DMA)/fennel_dma_insertion_slow.txt
$(SCU)/6_cts.odb: $(DMA)/fennel_dma_slow.lib flow/partition_clock.tcl $(DMA)/fennel_dma_insertion_slow.txt
$(SCU)/7_hold.odb $(SCU)/8_groute.odb $(SCU)/9_route.odb $(SCU)/10_eco.odb: $(DMA)/fennel_dma_slow.lib $(DMA)/fennel_dma_fast.lib \
	flow/block_ports.tcl $(DMA)/fennel_dma_insertion_fast.txt

# hand-off views of both routed levels: abstract, one timing model and one SPEF a corner (each in
# a session of its own, without the drivers), constraints by mode, netlist and GDS
HANDOFF := build/handoff
handoff_corner = $(call stage,$(1),$(2),flow/views.tcl,handoff_$(4),SDC_VIEW=1 VIEW_SDC=$(3) VIEW_DIR=$(HANDOFF)/$(1) \
	VIEW_INPUT=$(2)/10_eco.odb VIEW_STAGE=10_eco CORNER=$(4))
handoff_mode = $(call stage,$(1),$(2),flow/view_sdc.tcl,handoff_$(4),VIEW_SDC=$(3) VIEW_DIR=$(HANDOFF)/$(1) \
	VIEW_INPUT=$(2)/10_eco.odb SDC_MODE=$(4))
# The corners' extraction leaves its log beside the views; it goes back to the layout folder.
handoff_level = $(foreach corner,slow typ fast,$(call handoff_corner,$(1),$(2),$(3),$(corner)) && ) \
	mv $(HANDOFF)/$(1)/$(1)_extract.log $(2)/handoff_extract.log && \
	$(foreach mode,$(4),$(call handoff_mode,$(1),$(2),$(3),$(mode)) && ) \
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds

handoff: $(DMA)/final.gds $(SCU)/final.gds
	$(call handoff_level,fennel_dma,$(DMA),$(DMA_SDC),func shift)
	$(call handoff_level,fennel_scu,$(SCU),$(SCU_SDC),func dma_off shift)

# Results that join the views once sign-off has run: the UPF, the isolation and always-on clock
# reports, each level's static drop by node from sign-off's ir check, and a manifest that names
# the run and commit of every file.
HANDOFF_RUN ?= make-signoff
SIGNOFF_DIR ?= build/signoff
handoff_expected = fennel_dma/fennel_dma.gds fennel_dma/fennel_dma.lef fennel_dma/fennel_dma.v fennel_dma/fennel_dma.upf \
	$(foreach corner,slow typ fast,fennel_dma/fennel_dma_$(corner).lib fennel_dma/fennel_dma_$(corner).spef) \
	fennel_dma/fennel_dma_func.sdc fennel_dma/fennel_dma_shift.sdc fennel_dma/ir/VDD_SW.voltage.csv fennel_dma/ir/VSS.voltage.csv \
	fennel_scu/fennel_scu.gds fennel_scu/fennel_scu.lef fennel_scu/fennel_scu.v fennel_scu/fennel_scu.upf \
	$(foreach corner,slow typ fast,fennel_scu/fennel_scu_$(corner).lib fennel_scu/fennel_scu_$(corner).spef) \
	fennel_scu/fennel_scu_func.sdc fennel_scu/fennel_scu_dma_off.sdc fennel_scu/fennel_scu_shift.sdc \
	fennel_scu/ir/VDD.voltage.csv fennel_scu/ir/VDD_SW.voltage.csv fennel_scu/ir/VSS.voltage.csv \
	results/isolation_report.csv results/clock_tree_cells.csv

handoff-results:
	$(MAKE) isolation-check always-on-clock-check
	cp upf/fennel_dma.upf $(HANDOFF)/fennel_dma/
	cp upf/fennel_scu.upf $(HANDOFF)/fennel_scu/
	mkdir -p $(HANDOFF)/results $(HANDOFF)/fennel_dma/ir $(HANDOFF)/fennel_scu/ir
	cp build/checks/isolation/isolation_report.csv build/checks/isolation/isolation_summary.txt \
		build/checks/always_on_clock/clock_tree_cells.csv build/checks/always_on_clock/always_on_clock_summary.txt \
		$(HANDOFF)/results/
	cp $(SIGNOFF_DIR)/fennel_dma/ir/*.voltage.csv $(HANDOFF)/fennel_dma/ir/
	cp $(SIGNOFF_DIR)/fennel_scu/ir/*.voltage.csv $(HANDOFF)/fennel_scu/ir/
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) --expect $(handoff_expected)

# pictures of the placed levels, 800 pixels wide
KLAYOUT ?= klayout
picture_env = QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
scale_picture = $(KLAYOUT) -zz -rd src=$(1) -rd dst=$(2) -rd width=800 -r flow/scale_picture.py

doc/layout_fennel_dma.png: flow/picture.tcl flow/scale_picture.py $(DMA_PLACED_DEF)
	$(picture_env) DEF=$(DMA_PLACED_DEF) PICTURE=$(DMA)/picture.png $(OPENROAD) -exit $<
	$(call scale_picture,$(DMA)/picture.png,$@)

doc/layout_fennel_scu.png: flow/picture.tcl flow/scale_picture.py $(SCU_PLACED_DEF) $(DMA)/fennel_dma.lef
	$(picture_env) DEF=$(SCU_PLACED_DEF) PARTITION_LEF=$(DMA)/fennel_dma.lef PICTURE=$(SCU)/picture.png $(OPENROAD) -exit $<
	$(call scale_picture,$(SCU)/picture.png,$@)

doc/routed_fennel_dma.png: flow/picture.tcl flow/scale_picture.py $(DMA)/final.def
	$(picture_env) WIRES=1 DEF=$(DMA)/final.def PICTURE=$(DMA)/routed.png $(OPENROAD) -exit $<
	$(call scale_picture,$(DMA)/routed.png,$@)

doc/routed_fennel_scu.png: flow/picture.tcl flow/scale_picture.py $(SCU)/final.def $(DMA)/fennel_dma.lef
	$(picture_env) WIRES=1 DEF=$(SCU)/final.def PARTITION_LEF=$(DMA)/fennel_dma.lef PICTURE=$(SCU)/routed.png $(OPENROAD) -exit $<
	$(call scale_picture,$(SCU)/routed.png,$@)

# floorplan and scan targets on the placed levels, and once on a spoiled copy that must fail
floorplan-check: $(DMA_PLACED_DEF) $(SCU_PLACED_DEF)
	python3 flow/check_floorplan.py --plan $(LAYOUT)/plan.json --settings flow/settings.tcl --kit $(KIT_DIR) --platform $(PLATFORM_DIR) \
		--partition-lef $(DMA)/fennel_dma.lef --dma $(DMA_PLACED_DEF) --scu $(SCU_PLACED_DEF)
	python3 flow/check_floorplan.py --plan $(LAYOUT)/plan.json --settings flow/settings.tcl --kit $(KIT_DIR) --platform $(PLATFORM_DIR) \
		--partition-lef $(DMA)/fennel_dma.lef --dma $(DMA_PLACED_DEF) --scu $(SCU_PLACED_DEF) --spoiled

.PHONY: layout-dma layout-scu gds-dma gds-scu handoff handoff-results pictures floorplan-check
