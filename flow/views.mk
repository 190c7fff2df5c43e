# hand-off views from the final database. The root Makefile gives BUILD and
# OPENROAD.

VIEWS := build/views
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CPUS ?= 8-10
VIEWS_OPENROAD := taskset -c $(VIEWS_CPUS) $(OPENROAD)
VIEWS_ENV := FLOW_BUILD=$(abspath $(BUILD)) VIEWS_DIR=$(abspath $(VIEWS))

.PHONY: views views-check views-check-selftest
views: $(VIEWS)/README

# the timing models, netlists, abstract and cell lists come from two
# sessions, one for each corner, run one after the other. The kit view is
# left out of the prerequisites because the final stage already depends on it.
$(VIEWS)/README: $(BUILD)/final.gds flow/views.tcl flow/views.mk constraints/galley_me_func.sdc \
        constraints/galley_me_shift.sdc tech/rc_table.tcl
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/kit
	@for corner in slow fast; do \
	    echo "views: $$corner"; \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 \
	        || { tail -n 30 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/galley_me.gds
	cp $(BUILD)/final.spef $(VIEWS)/galley_me.spef
	cp constraints/galley_me_func.sdc constraints/galley_me_shift.sdc $(VIEWS)/
	cp tech/rc_table.tcl $(VIEWS)/kit/rc_table.tcl
	@{ echo "Galley-ME hand-off views, written by make views (flow/views.mk) from build/flow/final.*"; \
	    echo; \
	    echo "galley_me.gds          layout, the flow's final.gds"; \
	    echo "galley_me.v            netlist for simulation and equivalence, without fill and taps"; \
	    echo "galley_me_lvs.v        netlist with fill, taps and supply connections, for LVS"; \
	    echo "galley_me.lef          abstract: outline, pins, obstructions on M1 to M8, VDD and VSS on the M9 straps"; \
	    echo "galley_me_slow.lib     timing model at the slow corner, functional mode"; \
	    echo "galley_me_fast.lib     timing model at the fast corner, functional mode"; \
	    echo "galley_me.spef         extracted parasitics for both corners (the kit has one set of extraction rules)"; \
	    echo "galley_me_func.sdc     constraints of the functional mode"; \
	    echo "galley_me_shift.sdc    constraints of the scan shift mode"; \
	    echo "kit/                   cell lists of the technology set-up, one cell per line, and the RC table"; \
	    echo "model/                 the functional SDC without set_driving_cell, as the models were written"; \
	    echo; \
	    echo "The timing models are estimates, because the RAMs have a typical view only."; \
	    echo "They carry no OCV derate and no clock uncertainty, which the top applies."; \
	} > $@
	@echo "views: $(VIEWS)"

# the check: the block's port timing at each corner on the final views, then
# the abstract and both models in one session against it
.PRECIOUS: $(VIEWS_CHECK)/block_%.tsv
$(VIEWS_CHECK)/block_%.tsv: $(VIEWS)/README scripts/check_views.tcl
	@mkdir -p $(@D)
	@echo "views check: block at $*"
	@$(VIEWS_ENV) CHECK_CORNER=$* $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/block_$*.log 2>&1 \
	    || { tail -n 30 $(VIEWS_CHECK)/block_$*.log; rm -f $@; exit 1; }

# only a PASS line with exit 0 passes
define views_verdict
status=0; $(1) > $(2) 2>&1 || status=$$?; \
    verdict=$$(grep -E '^views check: (PASS|FAIL)' $(2) | tail -n 1)
endef

# the delivered functional SDC first, read as a top reads it
views-check: $(VIEWS_CHECK)/block_slow.tsv $(VIEWS_CHECK)/block_fast.tsv
	@$(call views_verdict,$(VIEWS_ENV) CHECK_SDC=$(abspath $(VIEWS))/galley_me_func.sdc $(VIEWS_OPENROAD) \
	    scripts/check_views.tcl,$(VIEWS_CHECK)/sdc.log); \
	    echo "$${verdict:-views check: FAIL, no verdict on the SDC (exit $$status), see $(VIEWS_CHECK)/sdc.log}"; \
	    case "$$verdict" in "views check: PASS"*) exit $$status ;; *) exit 1 ;; esac
	@$(call views_verdict,$(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/check_views.tcl,$(VIEWS_CHECK)/compare.log); \
	    sed -n '/^corner /,/^views check/p' $(VIEWS_CHECK)/compare.log | grep -v '^views check'; \
	    echo "$${verdict:-views check: FAIL, no verdict (exit $$status), see $(VIEWS_CHECK)/compare.log}"; \
	    case "$$verdict" in "views check: PASS"*) exit $$status ;; *) exit 1 ;; esac

# one setup arc of the slow model moved by 20 ps, and a functional SDC that
# holds scan_en only under SIGNOFF_MODE, which the check must both find
VIEWS_SELFTEST := $(VIEWS)/selftest
views-check-selftest: $(VIEWS_CHECK)/block_slow.tsv $(VIEWS_CHECK)/block_fast.tsv
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@cp $^ $(VIEWS_SELFTEST)/
	@tclsh tests/cases/views/shift_arc.tcl $(VIEWS)/galley_me_slow.lib $(VIEWS_SELFTEST)/galley_me_slow.lib \
	    'luma_a_data[40]' setup_rising 20
	@$(call views_verdict,$(VIEWS_ENV) CHECK_DIR=$(abspath $(VIEWS_SELFTEST)) \
	    CHECK_MODEL_SLOW=$(abspath $(VIEWS_SELFTEST))/galley_me_slow.lib \
	    $(VIEWS_OPENROAD) scripts/check_views.tcl,$(VIEWS_SELFTEST)/compare.log); \
	    if [ "$$status" -ne 0 ] && echo "$$verdict" | grep -q 'slow luma_a_data\[40\] setup rise: .*(+20.0)'; then \
	        echo "views check selftest: PASS, the shifted arc was caught: $$verdict"; \
	    else \
	        echo "views check selftest: FAIL, NOT CAUGHT (exit $$status): $${verdict:-no verdict}, see $(VIEWS_SELFTEST)/compare.log"; \
	        exit 1; \
	    fi
	@tclsh tests/cases/views/free_scan_en.tcl $(VIEWS)/galley_me_func.sdc $(VIEWS_SELFTEST)/galley_me_func.sdc
	@$(call views_verdict,$(VIEWS_ENV) CHECK_SDC=$(abspath $(VIEWS_SELFTEST))/galley_me_func.sdc $(VIEWS_OPENROAD) \
	    scripts/check_views.tcl,$(VIEWS_SELFTEST)/sdc.log); \
	    if [ "$$status" -ne 0 ] && echo "$$verdict" | grep -q 'leaves scan_en free'; then \
	        echo "views check selftest: PASS, the free scan_en was caught: $$verdict"; \
	    else \
	        echo "views check selftest: FAIL, NOT CAUGHT (exit $$status): $${verdict:-no verdict}, see $(VIEWS_SELFTEST)/sdc.log"; \
	        exit 1; \
	    fi
