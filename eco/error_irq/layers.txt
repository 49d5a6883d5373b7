# GDS layers that the ECO may change, by the kit's names (M1, V1, M2 ...), as many to a line
# as wanted; every layer not named here must match release 1.2's digest of the top, and every
# one named must differ from it
