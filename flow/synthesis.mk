# Synthesis settings common to every level

MACRO_DIR = $(FLOW_HOME)/platforms/asap7

# Slow corner, LVT first so that flops, ties and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# No full-adder map, and no generic ABC pass before the timing-driven
# mapping: at 20,000 cells and 1 GHz the stock adder cells miss timing.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export GDS_ALLOW_EMPTY        = fake.*
