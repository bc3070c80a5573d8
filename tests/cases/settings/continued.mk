BASE = flow/tile.mk
KEEP_NETS = *avail_frames* \
    *idle_close_event*
