# Tool commands for the Makefile: synthesis, place and route, simulation, equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# The stock layout flow runs on the router through OPENROAD_EXE.
PNR_EXE := $(shell command -v $(PNR))

# $(call synthesize,TOP,BLACKBOXES,SDC,OUT,LIBS,FILES)
synthesize = mkdir -p $(4) && \
	SYN_TOP='$(1)' SYN_BLACKBOX='$(2)' SYN_SDC='$(3)' SYN_OUT='$(4)' SYN_LIBS='$(5)' SYN_FILES='$(6)' \
	THREADS='$(THREADS)' SDC_MODE=func $(SYNTH) tools/synth.tcl 2>&1 | tee $(4)/synth.log

# $(call prove,TOP,NETLIST,STAGES,OUT,FILES,BLACKBOXES,CLOCKS)
prove = mkdir -p $(4) && THREADS='$(THREADS)' bash tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' \
	2>&1 | tee $(4)/equiv.log

# versions as the tools print them
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions
