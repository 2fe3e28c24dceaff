# --------------------------------------------------------------------------
# insertion_slow.sdc   Clock tree cells half as slow again
# --------------------------------------------------------------------------

set_timing_derate -late 1.5 -clock -cell_delay
