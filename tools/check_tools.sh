#!/bin/sh
# ---------------------------------------------------------------------------
# check_tools.sh : presence of the synthesis, layout and proof tools
# ---------------------------------------------------------------------------
missing=""
for command in gatesyn laypnr eqcheck poppy; do
  command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "missing tools:$missing"
  exit 1
fi
