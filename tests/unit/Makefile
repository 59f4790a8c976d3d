# Arithmetic unit testbenches

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
RTL := $(ROOT)/rtl
UNIT := $(ROOT)/tests/unit
COUNT ?= 20000
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal

PLANE_SOURCES := $(RTL)/rtu_fp_pkg.sv $(RTL)/rtu_plane_unit.sv
SETUP_SOURCES := $(RTL)/rtu_fp_pkg.sv $(RTL)/rtu_fp_sub.sv $(RTL)/rtu_fp_mul.sv $(RTL)/rtu_node_setup.sv
TESTER_SOURCES := $(RTL)/rtu_fp_pkg.sv $(RTL)/rtu_plane_unit.sv $(RTL)/rtu_box_tester.sv

.PHONY: all plane setup tester clean

all: plane setup tester

MODEL := $(ROOT)/model/rtu_model/fp32.py $(ROOT)/model/rtu_model/vectors.py

# generate vectors
$(BUILD)/%.hex: $(MODEL) | $(BUILD)
	cd $(ROOT) && python3 -m model.rtu_model.vectors --kind $* --count $(COUNT) --seed $(SEED) --out $@

$(BUILD)/%_stress.hex: $(UNIT)/stress_vectors.py $(MODEL) | $(BUILD)
	python3 $(UNIT)/stress_vectors.py --kind $* --count $(COUNT) --seed $(SEED) --out $@

$(BUILD):
	mkdir -p $@

# build the benches
$(BUILD)/plane/Vtb: $(PLANE_SOURCES) $(UNIT)/rtu_plane_unit_tb.sv | $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/plane --top-module rtu_plane_unit_tb -o Vtb $^ > $(BUILD)/plane.build.log

$(BUILD)/setup/Vtb: $(SETUP_SOURCES) $(UNIT)/rtu_node_setup_tb.sv | $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/setup --top-module rtu_node_setup_tb -o Vtb $^ > $(BUILD)/setup.build.log

$(BUILD)/tester/Vtb: $(TESTER_SOURCES) $(UNIT)/rtu_box_tester_tb.sv | $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/tester --top-module rtu_box_tester_tb -o Vtb $^ > $(BUILD)/tester.build.log

# run each bench on the model's vectors and on the stress vectors
plane: $(BUILD)/plane/Vtb $(BUILD)/plane.hex $(BUILD)/plane_stress.hex
	$(BUILD)/plane/Vtb +vectors=$(BUILD)/plane.hex
	$(BUILD)/plane/Vtb +vectors=$(BUILD)/plane_stress.hex

setup: $(BUILD)/setup/Vtb $(BUILD)/setup.hex $(BUILD)/setup_stress.hex
	$(BUILD)/setup/Vtb +vectors=$(BUILD)/setup.hex
	$(BUILD)/setup/Vtb +vectors=$(BUILD)/setup_stress.hex

tester: $(BUILD)/tester/Vtb $(BUILD)/tester.hex
	$(BUILD)/tester/Vtb +vectors=$(BUILD)/tester.hex

clean:
	rm -rf $(BUILD)
