# synthesis settings; a change here starts the flow again from synthesis

export DESIGN_NAME = llc_slice
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/llc_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# memories
MEMORIES = fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# mapping at the slow corner; LVT comes first, so flops are LVT (the planned clock tree picks SLVT buffers)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
