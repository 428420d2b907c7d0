#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/model/murphi}
mkdir -p "$out"

check() {
    name=$1
    shift
    rumur --threads 2 "$@" "$here/$name.m" -o "$out/$name.c"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    if timeout 300 "$out/$name" > "$out/$name.log" 2>&1 && grep -q "No error found" "$out/$name.log"; then
        echo "$name: $(grep 'states,' "$out/$name.log" | tr -s ' \t' ' ')"
    else
        grep -A 2 "error trace" "$out/$name.log" || tail -n 5 "$out/$name.log"
        echo "$name: FAILED, trace in $out/$name.log"
        exit 1
    fi
}

# a state with no enabled rule is a deadlock
check reorder_messages --deadlock-detection stuck

# idle cycles stutter here, so the liveness property stands in for deadlock detection
check reorder_pipeline --deadlock-detection off
