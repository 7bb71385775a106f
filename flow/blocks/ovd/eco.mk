# ==========================================================================
# eco.mk    ECO rounds of the full-size block
# ==========================================================================

# Release 3.0's plan: both modes in every session, setup at SS, hold at FF,
# then setup and hold again.
#   time:STAGE:CORNER:MODE
#   repair:ROUND:CORNERS:MODE:KIND:START:RESULT
ECO_STEPS := \
    time:route:ss:both \
    time:route:ff:both \
    repair:setup:ss:both:setup:route:eco_setup \
    time:eco_setup:ff:both \
    repair:hold:ff:both:hold:eco_setup:eco_hold \
    time:eco_hold:ss:both \
    repair:resetup:ss:both:setup:eco_hold:eco_resetup \
    time:eco_resetup:ff:both \
    repair:rehold:ff:both:hold:eco_resetup:eco \
    time:eco:ss:both \
    time:eco:ff:both
