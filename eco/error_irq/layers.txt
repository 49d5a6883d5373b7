# the change's wires on M2 to M7 and its vias V1 to V6, with M1 for the pin landings
M1
V1
M2
V2
M3
V3
M4
V4
M5
V5
M6
V6
M7
