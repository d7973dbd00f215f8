# ------------------------------------------------------------------
# sizes.mk: chip parameters and view corner names per size
# ------------------------------------------------------------------

TOP_PARAMS_full  = NCH 4 MINI 0
TOP_PARAMS_mini  = NCH 4 MINI 1

# Corner suffixes of the partition Liberty files
PART_SLOW       ?= slow
PART_FAST       ?= fast
