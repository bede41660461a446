# Synthesis settings shared by every level

# Map at the slow corner, because the default corner of the platform is the fast one
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Keep the stock adder map and the internal ABC pass out, so that ABC maps
# the arithmetic for delay; LVT comes first so that flops and clock buffers are LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ASAP7_USE_VT   = LVT RVT SLVT

export SYNTH_HIERARCHICAL = 0

# The RTL imports packages inside packages, which only the slang front end reads
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   =
