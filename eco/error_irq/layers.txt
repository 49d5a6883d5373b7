# GDS layers that the ECO changes, by the kit's names: its wires on M2 to M7 and its vias V1
# to V6, with M1 for the pin landings. Every layer not named here must match release 1.2's
# digest of the top, and every one named must differ from it.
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
