#!/bin/sh
# ==========================================================================
# check_log.sh    Fails a layout stage on constraints that match nothing
# ==========================================================================

log=$1
if [ ! -s "$log" ]; then
    echo "check_log: no log $log"
    exit 1
fi

# OpenSTA reports an SDC object that matches nothing as a warning, and an
# exception left with an empty list as doing nothing.
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "check_log: a constraint in $log matches nothing"
    exit 1
fi
