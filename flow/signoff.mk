# Sign-off of both levels

.PHONY: signoff signoff-tile signoff-top flat-timing floorplan-tile floorplan-top route-usage scan-shift reset-sim
.PHONY: timing-model-tile timing-model-top

# Simulation commands of the scan shift through every chain and of the resets
SCAN_SHIFT_CMD ?= status=0; \
  python3 scripts/scan_shift.py attn_tile || status=1; \
  python3 scripts/scan_shift.py attn_top || status=1; \
  exit $$status
RESET_SIM_CMD ?= status=0; \
  python3 scripts/reset_sim.py || status=1; \
  python3 scripts/reset_sim.py --tile-netlist $(TILE)/6_final.v || status=1; \
  exit $$status

FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))
SIGNOFF_CHECKS = signoff-tile signoff-top $(FLAT_RUNS) floorplan-tile floorplan-top route-usage timing-model-tile timing-model-top \
  scan-shift reset-sim
.PHONY: $(FLAT_RUNS)

# Build both levels to GDS and views, then run every check
# A failed build stops the target at once. The checks all run, and the target
# fails at the end if any of them failed.
signoff:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-views
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: FAIL$$failed"; \
	  exit 1; \
	fi; \
	echo "signoff: both levels and every check pass"

# Run the sign-off command on each level, which passes only on SIGNOFF PASS
# The log stays outside build/signoff, which each run empties first.
signoff-tile:
	signoff run signoff/attn_tile.toml -j $(THREADS) 2>&1 | tee $(TILE)/logs/signoff.log
	@tail -n 1 $(TILE)/logs/signoff.log | grep -q '^SIGNOFF PASS' || { echo "signoff-tile: FAIL not SIGNOFF PASS"; exit 1; }

signoff-top:
	signoff run signoff/attn_top.toml -j $(THREADS) 2>&1 | tee $(TOP)/logs/signoff.log
	@tail -n 1 $(TOP)/logs/signoff.log | grep -q '^SIGNOFF PASS' || { echo "signoff-top: FAIL not SIGNOFF PASS"; exit 1; }

# Time the whole block flat, one mode and corner a session
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	mkdir -p build/flat_timing/$(subst -,_,$*)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  sta -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee build/flat_timing/$(subst -,_,$*)/flat_timing.log

# Hold the final databases to the floorplan targets
floorplan-tile:
	python3 scripts/check_floorplan.py attn_tile $(TILE)/6_final.odb 2>&1 | tee $(TILE)/logs/check_floorplan.log

floorplan-top:
	python3 scripts/check_floorplan.py attn_top $(TOP)/6_final.odb 2>&1 | tee $(TOP)/logs/check_floorplan.log

route-usage:
	ROUTE_DATABASE=$(TOP)/6_final.odb $(OPENROAD) scripts/route_usage.tcl 2>&1 | tee $(TOP)/logs/route_usage.log

# Compare each level's written timing models with its routed layout
timing-model-tile timing-model-top: timing-model-%:
	status=0; \
	for corner in slow fast; do \
	  LEVEL=attn_$* ATTN_CORNER=$$corner $(OPENROAD) scripts/check_timing_model.tcl 2>&1 | tee build/attn_$*/logs/timing_model_$$corner.log \
	    || { echo "timing-model-$*: FAIL $$corner"; status=1; }; \
	done; \
	exit $$status

# Simulate the scan shift and the resets
scan-shift:
ifeq ($(strip $(SCAN_SHIFT_CMD)),)
	@echo "scan-shift: FAIL SCAN_SHIFT_CMD names no command"
	@exit 1
else
	$(SCAN_SHIFT_CMD)
endif

reset-sim:
ifeq ($(strip $(RESET_SIM_CMD)),)
	@echo "reset-sim: FAIL RESET_SIM_CMD names no command"
	@exit 1
else
	$(RESET_SIM_CMD)
endif
