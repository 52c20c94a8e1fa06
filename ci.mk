# tests on every landing: function at both levels, the project's own checks,
# the partition through global placement and the early constraint runs. The
# top's early run reads views of the placed partition.

CI_OUT := $(BUILD)/ci

CI_STEPS := function-channel function-top schedule-proof derates checks-self-test reset-x \
  reset-spread ci-flow floorplan-check early-channel early-top

.PHONY: ci $(CI_STEPS) layout-check reset-x-netlist scan-shift
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory VIEWS_STAGE=6_place $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# design, bench and mutants on the RTL
function-channel:
	$(SIGNOFF) run signoff/prb_channel.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_prb_channel

function-top:
	$(SIGNOFF) run signoff/prb_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_prb_top

schedule-proof:
	python3 model/accumulate_schedule.py

# the committed derates against the kit, the inputs it must refuse (each
# tests/cases/aging_*.lib and a data transition above the kit's), and the
# looser libraries that must leave the file as it is (tests/cases/kit_looser_*.lib)
derates:
	python3 scripts/aging_derates.py --compare constraints/prb_aging.sdc

checks-self-test:
	python3 tests/reset_x/run.py --self-test --work $(CI_OUT)/reset_x/self_test
	python3 tests/scan_shift/run.py --self-test --work $(CI_OUT)/scan_shift/self_test
	scripts/flat_timing.tcl --self-test --out $(CI_OUT)/flat_timing/self_test
	tests/eco/self_test.tcl

reset-x:
	python3 tests/reset_x/run.py --level prb_channel --work $(CI_OUT)/reset_x/prb_channel
	python3 tests/reset_x/run.py --level prb_top --work $(CI_OUT)/reset_x/prb_top

# the register port when the fall of rst_n reaches its decision flops on both sides of a reg_clk edge
reset-spread:
	python3 tests/reset_spread/run.py --work $(CI_OUT)/reset_spread

floorplan-check: $(BUILD)/prb_channel/5_global_place.odb
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py prb_channel $<

early-channel: $(BUILD)/prb_channel/5_global_place.odb
	$(SIGNOFF) run signoff/prb_channel.toml --early $< -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_prb_channel

early-top: $(BUILD)/prb_top/1_synth.odb
	$(SIGNOFF) run signoff/prb_top.toml --early $(BUILD)/prb_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_prb_top

# layer, supply, clock trunk and threshold-voltage checks of the routed levels, outside CI
layout-check: $(BUILD)/prb_channel/10_final.odb $(BUILD)/prb_top/10_final.odb
	@failed=0; \
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py --routed prb_channel $< || failed=1; \
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py --routed prb_top $(BUILD)/prb_top/10_final.odb || failed=1; \
	test $$failed -eq 0

# gate-level checks, outside CI
reset-x-netlist: $(BUILD)/prb_channel/6_place.odb
	python3 tests/reset_x/run.py --level prb_channel --odb $< --work $(BUILD)/checks/reset_x/prb_channel_netlist

scan-shift: $(BUILD)/prb_channel/6_place.odb
	python3 tests/scan_shift/run.py --odb $< --chains $(BUILD)/prb_channel/scan_chains.txt --work $(BUILD)/checks/scan_shift/prb_channel

# layout pictures for the README
pictures: $(BUILD)/prb_channel/10_final.odb $(BUILD)/prb_top/10_final.odb
	@mkdir -p $(BUILD)/pictures doc/images
	$(OPENROAD) -exit -no_splash -python scripts/layout_boxes.py $< $(BUILD)/pictures/prb_channel.boxes
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/prb_channel.boxes doc/images/prb_channel.png --width 320
	$(OPENROAD) -exit -no_splash -python scripts/layout_boxes.py $(BUILD)/prb_top/10_final.odb $(BUILD)/pictures/prb_top.boxes
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/prb_top.boxes doc/images/prb_top.png --width 400
