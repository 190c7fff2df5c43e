# physical checks of the targets that sign-off does not measure

PHYSICAL_OUT := build/physical_checks
PHYSICAL_CPUS ?= 13-14
PHYSICAL_OPENROAD := taskset -c $(PHYSICAL_CPUS) openroad
PHYSICAL_CHECKS := physical-check-outline physical-check-port-clocks physical-check-vt \
    physical-check-rc physical-check-endpoints physical-check-stages

.PHONY: physical-checks physical-checks-selftest integration-figures $(PHYSICAL_CHECKS)

# run NAME COMMAND PREFIX: the full log goes to build/physical_checks, the
# verdict and any FAIL item to the terminal. Only a PASS line with exit 0 passes.
define physical_run
@mkdir -p $(PHYSICAL_OUT)
@status=0; $(2) > $(PHYSICAL_OUT)/$(1).log 2>&1 || status=$$?; \
    grep -E '^FAIL ' $(PHYSICAL_OUT)/$(1).log || true; \
    verdict=$$(grep -E '^$(3): (PASS|FAIL)' $(PHYSICAL_OUT)/$(1).log | tail -n 1); \
    echo "$${verdict:-$(3): FAIL, no verdict (exit $$status), see $(PHYSICAL_OUT)/$(1).log}"; \
    case "$$verdict" in "$(3): PASS"*) exit $$status ;; *) exit 1 ;; esac
endef

physical-check-outline:
	$(call physical_run,outline,FLOORPLAN_DB=$(FLOW_BUILD)/place.odb $(PHYSICAL_OPENROAD) -no_splash -exit scripts/check_floorplan.tcl,floorplan check)

physical-check-port-clocks:
	$(call physical_run,port_clocks,OPENROAD="$(PHYSICAL_OPENROAD)" python3 scripts/check_port_clocks.py,port clocks)

physical-check-vt:
	$(call physical_run,vt_share,$(PHYSICAL_OPENROAD) -no_splash -exit scripts/check_vt_share.tcl,vt share)

physical-check-rc:
	$(call physical_run,rc_table,$(PHYSICAL_OPENROAD) -no_splash -exit scripts/check_rc_table.tcl,rc table)

physical-check-endpoints:
	$(call physical_run,endpoints,OPENROAD="$(PHYSICAL_OPENROAD)" python3 scripts/check_endpoints.py,endpoints)

physical-check-stages:
	$(call physical_run,stage_margins,OPENROAD="$(PHYSICAL_OPENROAD)" python3 scripts/check_stage_margins.py,stage margins)

# every check runs, and the target fails if any of them failed
physical-checks:
	@failed=0; for check in $(PHYSICAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "physical checks: $$failed of 6 failed"; test $$failed -eq 0

# each check on a bad input, which it must fail with the expected finding
physical-checks-selftest:
	@OPENROAD="$(PHYSICAL_OPENROAD)" tests/physical/selftest.sh

# figures of the integration notes, from the sign-off report, the checks'
# outputs and one session a corner on the final views
INTEGRATION_BUILD := $(patsubst %/,%,$(dir $(BUILD)))

integration-figures:
	@mkdir -p build/integration
	@OPENROAD="$(PHYSICAL_OPENROAD)" python3 scripts/integration_figures.py $(INTEGRATION_BUILD) \
	    --out build/integration > build/integration/figures.txt.tmp || { rm -f build/integration/figures.txt.tmp; exit 1; }
	@mv build/integration/figures.txt.tmp build/integration/figures.txt
	@echo "integration figures: build/integration/figures.txt"
