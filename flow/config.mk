export DESIGN_NAME = tile_prefetch
export DESIGN_NICKNAME = tile_prefetch
export PLATFORM = asap7

export VERILOG_FILES = $(TILE_PREFETCH_SOURCES)
export SDC_FILE = $(TILE_PREFETCH_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# the stock adder map and RVT first left wide adds about 160 ps short at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# macros, typical views only
MACRO_MASTERS = fakeram7_64x256 fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1

# the sequencer slots and crossing side tables are flop arrays by design
export SYNTH_MEMORY_MAX_BITS = 65536
