# ------------------------------------------------------------------
# masters.mk: parameter sets and settings of each master
# ------------------------------------------------------------------

# Full size is every parameter's default. Mini is the small set that
# the test chip's specification gives for each master.
PARAMS_full_mc_channel  =
PARAMS_full_mc_ecc      =
PARAMS_full_mc_frontend =

PARAMS_mini_mc_channel  = DATA_W 8 TAG_W 4 ROW_W 7 BANK_W 1 COL_W 2 QUEUE_DEPTH 64 \
                          WINDOW 2 TRACK_DEPTH 4 T_REFI 250
PARAMS_mini_mc_ecc      = DATA_W 8 TAG_W 4 ROW_W 7 BANK_W 1 COL_W 2 LOG_DEPTH 64 \
                          COUNT_W 8 REPEATS 2
# clk_div lag window at a channel's pins, in ps: minimum and maximum at
# the slow corner, then at the fast corner (test chip specification,
# section 11.2). The channel's SDC reads it.
LAG_WINDOW_full = 340 500 180 280
LAG_WINDOW_mini = 190 350 90 190
export CLK_DIV_LAG_WINDOW = $(LAG_WINDOW_$(SIZE))

PARAMS_mini_mc_frontend = NCH 4 DATA_W 8 TAG_W 4 ROW_W 7 BANK_W 1 COL_W 2 QUEUE_DEPTH 64 \
                          AFIFO_DEPTH 4 SLOT_DEPTH 1 LOG_DEPTH 64
