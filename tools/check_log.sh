#!/bin/sh
# Fails a stage whose log shows a constraint that matched nothing or an error that the tool let pass.
log="$1"
if grep -nE "SDC-002|STA-[0-9]+.*(not found|matches no|no .* matched)|\[ERROR|^ERROR|^Error" "$log"; then
    echo "check_log: $log has the messages above"
    exit 1
fi
exit 0
