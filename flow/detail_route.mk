# Detailed routing settings

# Antenna repair after detailed routing, each round followed by another routing pass
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
