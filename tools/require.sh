#!/bin/bash
# fails unless every tool that the flow calls is on the PATH
status=0
for command in signoff gatesyn laypnr eqcheck poppy openroad klayout make; do
  command -v "$command" > /dev/null || { echo "missing tool: $command"; status=1; }
done
exit $status
