# ============================================================================
# Makefile : unit testbenches of the control units
# ============================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RTL       := $(abspath $(HERE)/../../../rtl)
BUILD     := $(abspath $(HERE)/../../../build/control)
VERILATOR := verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style

CONTROL_RTL   := kohat_pkg skid_buffer sample_ingress load_bus register_file \
                 packet_decoder packet_encoder acq_sequencer
SEQUENCER_RTL := kohat_pkg acq_sequencer

.PHONY: all control sequencer

all: control sequencer

control:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_control -Mdir $(BUILD)/obj_control -o tb_control \
	  $(CONTROL_RTL:%=$(RTL)/%.sv) $(HERE)/memory_model.sv $(HERE)/engine_stub.sv $(HERE)/tb_control.sv
	$(BUILD)/obj_control/tb_control | tee $(BUILD)/tb_control.log
	grep -q "^PASS" $(BUILD)/tb_control.log

sequencer:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_sequencer -Mdir $(BUILD)/obj_sequencer -o tb_sequencer \
	  $(SEQUENCER_RTL:%=$(RTL)/%.sv) $(HERE)/engine_stub.sv $(HERE)/tb_sequencer.sv
	$(BUILD)/obj_sequencer/tb_sequencer | tee $(BUILD)/tb_sequencer.log
	grep -q "^PASS" $(BUILD)/tb_sequencer.log
