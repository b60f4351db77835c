#!/bin/sh
a=$(grep '^fourstate: port digest' "$1")
b=$(grep '^fourstate: port digest' "$2")
if [ -z "$a" ] || [ -z "$b" ]; then
    echo "same_digest: no port digest in $1 or $2"
    exit 1
fi
if [ "$a" != "$b" ]; then
    echo "same_digest: the runs' AR and encoder transfers differ: $1: ${a#fourstate: } / $2: ${b#fourstate: }"
    exit 1
fi
echo "same_digest: same AR and encoder transfers, cycle for cycle (${a#fourstate: port digest })"
