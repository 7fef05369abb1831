# The five-layer block: ten SRAMs. The outline of the specification's Floorplan section,
# fixed since the RTL freeze.
export CORE_AREA = 30.24 30.24 2256.48 1145.34
export DIE_AREA = 0 0 2286.72 1175.58
