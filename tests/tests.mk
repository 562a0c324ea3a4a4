# Own checks: model, vectors, four-state simulation, four-instance array

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TEST_BUILD := build/tests

.PHONY: model-test vectors-check rom-check four-state array-sim own-tests

model-test:
	python3 tests/test_model.py

# The committed vector files must be what the generator writes now
vectors-check:
	mkdir -p $(TEST_BUILD)/vectors
	python3 tests/cases/gen_vectors.py --out $(TEST_BUILD)/vectors
	cmp $(TEST_BUILD)/vectors/vectors_stim.mem tests/cases/vectors_stim.mem
	cmp $(TEST_BUILD)/vectors/vectors_expect.mem tests/cases/vectors_expect.mem

# Icarus, four-state: passes after reset, and must fail when reset is skipped
four-state:
	mkdir -p $(TEST_BUILD)/four_state
	iverilog -g2012 -DFUNCTIONAL -o $(TEST_BUILD)/four_state/sim -s four_state_tb \
	    tests/four_state/four_state_tb.v $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)
	vvp -n $(TEST_BUILD)/four_state/sim | tee $(TEST_BUILD)/four_state/good.log | tail -3
	grep -q "^FOUR-STATE PASS" $(TEST_BUILD)/four_state/good.log
	vvp -n $(TEST_BUILD)/four_state/sim +skip_reset > $(TEST_BUILD)/four_state/skip_reset.log
	grep -q "^FOUR-STATE FAIL" $(TEST_BUILD)/four_state/skip_reset.log
	@echo "four-state: passes with reset, fails without it"

# Verilator, four instances: equal latency and one commit frame, and must fail with frame_sync outside the window
array-sim:
	mkdir -p $(TEST_BUILD)/array
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module kestrel_array_tb \
	    --Mdir $(TEST_BUILD)/array/obj -o array_sim tests/array/kestrel_array_tb.sv $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) > $(TEST_BUILD)/array/build.log
	$(TEST_BUILD)/array/obj/array_sim | tee $(TEST_BUILD)/array/good.log | grep "^ARRAY\|^FIGURE"
	grep -q "^ARRAY PASS" $(TEST_BUILD)/array/good.log
	$(TEST_BUILD)/array/obj/array_sim +bad_window > $(TEST_BUILD)/array/bad_window.log
	grep -q "^ARRAY FAIL" $(TEST_BUILD)/array/bad_window.log
	@echo "array-sim: passes with frame_sync in the window, fails outside it"

own-tests: model-test vectors-check rom-check four-state array-sim

# The committed table must be what its generator writes now
rom-check:
	mkdir -p $(TEST_BUILD)/rom
	python3 scripts/gen_sincos_rom.py $(TEST_BUILD)/rom/dbf_sincos_rom.v
	cmp $(TEST_BUILD)/rom/dbf_sincos_rom.v rtl/dbf_sincos_rom.v
