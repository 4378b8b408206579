#!/bin/sh
# Stops when a tool that the build or the checks call is missing from PATH.
missing=0
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
