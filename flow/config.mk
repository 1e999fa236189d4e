# OpenROAD-flow-scripts settings of drumlin_rast (asap7)
export DESIGN_NAME = drumlin_rast
export DESIGN_NICKNAME = drumlin_rast
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner. LVT comes first, so flops and clock buffers are LVT.
# The stock adder map and Yosys's own ABC pass give slow adders at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
# Yosys's one-hot recoding of extracted state machines leaves the all-zero
# code with no way out, so a register that powers up outside its states
# ignores the synchronous reset (the lane dispatch pointer did in gate
# simulation). State registers keep their RTL encoding.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
