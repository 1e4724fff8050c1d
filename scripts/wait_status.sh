#!/bin/bash
# wait_status.sh FILE SECONDS: wait until FILE exists, then exit with the status written in it.
# Fails when FILE does not appear within SECONDS or holds anything but a number.
file=$1; limit=$2
waited=0
while [ ! -f "$file" ]; do
  if [ "$waited" -ge "$limit" ]; then
    echo "wait_status: $file did not appear within $limit s" >&2
    exit 1
  fi
  sleep 20; waited=$((waited + 20))
done
status=$(cat "$file")
case "$status" in
  ''|*[!0-9]*) echo "wait_status: $file holds '$status', not an exit status" >&2; exit 1 ;;
esac
[ "$status" = 0 ] || echo "wait_status: $file reports exit status $status" >&2
exit "$status"
