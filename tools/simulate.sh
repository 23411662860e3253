#!/bin/sh
files="$1"
top="$2"
seed="$3"
log="$4"
poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -m 20 -E "error|fatal|ERROR|FATAL" "$log"
fi
exit "$status"
