#!/bin/sh
# Gcell edges short of free tracks, from the place-and-route tool's log of the route stage
#
# Usage: tools/route_short.sh LOG STAGE
# Prints one line: "STAGE short gcell edges after the tree N, before detailed routing M"
#
# Each global route of the stage ends with one verdict line of the router:
#   GRT-9010 "... gcell edges exceed the adjusted capacity by ... tracks; all have free tracks."  -> 0 short
#   GRT-9012 "... and N gcell edges short of free tracks ..."                                      -> N short
# The first verdict is the global route of the clock-tree stage's layout, the last the one whose
# guides detailed routing follows. A log with no verdict, or a verdict line that does not parse,
# fails with exit status 1 and prints no counts line.
log=$1
stage=$2
if [ -z "$log" ] || [ -z "$stage" ] || [ ! -r "$log" ]; then
    echo "route_short: FAIL cannot read the log '$log'" >&2
    exit 1
fi
awk -v stage="$stage" '
    /GRT-9010\]/ {
        if ($0 ~ /all have free tracks\.$/) { count = 0 }
        else if (match($0, /[0-9]+ gcell edges short of free tracks/)) { count = substr($0, RSTART, RLENGTH) + 0 }
        else { print "route_short: FAIL unparsed line: " $0 > "/dev/stderr"; bad = 1; exit 1 }
        verdicts[++n] = count
        next
    }
    /GRT-9012\]/ {
        if (match($0, /[0-9]+ gcell edges short of free tracks/)) { verdicts[++n] = substr($0, RSTART, RLENGTH) + 0 }
        else { print "route_short: FAIL unparsed line: " $0 > "/dev/stderr"; bad = 1; exit 1 }
        next
    }
    END {
        if (bad) exit 1
        if (n == 0) { print "route_short: FAIL no global routing verdict in the log" > "/dev/stderr"; exit 1 }
        printf "%s short gcell edges after the tree %d, before detailed routing %d\n", stage, verdicts[1], verdicts[n]
    }
' "$log"
