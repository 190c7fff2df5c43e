# gate-level checks on the final netlist

# four cores, pinned, beside the back end's
GATE_LEVEL_CPUS ?= 9-12
GATE_LEVEL := taskset -c $(GATE_LEVEL_CPUS)

.PHONY: scan-shift idle-power gate-level-selftest

scan-shift:
	$(GATE_LEVEL) scripts/scan_shift.sh

idle-power:
	$(GATE_LEVEL) scripts/idle_power.sh

# each check on its bad inputs, the power check on the activity of the last
# idle-power run
gate-level-selftest:
	$(GATE_LEVEL) scripts/scan_shift_selftest.sh
	$(GATE_LEVEL) scripts/idle_power_selftest.sh
