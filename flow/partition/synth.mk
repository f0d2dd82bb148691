# Synthesis settings

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map without the kit's adder cells
# The stock FAx1/HAxp5 adders are slow at the slow corner, so adders are built
# from ordinary gates. The ABC area script would add about half the area again.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
