# The six-layer derivative: twelve SRAMs. The outline of the specification's section
# Floorplan of the six-layer derivative, from its first synthesis.
export CORE_AREA = 30.24 30.24 2427.84 1232.28
export DIE_AREA = 0 0 2458.08 1262.52
