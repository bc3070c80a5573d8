BASE = flow/tile.mk
VT = R L
    SL
