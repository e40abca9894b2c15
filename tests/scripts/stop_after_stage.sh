#!/bin/bash
# usage: STAGE_WRAPPER=tests/scripts/stop_after_stage.sh, for a make call of
# its own process group
# The stage's command runs to its end, then the whole make is killed, as a
# machine that stops between the write of a database and the end of the
# stage's recipe would leave it.
"$@" || exit
kill -KILL 0
