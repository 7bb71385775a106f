# ==========================================================================
# eco.mk    ECO rounds of the low-power derivative
# ==========================================================================

# Hold is repaired at every corner that sign-off times, one mode a session,
# so that each mode's port budgets count from its own reference register.
# A hold round at FF or TT loads SS as well, so that its buffers keep off
# the paths that are short of setup at SS.
#   time:STAGE:CORNER:MODE
#   repair:ROUND:CORNERS:MODE:KIND:START:RESULT
ECO_TIMING_ALL = $(foreach corner,ss tt ff,$(foreach mode,func shift,time:$(1):$(corner):$(mode)))

ECO_STEPS := \
    $(call ECO_TIMING_ALL,route) \
    repair:setup:ss:func:setup:route:eco_setup \
    time:eco_setup:ff:func \
    repair:hold_ff_func:ff+ss:func:hold:eco_setup:eco_hold_1 \
    time:eco_hold_1:ff:shift \
    repair:hold_ff_shift:ff+ss:shift:hold:eco_hold_1:eco_hold_2 \
    time:eco_hold_2:tt:func \
    repair:hold_tt_func:tt+ss:func:hold:eco_hold_2:eco_hold_3 \
    time:eco_hold_3:tt:shift \
    repair:hold_tt_shift:tt+ss:shift:hold:eco_hold_3:eco_hold_4 \
    time:eco_hold_4:ss:func \
    repair:hold_ss_func:ss:func:hold:eco_hold_4:eco_hold_5 \
    time:eco_hold_5:ss:shift \
    repair:hold_ss_shift:ss:shift:hold:eco_hold_5:eco_hold_6 \
    time:eco_hold_6:ss:func \
    repair:resetup:ss:func:setup:eco_hold_6:eco_resetup \
    time:eco_resetup:ff:func \
    repair:rehold_ff_func:ff+ss:func:hold:eco_resetup:eco_rehold \
    time:eco_rehold:ff:shift \
    repair:rehold_ff_shift:ff+ss:shift:hold:eco_rehold:eco \
    $(call ECO_TIMING_ALL,eco)
