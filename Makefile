# bdof_satd build targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Physical flow
# The platform sets DONT_USE_CELLS with a plain assignment after the design
# config is read, so the list goes on make's command line. DFFHQx4 is added
# because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	openroad -exit -no_splash scripts/check_floorplan.tcl
