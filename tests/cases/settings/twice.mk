BASE = flow/tile.mk
VT = R L SL
VT = R L
