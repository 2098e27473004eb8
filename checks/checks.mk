# Own checks of the targets that sign-off does not measure, each with a target for its bad input

CHECK_THREADS ?= $(THREADS)
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
check_env = SIM_THREADS=$(CHECK_THREADS) THREADS=$(CHECK_THREADS) $(if $(LAYOUT),LAYOUT=$(LAYOUT))

# scan shift through every chain of both levels' final netlists
scan-check:
	$(check_env) bash checks/scan_shift.sh

scan-check-spoiled:
	$(check_env) bash checks/scan_shift.sh --spoiled

# standby entry and exit with the switched domain unknown while off
powerdown-check:
	$(check_env) bash checks/powerdown.sh

powerdown-check-spoiled:
	$(check_env) bash checks/powerdown.sh --spoiled

# the same standby on both levels' final netlists, outside CI
powerdown-netlist-check:
	$(check_env) bash checks/powerdown.sh --netlist

powerdown-netlist-check-spoiled:
	$(check_env) bash checks/powerdown.sh --netlist --spoiled

# TopMetal2 spacing of wide lines and the top's supply taps
layout-check:
	$(check_env) $(KLAYOUT_PYTHON) checks/layout_check.py --layout $(or $(LAYOUT),build/layout) \
		--platform $(PLATFORM_DIR) --kit $(KIT_DIR)

layout-check-spoiled:
	$(check_env) $(KLAYOUT_PYTHON) checks/layout_check.py --layout $(or $(LAYOUT),build/layout) \
		--platform $(PLATFORM_DIR) --kit $(KIT_DIR) --spoiled

# clk_sys insertion delay and skew between the levels, and clock-pin slew where limited, once routed
clock-check:
	$(check_env) bash checks/clock_check.sh

clock-check-spoiled:
	$(check_env) bash checks/clock_check.sh --spoiled

# idle cell power against the sustained workload's
idle-power-check:
	$(check_env) bash checks/idle_power.sh

idle-power-check-spoiled:
	$(check_env) bash checks/idle_power.sh --spoiled

# the kit's main deck and its extra rules on bands round every macro edge of both levels' final GDS;
# its windows are checked one a core, each deck on one thread, and the verdict does not depend on how many
DRC_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_THREADS ?= $(shell nproc)
drc-windows-check:
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout $(or $(LAYOUT),build/layout) --decks $(DRC_DECKS) \
		--threads $(DRC_THREADS) --python $(KLAYOUT_PYTHON)

drc-windows-check-spoiled:
	$(KLAYOUT_PYTHON) checks/drc_windows.py --layout $(or $(LAYOUT),build/layout) --decks $(DRC_DECKS) \
		--threads $(DRC_THREADS) --python $(KLAYOUT_PYTHON) --spoiled

checks: scan-check powerdown-check powerdown-netlist-check layout-check clock-check idle-power-check isolation-check \
	always-on-clock-check upf-check drc-windows-check

checks-spoiled: scan-check-spoiled powerdown-check-spoiled powerdown-netlist-check-spoiled layout-check-spoiled clock-check-spoiled \
	idle-power-check-spoiled isolation-check-spoiled always-on-clock-check-spoiled upf-check-spoiled \
	drc-windows-check-spoiled

.PHONY: scan-check scan-check-spoiled powerdown-check powerdown-check-spoiled powerdown-netlist-check \
	powerdown-netlist-check-spoiled layout-check layout-check-spoiled \
	clock-check clock-check-spoiled idle-power-check idle-power-check-spoiled drc-windows-check \
	drc-windows-check-spoiled checks checks-spoiled

# clamps on every partition output of the routed top, against the isolation strategies
isolation-check:
	python3 checks/isolation.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR)

isolation-check-spoiled:
	python3 checks/isolation.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR) --spoiled

# the always-on clk_sys tree, the partition's gated clock, and nets through the partition
always-on-clock-check:
	python3 checks/always_on_clock.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR)

always-on-clock-check-spoiled:
	python3 checks/always_on_clock.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR) --spoiled

# both levels' power intent against the routed netlists and DEFs, the RTL clamps and the sign-off modes
upf-check:
	python3 checks/upf_check.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR)

upf-check-spoiled:
	python3 checks/upf_check.py --layout $(or $(LAYOUT),build/layout) --kit $(KIT_DIR) --spoiled

.PHONY: isolation-check isolation-check-spoiled always-on-clock-check always-on-clock-check-spoiled upf-check \
	upf-check-spoiled
