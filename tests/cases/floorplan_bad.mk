# A floorplan setting that the check must refuse: the first estimate of the
# die, signals allowed up to M9, wider halos than the rows were cut with and
# the thread count left to the machine.
export DIE_AREA = 0 0 175.0 125.0
export CORE_AREA = 1.08 1.08 173.92 123.92
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 3.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export NUM_CORES = 15
