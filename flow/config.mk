export DESIGN_NAME = tile_prefetch
export DESIGN_NICKNAME = tile_prefetch
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
MACRO_MASTERS = fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
# LVT comes first, so flops, latches, clock gates and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock full-adder map gives slow carry chains at this clock, so adders
# are left to ABC.
export ADDER_MAP_FILE :=

# The slot ring, the tracker and the return side information are flop arrays
# by design. Left to infer memories, slang makes each one a memory, and the
# per-slot gated clocks then stop memory_map, so unpacked arrays stay registers.
export SYNTH_SLANG_ARGS = --no-implicit-memories
