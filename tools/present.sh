#!/bin/bash
# Fails when a tool of the flow is not on PATH.
status=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout; do
    if ! command -v $command > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
