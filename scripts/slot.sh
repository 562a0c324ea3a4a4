#!/bin/sh
# slot.sh POOL SLOTS COMMAND [ARGUMENT...]
#
# Runs COMMAND once it holds one of SLOTS lock files, POOL.1 to POOL.SLOTS, so that at most SLOTS
# commands of one pool run at a time. make signoff puts its sign-off, density and release-bar runs in
# two pools, which bounds the memory that they take together. The lock is held on descriptor 9, which
# COMMAND and its children inherit, and is let go when the last of them has ended. A free slot is
# looked for every 15 s. Exits with COMMAND's exit code, or 2 on a bad call.
pool=$1
slots=$2
case $slots in
    '' | *[!0-9]* | 0) echo "slot.sh: SLOTS must be a positive number, not '$slots'" >&2; exit 2 ;;
esac
shift 2
[ $# -gt 0 ] || { echo "slot.sh: no command" >&2; exit 2; }
command -v flock >/dev/null || { echo "slot.sh: flock not found" >&2; exit 2; }
mkdir -p "$(dirname "$pool")" || exit 2
while :; do
    i=1
    while [ "$i" -le "$slots" ]; do
        exec 9>>"$pool.$i" || exit 2
        if flock -n 9; then
            echo "slot.sh: $pool.$i taken at $(date +%T) by $*"
            "$@"
            exit $?
        fi
        exec 9>&-
        i=$((i + 1))
    done
    sleep 15
done
