# back end, from the placed database to the final views. The root Makefile
# gives BUILD, LOGS, STAGE_SCRIPTS and the inputs and run macros.

# eight cores, pinned, because the machine is shared. Detailed routing needs
# most of the memory, so it runs alone on every core but one.
BACKEND_CPUS ?= 0-7
ROUTER_CPUS ?= 0-13

# the router's checker runs over the routed database with these two grids
# (um), whose tile edges meet only on the die's own edges (2,400 and 3,070
# database units have a least common multiple of 737 um)
ROUTE_CHECK_GRIDS := 2.4 3.07

# each stage's wall time (s) and peak memory (kB) are appended here
STAGE_TIMES := $(LOGS)/stage_times.tsv

.PHONY: stitch cts route detail eco final
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route_global.odb
detail: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

# run STAGE SCRIPT [CPUS]
define backend_run
@mkdir -p $(LOGS)
@echo "$(1): $(2)"
@/usr/bin/time -a -o $(STAGE_TIMES) -f "$(1)\t%e\t%M" taskset -c $(or $(3),$(BACKEND_CPUS)) $(OPENROAD) $(2) \
    > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call inputs,stitch,$(BUILD)/place.odb flow/scan_stitch.tcl constraints/galley_me_func.sdc $(STAGE_SCRIPTS)))
$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs
	$(call backend_run,stitch,flow/scan_stitch.tcl)
	@grep '^stitch:' $(LOGS)/stitch.log

$(eval $(call inputs,cts,$(BUILD)/stitch.odb flow/cts.tcl constraints/galley_me_func.sdc $(STAGE_SCRIPTS)))
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call backend_run,cts,flow/cts.tcl)
	@grep '^cts:\|^Vt:' $(LOGS)/cts.log

$(eval $(call inputs,route,$(BUILD)/cts.odb flow/route.tcl constraints/galley_me_func.sdc $(STAGE_SCRIPTS)))
$(BUILD)/route_global.odb: $(BUILD)/route.inputs
	$(call backend_run,route,flow/route.tcl)
	@grep '^route' $(LOGS)/route.log

$(eval $(call inputs,detail,$(BUILD)/route_global.odb flow/detail_route.tcl flow/route_common.tcl $(STAGE_SCRIPTS)))
$(BUILD)/route.odb: $(BUILD)/detail.inputs
	$(call backend_run,detail,flow/detail_route.tcl,$(ROUTER_CPUS))
	@grep 'Total wire length' $(LOGS)/detail.log | tail -n 1

# the ECO runs in four sessions: the router's checker, extraction, repair
# with the timing views, and detailed routing without them. When the
# extraction shows nothing to repair and the checker names no net, the routed
# database is taken as it is.
$(eval $(call inputs,eco,$(BUILD)/route.odb flow/route_check.tcl flow/route_check_nets.py flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/route_common.tcl constraints/galley_me_func.sdc $(STAGE_SCRIPTS)))
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(LOGS)
	@for grid in $(ROUTE_CHECK_GRIDS); do \
	    echo "route_check_$$grid: flow/route_check.tcl"; \
	    ROUTE_CHECK_GRID=$$grid /usr/bin/time -a -o $(STAGE_TIMES) -f "route_check_$$grid\t%e\t%M" taskset -c $(BACKEND_CPUS) $(OPENROAD) flow/route_check.tcl \
	        > $(LOGS)/route_check_$$grid.log 2>&1 || { tail -n 30 $(LOGS)/route_check_$$grid.log; exit 1; }; \
	    grep '^route check' $(LOGS)/route_check_$$grid.log; \
	done
	@set -- $(ROUTE_CHECK_GRIDS); python3 flow/route_check_nets.py $(BUILD)/reports/route_check_$$1.rpt \
	    $(BUILD)/reports/route_check_$$2.rpt $(BUILD)/route_check_nets.txt
	$(call backend_run,eco_extract,flow/eco_extract.tcl)
	$(call backend_run,eco,flow/eco.tcl)
	@grep '^eco' $(LOGS)/eco.log
	@echo "eco_route: flow/eco_route.sh"
	@flow/eco_route.sh $(BUILD) $(LOGS) $(STAGE_TIMES) $(ROUTER_CPUS)
	@grep '^eco route' $(LOGS)/eco_route.log
	@grep 'Total wire length' $(LOGS)/eco_route.log | tail -n 1 || true

# the stream step runs from a copy of the platform's layer files under the
# build folder, next to the DEF, because the .lyt finds its LEFs from there.
$(eval $(call inputs,final,$(BUILD)/eco.odb flow/final.tcl flow/stream.py $(STAGE_SCRIPTS)))
$(BUILD)/final.gds: $(BUILD)/final.inputs
	$(call backend_run,final,flow/final.tcl)
	@echo "final: stream"
	@$(PYTHON_EXE) flow/stream.py $(BUILD) > $(LOGS)/stream.log 2>&1 || { tail -n 30 $(LOGS)/stream.log; exit 1; }
	@grep '^final\|^stream' $(LOGS)/final.log $(LOGS)/stream.log
